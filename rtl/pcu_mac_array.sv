// MAC array
module pcu_mac_array #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         scan_en,

  input  logic         r_valid,
  output logic         r_ready,
  input  logic [255:0] r_data,
  input  logic [8:0]   r_tag,

  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic [383:0] seed_data,
  // The seed tag always equals the R tag, because both streams arrive in
  // tone-group order, so only the R tag is kept.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   seed_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         y_valid,
  input  logic         y_ready,
  output logic [511:0] y_data,
  output logic [8:0]   y_tag
);

  // Find how far apart the lanes that write one Y entry are
  function automatic int lane_stride();
    int stride;
    stride = 1;
    for (int candidate = 1; candidate <= LANES; candidate++) begin
      if (16 % candidate == 0 && LANES % candidate == 0) begin
        stride = candidate;
      end
    end
    return stride;
  endfunction

  localparam int STRIDE = lane_stride();

  // Gate the clock of the banks, lanes and Y buffers. The lanes clear their
  // step state on reset and flush, so the gate also opens at every edge where
  // either acts, whatever the array held in the cycle before.
  logic clock_on;
  logic gate_enable;
  logic gated_clk;
  logic work;

  assign gate_enable = clock_on || flush || rst;

  pcu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      clock_on <= 1'b1;
    end else begin
      clock_on <= work;
    end
  end

  // Load R and the seed into alternate banks
  logic [1:0][255:0] r_bank;
  logic [1:0][383:0] q_bank;
  logic [1:0][8:0] bank_tag;
  logic [1:0] r_loaded;
  logic [1:0] q_loaded;
  logic [1:0] loaded;
  logic r_fill;
  logic q_fill;
  logic r_take;
  logic q_take;
  logic [1:0] bank_release;

  // Hold ready low until the gated clock runs, so that no transfer falls on
  // a stopped edge.
  assign r_ready = clock_on && !rst && !r_loaded[r_fill];
  assign seed_ready = clock_on && !rst && !q_loaded[q_fill];
  assign r_take = r_valid && r_ready;
  assign q_take = seed_valid && seed_ready;
  assign loaded = r_loaded & q_loaded;

  always_ff @(posedge gated_clk) begin
    if (r_take) begin
      r_bank[r_fill] <= r_data;
      bank_tag[r_fill] <= r_tag;
    end
    if (q_take) begin
      q_bank[q_fill] <= seed_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      r_loaded <= 2'b00;
      q_loaded <= 2'b00;
      r_fill <= 1'b0;
      q_fill <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (r_take && r_fill == 1'(b)) begin
          r_loaded[b] <= 1'b1;
        end else if (bank_release[b]) begin
          r_loaded[b] <= 1'b0;
        end
        if (q_take && q_fill == 1'(b)) begin
          q_loaded[b] <= 1'b1;
        end else if (bank_release[b]) begin
          q_loaded[b] <= 1'b0;
        end
      end
      if (r_take) begin
        r_fill <= !r_fill;
      end
      if (q_take) begin
        q_fill <= !q_fill;
      end
    end
  end

  // Hand out entries in stream order, to the lanes in turn
  logic [3:0] next_entry;
  logic next_bank;
  logic [2:0] next_lane;
  logic [1:0] y_busy;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] issue;
  logic current_open;
  logic following_open;
  logic [3:0] issue_count;
  logic [4:0] entry_total;
  logic claim_current;
  logic claim_following;

  assign current_open = loaded[next_bank] && (next_entry != 4'd0 || !y_busy[next_bank]);
  assign following_open = loaded[!next_bank] && !y_busy[!next_bank];

  always_comb begin
    issue_count = 4'd0;
    for (int turn = 0; turn < LANES; turn++) begin
      int lane;
      lane = int'(next_lane) + turn;
      if (lane >= LANES) begin
        lane = lane - LANES;
      end
      issue[turn] = lane_ready[lane] && current_open
                    && (int'(next_entry) + turn < 16 || following_open);
      if (turn > 0) begin
        issue[turn] = issue[turn] && issue[turn-1];
      end
      if (issue[turn]) begin
        issue_count = issue_count + 4'd1;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      int turn;
      turn = lane - int'(next_lane);
      if (turn < 0) begin
        turn = turn + LANES;
      end
      lane_start[lane] = issue[turn];
    end
  end

  assign entry_total = {1'b0, next_entry} + 5'(issue_count);
  assign claim_current = issue[0] && next_entry == 4'd0;
  assign claim_following = entry_total > 5'd16;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      next_entry <= 4'd0;
      next_bank <= 1'b0;
      next_lane <= 3'd0;
    end else begin
      next_entry <= entry_total[3:0];
      next_bank <= next_bank ^ entry_total[4];
      if (int'(next_lane) + int'(issue_count) >= LANES) begin
        next_lane <= 3'(int'(next_lane) + int'(issue_count) - LANES);
      end else begin
        next_lane <= next_lane + 3'(issue_count);
      end
    end
  end

  // Lanes
  logic [LANES-1:0] release_valid;
  logic [LANES-1:0] release_bank;
  logic [LANES-1:0] done_valid;
  logic [LANES-1:0][3:0] done_entry;
  logic [LANES-1:0] done_bank;
  logic [LANES-1:0][31:0] done_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pcu_mac_lane #(
      .LANES(LANES),
      .LANE(lane)
    ) u_lane (
      .clk(gated_clk),
      .rst(rst),
      .flush(flush),
      .r_words(r_bank),
      .q_words(q_bank),
      .start(lane_start[lane]),
      .ready(lane_ready[lane]),
      .release_valid(release_valid[lane]),
      .release_bank(release_bank[lane]),
      .done_valid(done_valid[lane]),
      .done_entry(done_entry[lane]),
      .done_bank(done_bank[lane]),
      .done_data(done_data[lane])
    );
  end

  always_comb begin
    bank_release = 2'b00;
    for (int lane = 0; lane < LANES; lane++) begin
      if (release_valid[lane]) begin
        bank_release[release_bank[lane]] = 1'b1;
      end
    end
  end

  // Collect the rounded entries of each tone group
  logic [1:0][15:0][31:0] y_buffer;
  logic [1:0][8:0] y_bank_tag;
  logic [1:0] y_done;
  logic y_send;
  logic y_take;

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int entry = 0; entry < 16; entry++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if ((lane + 16 - entry) % STRIDE == 0) begin
            if (done_valid[lane] && done_bank[lane] == 1'(b) && done_entry[lane] == 4'(entry)) begin
              y_buffer[b][entry] <= done_data[lane];
            end
          end
        end
      end
    end

    if (claim_current) begin
      y_bank_tag[next_bank] <= bank_tag[next_bank];
    end
    if (claim_following) begin
      y_bank_tag[!next_bank] <= bank_tag[!next_bank];
    end
  end

  // Offer Y in tone-group order
  assign y_valid = y_done[y_send];
  assign y_data = y_buffer[y_send];
  assign y_tag = y_bank_tag[y_send];
  assign y_take = y_valid && y_ready;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      y_busy <= 2'b00;
      y_done <= 2'b00;
      y_send <= 1'b0;
    end else begin
      if (claim_current) begin
        y_busy[next_bank] <= 1'b1;
      end
      if (claim_following) begin
        y_busy[!next_bank] <= 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (done_valid[lane] && done_entry[lane] == 4'd15) begin
          y_done[done_bank[lane]] <= 1'b1;
        end
      end
      if (y_take) begin
        y_busy[y_send] <= 1'b0;
        y_done[y_send] <= 1'b0;
        y_send <= !y_send;
      end
    end
  end

  // Keep the clock running while anything is held or offered. A tone group
  // holds its Y bit from the start of entry 0 until Y is taken, which covers
  // every product still in a lane.
  assign work = r_valid || seed_valid || |r_loaded || |q_loaded || |y_busy;

endmodule
