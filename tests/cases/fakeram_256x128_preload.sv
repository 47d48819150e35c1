// Basis memory model that powers up holding a known word

// Every byte starts as the value of +basis_preload, so that the testbench
// knows what a sounding without basis initialization reads as its seed.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  logic [7:0] preload;

  // Fill the words at power-up
  initial begin
    if (!$value$plusargs("basis_preload=%h", preload)) begin
      $fatal(1, "fakeram_256x128: no +basis_preload");
    end
    for (int address = 0; address < 256; address++) begin
      mem[address] = {16{preload}};
    end
  end

  // Write replaces the word, read returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
