// Covariance unit
module pcu_covar #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         scan_en,

  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [95:0]  vec_data,
  input  logic [3:0]   vec_snr,
  input  logic [1:0]   vec_user,
  input  logic         vec_last,
  input  logic [28:0]  vec_tag,

  output logic         r_valid,
  input  logic         r_ready,
  output logic [255:0] r_data,
  output logic [8:0]   r_tag
);

  import pcu_tables_pkg::weight_entry;

  // Each window of SLOTS cycles weights the waiting user (8 products) and
  // accumulates the user before it (32 products) on MULTIPLIERS multipliers.
  // The window is one cycle short of the MAC array's share at LANES = 6, as
  // in the Givens unit.
  localparam int SLOTS       = (LANES == 6) ? 7 : 48 / LANES;
  localparam int MULTIPLIERS = (40 + SLOTS - 1) / SLOTS;

  // Accumulator x holds D_x for x < 4, then the real and imaginary parts of
  // O_01, O_02, O_03, O_12, O_13, O_23, in the field order of r_data.
  localparam int FIELDS = 16;

  typedef struct packed {
    logic       weight;
    logic       accumulate;
    logic [3:0] factor;
    logic [3:0] vector;
    logic [3:0] target;
    logic [2:0] local_index;
    logic       negate;
    logic       opening;
    logic       closing;
  } plan_t;

  typedef struct packed {
    logic       weight;
    logic       accumulate;
    logic [3:0] target;
    logic [2:0] local_index;
    logic [5:0] keep;
    logic       seed;
    logic       last;
  } ticket_t;

  // Spread the weight products over the least loaded multipliers
  function automatic int weight_multiplier(input int product);
    int load [8];
    int chosen;
    chosen = 0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      load[m] = 2 * ((FIELDS - m + MULTIPLIERS - 1) / MULTIPLIERS);
    end
    for (int k = 0; k <= product; k++) begin
      chosen = 0;
      for (int m = 1; m < MULTIPLIERS; m++) begin
        if (load[m] < load[chosen]) begin
          chosen = m;
        end
      end
      load[chosen] = load[chosen] + 1;
    end
    return chosen;
  endfunction

  // Entry of a slot: -1 idle, k < 8 weight product k, 8 + 2x + term for accumulator x
  function automatic int schedule_entry(input int multiplier, input int slot);
    int position;
    int entry;
    entry = -1;
    position = 0;
    for (int k = 0; k < 8; k++) begin
      if (weight_multiplier(k) == multiplier) begin
        if (position == slot) begin
          entry = k;
        end
        position = position + 1;
      end
    end
    for (int x = multiplier; x < FIELDS; x = x + MULTIPLIERS) begin
      for (int term = 0; term < 2; term++) begin
        if (position == slot) begin
          entry = 8 + 2 * x + term;
        end
        position = position + 1;
      end
    end
    return entry;
  endfunction

  localparam int WEIGHT_OWNER [8] = '{
    weight_multiplier(0),
    weight_multiplier(1),
    weight_multiplier(2),
    weight_multiplier(3),
    weight_multiplier(4),
    weight_multiplier(5),
    weight_multiplier(6),
    weight_multiplier(7)
  };

  // Operands and destination of a schedule entry
  function automatic plan_t plan_of(input int entry);
    int x;
    int term;
    int row;
    int column;
    int imaginary;
    plan_t plan;
    plan = '0;
    if (entry >= 0 && entry < 8) begin
      plan.weight = 1'b1;
      plan.factor = 4'd8;
      plan.vector = 4'(8 + entry);
      plan.target = 4'(entry);
    end else if (entry >= 8) begin
      x = (entry - 8) / 2;
      term = (entry - 8) % 2;
      imaginary = 0;
      if (x < 4) begin
        row = x;
        column = x;
      end else begin
        imaginary = (x - 4) % 2;
        case ((x - 4) / 2)
          0: begin
            row = 0;
            column = 1;
          end
          1: begin
            row = 0;
            column = 2;
          end
          2: begin
            row = 0;
            column = 3;
          end
          3: begin
            row = 1;
            column = 2;
          end
          4: begin
            row = 1;
            column = 3;
          end
          default: begin
            row = 2;
            column = 3;
          end
        endcase
      end
      plan.accumulate = 1'b1;
      plan.target = 4'(x);
      plan.local_index = 3'(x / MULTIPLIERS);
      plan.opening = term == 0;
      plan.closing = term == 1;
      plan.vector = 4'(2 * column + term);
      if (imaginary == 0) begin
        plan.factor = 4'(2 * row + term);
      end else begin
        plan.factor = 4'(2 * row + 1 - term);
        plan.negate = term == 1;
      end
    end
    return plan;
  endfunction

  function automatic logic signed [11:0] round_q11(input logic signed [23:0] value);
    logic signed [13:0] scaled;
    scaled = 14'(({value[23], value} + 25'd1024 - {24'd0, value[23]}) >> 11);
    if (scaled > 14'sd2047) begin
      round_q11 = 12'sd2047;
    end else if (scaled < -14'sd2048) begin
      round_q11 = -12'sd2048;
    end else begin
      round_q11 = scaled[11:0];
    end
  endfunction

  function automatic logic [15:0] round_q10(input logic signed [27:0] value);
    logic signed [18:0] scaled;
    scaled = 19'(({value[27], value} + 29'd512 - {28'd0, value[27]}) >> 10);
    if (scaled > 19'sd32767) begin
      round_q10 = 16'h7fff;
    end else if (scaled < -19'sd32768) begin
      round_q10 = 16'h8000;
    end else begin
      round_q10 = scaled[15:0];
    end
  endfunction

  logic clock_enable;
  logic gated_clk;

  logic         busy;
  logic [3:0]   slot;
  logic         window_end;
  logic         window_free;
  logic [1:0]   banks_used;
  logic         bank_ok;
  logic         advance;

  logic [3:0]   vec_mask;

  logic         next_valid;
  logic [95:0]  next_vector;
  logic [3:0]   next_snr;
  logic         next_active;
  logic         next_first;
  logic         next_last;
  logic [15:0]  next_loading;
  logic [8:0]   next_tag;
  logic [95:0]  next_weighted;
  logic signed [11:0] next_weight;

  logic         cur_valid;
  logic [95:0]  cur_vector;
  logic [95:0]  cur_weighted;
  logic         cur_active;
  logic         cur_first;
  logic         cur_last;
  logic [15:0]  group_loading;

  logic signed [11:0] factor_pool [9];
  logic signed [11:0] vector_pool [16];

  logic         land_weight [MULTIPLIERS];
  logic [3:0]   land_target [MULTIPLIERS];
  logic signed [11:0] land_rounded [MULTIPLIERS];
  logic         capture_valid [MULTIPLIERS];
  logic [3:0]   capture_target [MULTIPLIERS];
  logic [15:0]  capture_value [MULTIPLIERS];
  logic         pipeline_busy [MULTIPLIERS];
  logic         any_pipeline_busy;

  logic [3:0]   done_q;
  logic         filling;
  logic [1:0]   full;
  logic         fill_bank;
  logic         read_bank;
  logic [15:0]  bank [2][FIELDS];
  logic [8:0]   bank_tag [2];

  // Unit clock gate
  pcu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Window handshake
  assign window_end  = busy && slot == 4'(SLOTS - 1);
  assign window_free = !busy || window_end;
  assign banks_used  = 2'(full[0]) + 2'(full[1]) + 2'(filling);
  assign bank_ok     = !(next_valid && next_last) || banks_used < 2'd2;
  assign advance     = clock_enable && window_free && bank_ok;
  assign vec_ready   = advance && !rst;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      busy       <= 1'b0;
      slot       <= 4'd0;
      next_valid <= 1'b0;
      cur_valid  <= 1'b0;
    end else begin
      if (advance) begin
        busy       <= next_valid || vec_valid;
        slot       <= 4'd0;
        next_valid <= vec_valid;
        cur_valid  <= next_valid;
      end else if (window_end) begin
        busy      <= 1'b0;
        cur_valid <= 1'b0;
      end else if (busy) begin
        slot <= slot + 4'd1;
      end
    end
  end

  assign vec_mask = vec_tag[12:9];

  always_ff @(posedge gated_clk) begin
    if (advance && vec_valid) begin
      next_vector  <= vec_data;
      next_snr     <= vec_snr;
      next_active  <= vec_mask[vec_user];
      next_first   <= vec_user == 2'd0;
      next_last    <= vec_last;
      next_loading <= vec_tag[28:13];
      next_tag     <= vec_tag[8:0];
    end
    if (advance && next_valid) begin
      cur_vector   <= next_vector;
      cur_weighted <= next_weighted;
      cur_active   <= next_active;
      cur_first    <= next_first;
      cur_last     <= next_last;
    end
    if (advance && next_valid && next_first) begin
      group_loading <= next_loading;
    end
  end

  // Operand pools
  assign next_weight = signed'(weight_entry(next_snr));

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      factor_pool[k]     = cur_weighted[12 * k +: 12];
      vector_pool[k]     = cur_vector[12 * k +: 12];
      vector_pool[8 + k] = next_vector[12 * k +: 12];
    end
    factor_pool[8] = next_weight;
  end

  // Multipliers, each with its own accumulators
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    localparam int DEPTH = (FIELDS - m + MULTIPLIERS - 1) / MULTIPLIERS;

    plan_t              plan_table [16];
    plan_t              plan;
    ticket_t            issue;
    ticket_t            ticket_q [3];
    ticket_t            land;
    logic signed [11:0] picked;
    logic signed [11:0] factor_next;
    logic signed [11:0] factor;
    logic signed [11:0] vector;
    logic signed [23:0] product;
    logic signed [27:0] finished;
    logic signed [27:0] base;
    logic signed [27:0] sum;
    logic signed [27:0] accumulator [DEPTH];
    logic               capture;
    logic [3:0]         capture_field;
    logic [5:0]         capture_select;

    for (genvar s = 0; s < 16; s++) begin : g_slot
      assign plan_table[s] = plan_of(schedule_entry(m, s));
    end

    assign plan = plan_table[slot];

    // Issue
    always_comb begin
      issue             = '0;
      issue.weight      = busy && plan.weight && next_valid;
      issue.accumulate  = busy && plan.accumulate && cur_valid;
      issue.target      = plan.target;
      issue.local_index = plan.local_index;
      issue.keep        = (plan.opening && cur_first) ? 6'd0 : 6'(1) << plan.local_index;
      issue.seed        = plan.opening && cur_first && plan.target < 4'd4;
      issue.last        = plan.closing && cur_last;
    end

    // Zero the factor of an inactive user, and negate it for the subtracted
    // term, to keep both out of the accumulator loop. A weighted element lies
    // in -2047..2046, so its negation fits.
    always_comb begin
      picked = factor_pool[plan.factor];
      if (plan.accumulate && !cur_active) begin
        factor_next = '0;
      end else if (plan.negate) begin
        factor_next = -picked;
      end else begin
        factor_next = picked;
      end
    end

    always_ff @(posedge gated_clk) begin
      factor <= factor_next;
      vector <= vector_pool[plan.vector];
    end

    pcu_booth_mul #(
      .A_WIDTH (12),
      .B_WIDTH (12)
    ) u_mul (
      .clk     (gated_clk),
      .a       (factor),
      .b       (vector),
      .product (product)
    );

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        ticket_q[0] <= '0;
        ticket_q[1] <= '0;
        ticket_q[2] <= '0;
      end else begin
        ticket_q[0] <= issue;
        ticket_q[1] <= ticket_q[0];
        ticket_q[2] <= ticket_q[1];
      end
    end

    assign land = ticket_q[2];

    // Accumulate, starting from the loading on the diagonal at the first user.
    // The base select is decoded at issue to shorten the accumulator loop.
    always_comb begin
      base = '0;
      for (int l = 0; l < DEPTH; l++) begin
        if (land.keep[l]) begin
          base = base | accumulator[l];
        end
      end
      if (land.seed) begin
        base = base | signed'({2'b00, group_loading, 10'd0});
      end
      sum = base + 28'(product);
    end

    always_ff @(posedge gated_clk) begin
      for (int l = 0; l < DEPTH; l++) begin
        if (land.accumulate && land.local_index == 3'(l)) begin
          accumulator[l] <= sum;
        end
      end
    end

    // Round the finished sum in the cycle after its last product
    always_ff @(posedge clk) begin
      if (rst || flush) begin
        capture <= 1'b0;
      end else begin
        capture <= land.accumulate && land.last;
      end
    end

    always_ff @(posedge gated_clk) begin
      capture_field  <= land.target;
      capture_select <= 6'(1) << land.local_index;
    end

    always_comb begin
      finished = '0;
      for (int l = 0; l < DEPTH; l++) begin
        if (capture_select[l]) begin
          finished = finished | accumulator[l];
        end
      end
    end

    assign capture_valid[m]  = capture;
    assign capture_target[m] = capture_field;
    assign capture_value[m]  = round_q10(finished);
    assign land_weight[m]    = land.weight;
    assign land_target[m]    = land.target;
    assign land_rounded[m]   = round_q11(product);

    assign pipeline_busy[m] = issue.weight || issue.accumulate
                           || ticket_q[0].weight || ticket_q[0].accumulate
                           || ticket_q[1].weight || ticket_q[1].accumulate
                           || land.weight || land.accumulate
                           || capture;
  end

  // Weighted vector of the waiting user
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (land_weight[WEIGHT_OWNER[k]] && land_target[WEIGHT_OWNER[k]] == 4'(k)) begin
        next_weighted[12 * k +: 12] <= land_rounded[WEIGHT_OWNER[k]];
      end
    end
  end

  // R ping-pong
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      done_q    <= 4'd0;
      filling   <= 1'b0;
      full      <= 2'b00;
      fill_bank <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      // The last product of a window is rounded into its bank four cycles
      // after the window ends, so the bank turns full then.
      done_q <= {done_q[2:0], window_end && cur_valid && cur_last};

      if (advance && next_valid && next_last) begin
        filling <= 1'b1;
      end else if (done_q[3]) begin
        filling <= 1'b0;
      end

      if (done_q[3]) begin
        full[fill_bank] <= 1'b1;
        fill_bank       <= !fill_bank;
      end
      if (r_valid && r_ready) begin
        full[read_bank] <= 1'b0;
        read_bank       <= !read_bank;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int x = 0; x < FIELDS; x++) begin
      if (capture_valid[x % MULTIPLIERS] && capture_target[x % MULTIPLIERS] == 4'(x)) begin
        bank[fill_bank][x] <= capture_value[x % MULTIPLIERS];
      end
    end
    if (advance && next_valid && next_last) begin
      bank_tag[fill_bank] <= next_tag;
    end
  end

  assign r_valid = full[read_bank];
  assign r_tag   = bank_tag[read_bank];

  always_comb begin
    for (int x = 0; x < FIELDS; x++) begin
      r_data[16 * x +: 16] = bank[read_bank][x];
    end
  end

  // Clock enable
  always_comb begin
    any_pipeline_busy = 1'b0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      any_pipeline_busy = any_pipeline_busy || pipeline_busy[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= vec_valid || next_valid || cur_valid || busy || filling || done_q != 4'd0 || any_pipeline_busy;
    end
  end

endmodule
