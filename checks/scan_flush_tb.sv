// Scan flush testbench
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MIN_COMPARED = 128;
  // Both clock ports are driven from one 100 MHz source, as in shift mode.
  localparam int PERIOD = 10000;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  int cycles;
  int expected_length [CHAINS];
  int expected_inverted [CHAINS];
  int failures = 0;
  int shortest = MAX_CYCLES;
  int longest = 0;

  // Hold the other inputs idle and the resets asserted
  // scan_mode holds both domains out of reset, so the chains must shift
  // whatever the reset pins do.
  pcu dut (
    .clk_core     (clock),
    .clk_ctrl     (clock),
    .rst_core_n   (1'b0),
    .rst_ctrl_n   (1'b0),
    .fb_in_valid  (1'b0),
    .fb_in_data   (64'd0),
    .fb_out_valid (),
    .fb_out_data  (),
    .res_tdata    (),
    .res_tvalid   (),
    .res_tlast    (),
    .res_tuser    (),
    .res_tready   (1'b0),
    .csr_awvalid  (1'b0),
    .csr_awready  (),
    .csr_awaddr   (12'd0),
    .csr_wvalid   (1'b0),
    .csr_wready   (),
    .csr_wdata    (32'd0),
    .csr_wstrb    (4'd0),
    .csr_bvalid   (),
    .csr_bready   (1'b0),
    .csr_bresp    (),
    .csr_arvalid  (1'b0),
    .csr_arready  (),
    .csr_araddr   (12'd0),
    .csr_rvalid   (),
    .csr_rready   (1'b0),
    .csr_rdata    (),
    .csr_rresp    (),
    .irq          (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // Pseudo-random bit of one chain in one cycle
  // Each chain gets its own sequence, so that swapped chains cannot match.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] state;
    state = 32'(cycle) * 32'h9E37_79B1 + 32'(chain + 1) * 32'h85EB_CA6B;
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    return state[20];
  endfunction

  function automatic string polarity_name(logic inverted);
    return inverted ? "inverting" : "not inverting";
  endfunction

  // Whether a chain's output equals its input delayed by a given number of
  // cycles, inverted or not
  function automatic logic delayed_by(int chain, int delay, logic inverted);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] != (sent[cycle - delay][chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    // Read the traced chains
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES || cycles < MIN_COMPARED) begin
      $display("FAIL: no usable +cycles");
      $finish(0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, expected_length[chain])) begin
        $display("FAIL: no traced length for chain %0d", chain);
        $finish(0);
      end
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, expected_inverted[chain])) begin
        $display("FAIL: no traced polarity for chain %0d", chain);
        $finish(0);
      end
    end

    // Shift the pattern in, one bit per chain and cycle
    // The input changes and the output is sampled while the clock is low, so
    // the output seen in cycle n is the input of cycle n - length + 1.
    $display("Shifting %0d cycles through %0d chains", cycles, CHAINS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = pattern_bit(chain, cycle);
      end
      scan_in = sent[cycle];
      @(posedge clock);
      @(negedge clock);
      seen[cycle] = scan_out;
      if (cycle % 500 == 0) begin
        $display("  cycle %0d", cycle);
      end
    end

    // Measure each chain and compare with the trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int length;
      logic inverted;
      found = 0;
      length = 0;
      inverted = 1'b0;
      for (int delay = 0; delay <= cycles - MIN_COMPARED; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (delayed_by(chain, delay, polarity[0])) begin
            found++;
            length = delay + 1;
            inverted = polarity[0];
          end
        end
      end
      if (found == 0) begin
        $display("FAIL chain %0d: the output is not the input delayed by any number of cycles", chain);
        failures++;
      end else if (found > 1) begin
        $display("FAIL chain %0d: the output matches the input at %0d delays", chain, found);
        failures++;
      end else if (expected_length[chain] == 0) begin
        $display("FAIL chain %0d: shifts through %0d flops %s, but was not traced", chain, length,
                 polarity_name(inverted));
        failures++;
      end else if (length != expected_length[chain] || int'(inverted) != expected_inverted[chain]) begin
        $display("FAIL chain %0d: shifts through %0d flops %s, traced %0d %s", chain, length,
                 polarity_name(inverted), expected_length[chain], polarity_name(expected_inverted[chain] != 0));
        failures++;
      end else begin
        $display("chain %0d: shifts through %0d flops %s, as traced, %0d bits compared", chain, length,
                 polarity_name(inverted), cycles - length + 1);
        shortest = length < shortest ? length : shortest;
        longest = length > longest ? length : longest;
      end
    end

    if (failures != 0) begin
      $display("FAIL: %0d of %0d chains do not flush", failures, CHAINS);
    end else begin
      $display("PASS: all %0d chains flush, %0d to %0d flops", CHAINS, shortest, longest);
    end
    $finish(0);
  end

endmodule
