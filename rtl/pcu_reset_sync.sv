// Reset synchroniser
module pcu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_next
);

  logic [1:0] sync;
  logic       reset_pipe;
  logic       reset_retimed;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync <= 2'b00;
    end else begin
      sync <= {sync[0], 1'b1};
    end
  end

  // Retime into plain flops of the domain
  always_ff @(posedge clk) begin
    reset_pipe <= !sync[1];
    reset_retimed <= reset_pipe;
  end

  // Hold the domain out of reset in test mode, so that the tester's chains
  // shift and capture whatever the reset pin does.
  assign rst = reset_retimed & !test_mode;

  // Give the reset one cycle ahead, for port registers that must be low
  // exactly while the domain is in reset
  assign rst_next = reset_pipe & !test_mode;

endmodule
