// Four-state reset testbench
`timescale 1ps / 1ps
module reset_x_tb;

  localparam int CORE_PERIOD = 1000;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 200;

  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctrl_n = 1'b0;

  wire         fb_out_valid;
  wire [63:0]  fb_out_data;
  wire [127:0] res_tdata;
  wire         res_tvalid;
  wire         res_tlast;
  wire [9:0]   res_tuser;
  wire         csr_awready;
  wire         csr_wready;
  wire         csr_bvalid;
  wire [1:0]   csr_bresp;
  wire         csr_arready;
  wire         csr_rvalid;
  wire [31:0]  csr_rdata;
  wire [1:0]   csr_rresp;
  wire         irq;
  wire [7:0]   scan_out;

  // Hold the inputs idle and scan off
  pcu dut (
    .clk_core     (clk_core),
    .clk_ctrl     (clk_ctrl),
    .rst_core_n   (rst_core_n),
    .rst_ctrl_n   (rst_ctrl_n),
    .fb_in_valid  (1'b0),
    .fb_in_data   (64'd0),
    .fb_out_valid (fb_out_valid),
    .fb_out_data  (fb_out_data),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tlast    (res_tlast),
    .res_tuser    (res_tuser),
    .res_tready   (1'b0),
    .csr_awvalid  (1'b0),
    .csr_awready  (csr_awready),
    .csr_awaddr   (12'd0),
    .csr_wvalid   (1'b0),
    .csr_wready   (csr_wready),
    .csr_wdata    (32'd0),
    .csr_wstrb    (4'd0),
    .csr_bvalid   (csr_bvalid),
    .csr_bready   (1'b0),
    .csr_bresp    (csr_bresp),
    .csr_arvalid  (1'b0),
    .csr_arready  (csr_arready),
    .csr_araddr   (12'd0),
    .csr_rvalid   (csr_rvalid),
    .csr_rready   (1'b0),
    .csr_rdata    (csr_rdata),
    .csr_rresp    (csr_rresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Run the control clock at half the core rate, rising edges aligned
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(CORE_PERIOD) clk_ctrl = ~clk_ctrl;

  localparam int OUTPUTS = 16;

  string names [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int excused_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];

  // Record an output that holds an X or Z bit
  // A payload may be unknown while its valid is low, every other output
  // never. Narrower outputs are extended with zeros, which never read as
  // unknown.
  task automatic judge(int index, string name, logic [127:0] value, logic valid, int cycle);
    names[index] = name;
    if (^value !== 1'bx) begin
      return;
    end
    if (valid === 1'b0) begin
      excused_cycles[index]++;
    end else begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle;
        $display("  cycle %0d: %s is %0h", cycle, name, value);
      end
      unknown_cycles[index]++;
    end
  endtask

  initial begin
    int failures;

    // Hold both resets
    // Before the first clock edge the registers must still be unknown, or
    // this is no four-state simulation.
    $display("Holding both resets for %0d core cycles", RESET_CYCLES);
    #1;
    if ((^{fb_out_valid, res_tvalid, csr_bvalid, csr_rvalid, irq}) !== 1'bx) begin
      $display("FAIL: the output registers are known before the first clock edge");
      $finish(0);
    end
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_ctrl);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;

    // Watch every output while idle
    $display("Released, watching the outputs for %0d core cycles", IDLE_CYCLES);
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
      excused_cycles[index] = 0;
    end
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk_core);
      judge(0, "fb_out_valid", fb_out_valid, 1'b1, cycle);
      judge(1, "fb_out_data", fb_out_data, fb_out_valid, cycle);
      judge(2, "res_tvalid", res_tvalid, 1'b1, cycle);
      judge(3, "res_tlast", res_tlast, res_tvalid, cycle);
      judge(4, "res_tuser", res_tuser, res_tvalid, cycle);
      judge(5, "res_tdata", res_tdata, res_tvalid, cycle);
      judge(6, "csr_awready", csr_awready, 1'b1, cycle);
      judge(7, "csr_wready", csr_wready, 1'b1, cycle);
      judge(8, "csr_bvalid", csr_bvalid, 1'b1, cycle);
      judge(9, "csr_bresp", csr_bresp, 1'b1, cycle);
      judge(10, "csr_arready", csr_arready, 1'b1, cycle);
      judge(11, "csr_rvalid", csr_rvalid, 1'b1, cycle);
      judge(12, "csr_rdata", csr_rdata, csr_rvalid, cycle);
      judge(13, "csr_rresp", csr_rresp, 1'b1, cycle);
      judge(14, "irq", irq, 1'b1, cycle);
      judge(15, "scan_out", scan_out, 1'b1, cycle);
    end

    // Report each output
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("%s unknown in %0d of %0d cycles from cycle %0d", names[index], unknown_cycles[index],
                 IDLE_CYCLES, first_unknown[index]);
        failures++;
      end else if (excused_cycles[index] != 0) begin
        $display("%s unknown only while its valid is low, in %0d of %0d cycles", names[index],
                 excused_cycles[index], IDLE_CYCLES);
      end else begin
        $display("%s known in every cycle", names[index]);
      end
    end
    if (failures != 0) begin
      $display("FAIL: %0d of %0d outputs unknown after reset", failures, OUTPUTS);
    end else begin
      $display("PASS: no output is unknown in the %0d idle cycles after reset, payloads only while not valid",
               IDLE_CYCLES);
    end
    $finish(0);
  end

endmodule
