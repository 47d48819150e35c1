// Orthonormalizer
module pcu_orth #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         scan_en,

  input  logic         y_valid,
  output logic         y_ready,
  input  logic [511:0] y_data,
  input  logic [8:0]   y_tag,

  output logic         q_valid,
  input  logic         q_ready,
  output logic [383:0] q_data,
  output logic [8:0]   q_tag,

  output logic [3:0]   contexts
);

  // A projection has four complex products, so a fifth or sixth multiplier
  // would never be given work. With three, the fourth product follows a
  // cycle later.
  localparam int MULTIPLIERS = (LANES < 4) ? LANES : 4;
  localparam int PHASES = (MULTIPLIERS + 3) / MULTIPLIERS;

  // Projection stages
  localparam int PRODUCT_STAGE = 4;
  localparam int SUM_STAGE = PRODUCT_STAGE + 1;
  localparam int ROUND_STAGE = SUM_STAGE + 1 + PHASES;
  localparam int UPDATE_STAGE = ROUND_STAGE + 1;
  localparam int RESIDUAL_STAGE = UPDATE_STAGE + PRODUCT_STAGE + 1;
  localparam int PROJECTION_STAGES = RESIDUAL_STAGE + PHASES + 1;
  localparam int SOURCE_STAGES = UPDATE_STAGE + PHASES - 1;

  // Normalization stages
  localparam int SQUARE_STAGE = 3;
  localparam int NORM_STAGE = SQUARE_STAGE + 1;
  localparam int SCALE_STAGE = 11;
  localparam int NORMALIZATION_STAGES = 16;

  // Interleave as many tone groups as one group's stay takes slots of
  // 192 / LANES cycles. A group takes its Y, normalizes four columns and
  // projects three times in a chain, then offers its basis and frees its
  // buffer. The other three projections run beside the chain.
  localparam int GROUP_CYCLES = 4 * NORMALIZATION_STAGES + 3 * PROJECTION_STAGES + 3;
  localparam int CONTEXTS = (GROUP_CYCLES * LANES + 191) / 192;
  localparam int CONTEXT_BITS = (CONTEXTS > 4) ? 3 : (CONTEXTS > 2) ? 2 : 1;

  // Projections this far apart would meet on the complex multipliers
  function automatic logic projection_conflict(input int distance);
    logic conflict;
    conflict = 1'b0;
    for (int first = 0; first < PHASES; first++) begin
      for (int second = 0; second < PHASES; second++) begin
        if (distance == first - second || distance == UPDATE_STAGE + first - second) begin
          conflict = 1'b1;
        end
      end
    end
    return conflict;
  endfunction

  // Step around the context ring
  function automatic logic [CONTEXT_BITS-1:0] context_after(input logic [CONTEXT_BITS-1:0] pointer,
                                                            input int age);
    int position;
    position = int'(pointer) + age;
    if (position >= CONTEXTS) begin
      position = position - CONTEXTS;
    end
    return CONTEXT_BITS'(position);
  endfunction

  // Round by 11 bits, ties away from zero, and saturate to 16 bits
  function automatic logic [15:0] round_wide(input logic signed [33:0] value);
    logic signed [33:0] truncated;
    logic step;
    truncated = value >>> 10;
    step = !value[33] || value[9:0] != 10'd0;
    if (truncated > 34'sd65535 || (truncated == 34'sd65535 && step)) begin
      return 16'h7fff;
    end
    if (truncated < -34'sd65537 || (truncated == -34'sd65537 && !step)) begin
      return 16'h8000;
    end
    return 16'((18'(truncated) + 18'(step)) >> 1);
  endfunction

  // Shift by s + 3 bits and note the bits below
  function automatic logic [16:0] shift_basis(input logic signed [31:0] value, input logic [4:0] amount,
                                              input logic [31:0] below);
    logic signed [31:0] truncated;
    logic step;
    logic high;
    logic low;
    truncated = value >>> amount;
    step = !value[31] || (value & below) != 32'd0;
    high = truncated > 32'sd4095 || (truncated == 32'sd4095 && step);
    low = truncated < -32'sd4097 || (truncated == -32'sd4097 && !step);
    return {high, low, step, truncated[13:0]};
  endfunction

  // Round the shifted value, ties away from zero, and saturate to 12 bits
  function automatic logic [11:0] round_basis(input logic [16:0] shifted);
    if (shifted[16]) begin
      return 12'h7ff;
    end
    if (shifted[15]) begin
      return 12'h800;
    end
    return 12'((shifted[13:0] + 14'(shifted[14])) >> 1);
  endfunction

  // Full adder row
  function automatic logic [1:0][33:0] add_row(input logic [33:0] first, input logic [33:0] second,
                                               input logic [33:0] third);
    return {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  // Reduce nine rows to two in four full adder levels
  function automatic logic [1:0][33:0] compress(input logic [8:0][33:0] terms);
    logic [1:0][33:0] first;
    logic [1:0][33:0] second;
    logic [1:0][33:0] third;
    logic [1:0][33:0] fourth;
    logic [1:0][33:0] fifth;
    logic [1:0][33:0] sixth;
    first = add_row(terms[0], terms[1], terms[2]);
    second = add_row(terms[3], terms[4], terms[5]);
    third = add_row(terms[6], terms[7], terms[8]);
    fourth = add_row(first[0], first[1], second[0]);
    fifth = add_row(second[1], third[0], third[1]);
    sixth = add_row(fourth[0], fourth[1], fifth[0]);
    return add_row(sixth[0], sixth[1], fifth[1]);
  endfunction

  // One-hot select of a buffer word
  function automatic logic [CONTEXTS-1:0][3:0] word_select(input logic valid,
                                                          input logic [CONTEXT_BITS-1:0] context_index,
                                                          input logic [1:0] column);
    logic [CONTEXTS-1:0][3:0] select;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int j = 0; j < 4; j++) begin
        select[c][j] = valid && context_index == CONTEXT_BITS'(c) && column == 2'(j);
      end
    end
    return select;
  endfunction

  // Context and step state
  logic [CONTEXTS-1:0] context_busy;
  logic [CONTEXTS-1:0][3:0] column_done;
  logic [CONTEXTS-1:0][3:0] column_busy;
  logic [CONTEXTS-1:0][3:0][1:0] column_count;
  logic [CONTEXT_BITS-1:0] fill_pointer;
  logic [CONTEXT_BITS-1:0] send_pointer;
  logic [CONTEXTS-1:0] buffer_on;
  logic work_on;

  logic [PROJECTION_STAGES-1:0] projection_valid;
  logic [PROJECTION_STAGES-1:0][CONTEXT_BITS-1:0] projection_context;
  logic [PROJECTION_STAGES-1:0][1:0] projection_column;
  logic [SOURCE_STAGES-1:0][1:0] projection_source;

  logic [NORMALIZATION_STAGES-1:0] normalization_valid;
  logic [NORMALIZATION_STAGES-1:0][CONTEXT_BITS-1:0] normalization_context;
  logic [NORMALIZATION_STAGES-1:0][1:0] normalization_column;

  logic [CONTEXTS-1:0][3:0][3:0][31:0] buffer_words;
  logic [CONTEXTS-1:0][8:0] buffer_tags;

  // Handshakes
  logic take_y;
  logic take_q;

  assign y_ready = !rst && !context_busy[fill_pointer] && buffer_on[fill_pointer];
  assign q_valid = !rst && context_busy[send_pointer] && column_done[send_pointer] == 4'hf;
  assign take_y = y_valid && y_ready;
  assign take_q = q_valid && q_ready;

  // Apply the steps that finish this cycle
  logic projection_finish;
  logic normalization_finish;
  logic [CONTEXTS-1:0][3:0] done_after;
  logic [CONTEXTS-1:0][3:0] idle_after;
  logic [CONTEXTS-1:0][3:0][1:0] count_after;

  assign projection_finish = projection_valid[PROJECTION_STAGES-1];
  assign normalization_finish = normalization_valid[NORMALIZATION_STAGES-1];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int j = 0; j < 4; j++) begin
        done_after[c][j] = column_done[c][j];
        idle_after[c][j] = !column_busy[c][j];
        count_after[c][j] = column_count[c][j];
        if (projection_finish && projection_context[PROJECTION_STAGES-1] == CONTEXT_BITS'(c)
            && projection_column[PROJECTION_STAGES-1] == 2'(j)) begin
          count_after[c][j] = column_count[c][j] + 2'd1;
          idle_after[c][j] = 1'b1;
        end
        if (normalization_finish && normalization_context[NORMALIZATION_STAGES-1] == CONTEXT_BITS'(c)
            && normalization_column[NORMALIZATION_STAGES-1] == 2'(j)) begin
          done_after[c][j] = 1'b1;
          idle_after[c][j] = 1'b1;
        end
      end
    end
  end

  // Find the steps that each context can start. A group loaded in this
  // cycle waits for the next, which keeps the Y handshake off this path.
  logic [CONTEXTS-1:0][3:0] projection_ready;
  logic [CONTEXTS-1:0][3:0] normalization_ready;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int j = 0; j < 4; j++) begin
        projection_ready[c][j] = context_busy[c] && idle_after[c][j] && int'(count_after[c][j]) < j
                                 && done_after[c][count_after[c][j]];
        normalization_ready[c][j] = context_busy[c] && idle_after[c][j] && int'(count_after[c][j]) == j
                                    && !done_after[c][j];
      end
    end
  end

  // Apply loads and sends
  logic [CONTEXTS-1:0] busy_next;
  logic [CONTEXTS-1:0] finished_next;
  logic [CONTEXTS-1:0] loading;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      loading[c] = take_y && fill_pointer == CONTEXT_BITS'(c);
      busy_next[c] = context_busy[c];
      if (take_q && send_pointer == CONTEXT_BITS'(c)) begin
        busy_next[c] = 1'b0;
      end
      if (loading[c]) begin
        busy_next[c] = 1'b1;
      end
      finished_next[c] = done_after[c] == 4'hf && !loading[c];
    end
  end

  // Start the oldest context's projection on its lowest column
  logic projection_free;
  logic projection_found;
  logic projection_issue;
  logic [CONTEXT_BITS-1:0] projection_pick_context;
  logic [1:0] projection_pick_column;
  logic [1:0] projection_pick_source;

  always_comb begin
    projection_free = 1'b1;
    for (int stage = 0; stage < PROJECTION_STAGES; stage++) begin
      if (projection_valid[stage] && projection_conflict(stage + 1)) begin
        projection_free = 1'b0;
      end
    end

    projection_found = 1'b0;
    projection_pick_context = '0;
    projection_pick_column = 2'd0;
    projection_pick_source = 2'd0;
    for (int age = 0; age < CONTEXTS; age++) begin
      for (int j = 1; j < 4; j++) begin
        logic [CONTEXT_BITS-1:0] candidate;
        candidate = context_after(send_pointer, age);
        if (!projection_found && projection_ready[candidate][j]) begin
          projection_found = 1'b1;
          projection_pick_context = candidate;
          projection_pick_column = 2'(j);
          projection_pick_source = count_after[candidate][j];
        end
      end
    end
  end

  assign projection_issue = projection_found && projection_free;

  // Start the oldest context's normalization
  logic normalization_free;
  logic normalization_found;
  logic normalization_issue;
  logic [CONTEXT_BITS-1:0] normalization_pick_context;
  logic [1:0] normalization_pick_column;

  assign normalization_free = !normalization_valid[SCALE_STAGE-1];

  always_comb begin
    normalization_found = 1'b0;
    normalization_pick_context = '0;
    normalization_pick_column = 2'd0;
    for (int age = 0; age < CONTEXTS; age++) begin
      for (int j = 0; j < 4; j++) begin
        logic [CONTEXT_BITS-1:0] candidate;
        candidate = context_after(send_pointer, age);
        if (!normalization_found && normalization_ready[candidate][j]) begin
          normalization_found = 1'b1;
          normalization_pick_context = candidate;
          normalization_pick_column = 2'(j);
        end
      end
    end
  end

  assign normalization_issue = normalization_found && normalization_free;

  // Update the context state
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      context_busy <= '0;
      column_done <= '0;
      column_busy <= '0;
      column_count <= '0;
      fill_pointer <= '0;
      send_pointer <= '0;
    end else begin
      context_busy <= busy_next;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (loading[c]) begin
          column_done[c] <= 4'h0;
          column_busy[c] <= 4'h0;
          column_count[c] <= '0;
        end else begin
          column_done[c] <= done_after[c];
          column_count[c] <= count_after[c];
          for (int j = 0; j < 4; j++) begin
            column_busy[c][j] <= !idle_after[c][j]
                                 || (projection_issue && projection_pick_context == CONTEXT_BITS'(c)
                                     && projection_pick_column == 2'(j))
                                 || (normalization_issue && normalization_pick_context == CONTEXT_BITS'(c)
                                     && normalization_pick_column == 2'(j));
          end
        end
      end
      if (take_y) begin
        fill_pointer <= context_after(fill_pointer, 1);
      end
      if (take_q) begin
        send_pointer <= context_after(send_pointer, 1);
      end
    end
  end

  // Shift the step pipelines
  logic [PROJECTION_STAGES-1:0] projection_valid_next;
  logic [PROJECTION_STAGES-1:0][CONTEXT_BITS-1:0] projection_context_next;
  logic [PROJECTION_STAGES-1:0][1:0] projection_column_next;
  logic [SOURCE_STAGES:0][1:0] projection_source_next;
  logic [NORMALIZATION_STAGES-1:0] normalization_valid_next;
  logic [NORMALIZATION_STAGES-1:0][CONTEXT_BITS-1:0] normalization_context_next;
  logic [NORMALIZATION_STAGES-1:0][1:0] normalization_column_next;

  assign projection_valid_next = (rst || flush) ? '0 : {projection_valid[PROJECTION_STAGES-2:0], projection_issue};
  assign projection_context_next = {projection_context[PROJECTION_STAGES-2:0], projection_pick_context};
  assign projection_column_next = {projection_column[PROJECTION_STAGES-2:0], projection_pick_column};
  assign projection_source_next = {projection_source, projection_pick_source};
  assign normalization_valid_next = (rst || flush) ? '0
                                    : {normalization_valid[NORMALIZATION_STAGES-2:0], normalization_issue};
  assign normalization_context_next = {normalization_context[NORMALIZATION_STAGES-2:0], normalization_pick_context};
  assign normalization_column_next = {normalization_column[NORMALIZATION_STAGES-2:0], normalization_pick_column};

  always_ff @(posedge clk) begin
    projection_valid <= projection_valid_next;
    projection_context <= projection_context_next;
    projection_column <= projection_column_next;
    projection_source <= projection_source_next[SOURCE_STAGES-1:0];
    normalization_valid <= normalization_valid_next;
    normalization_context <= normalization_context_next;
    normalization_column <= normalization_column_next;
  end

  // Enable the clocks one cycle ahead. The context next in line keeps its
  // clock while others work, so that a steady stream never waits for it,
  // and it leaves reset with its clock on, so that the first Y is taken at
  // once.
  logic [CONTEXT_BITS-1:0] fill_next;

  assign fill_next = take_y ? context_after(fill_pointer, 1) : fill_pointer;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      buffer_on <= CONTEXTS'(1);
      work_on <= 1'b0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        buffer_on[c] <= (busy_next[c] && !finished_next[c])
                        || (!busy_next[c] && fill_next == CONTEXT_BITS'(c) && (y_valid || busy_next != '0));
      end
      work_on <= (busy_next & ~finished_next) != '0;
    end
  end

  logic work_clk;

  pcu_clock_gate u_work_gate (
    .clk(clk),
    .enable(work_on),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  // Decode the read selects a cycle ahead, because each one fans out to a
  // whole column of every context
  logic lane_vector;
  logic lane_update;
  logic lane_later;
  logic [CONTEXTS-1:0][3:0] vector_select;
  logic [CONTEXTS-1:0][3:0] basis_select;
  logic [CONTEXTS-1:0][3:0] norm_select;

  always_ff @(posedge clk) begin
    lane_vector <= 1'b0;
    lane_update <= 1'b0;
    lane_later <= 1'b0;
    vector_select <= '0;
    basis_select <= '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      if (projection_valid_next[phase]) begin
        lane_vector <= 1'b1;
        lane_later <= phase != 0;
        vector_select <= word_select(1'b1, projection_context_next[phase], projection_column_next[phase]);
        basis_select <= word_select(1'b1, projection_context_next[phase], projection_source_next[phase]);
      end
      if (projection_valid_next[UPDATE_STAGE+phase]) begin
        lane_update <= 1'b1;
        lane_later <= phase != 0;
        basis_select <= word_select(1'b1, projection_context_next[UPDATE_STAGE+phase],
                                    projection_source_next[UPDATE_STAGE+phase]);
      end
    end

    norm_select <= word_select(normalization_valid_next[0], normalization_context_next[0],
                               normalization_column_next[0])
                   | word_select(normalization_valid_next[SCALE_STAGE], normalization_context_next[SCALE_STAGE],
                                 normalization_column_next[SCALE_STAGE]);
  end

  // Read the column and the finished basis column
  logic [3:0][31:0] vector_word;
  logic [3:0][31:0] basis_word;

  always_comb begin
    vector_word = '0;
    basis_word = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int j = 0; j < 4; j++) begin
        vector_word = vector_word | (buffer_words[c][j] & {128{vector_select[c][j]}});
        basis_word = basis_word | (buffer_words[c][j] & {128{basis_select[c][j]}});
      end
    end
  end

  // Round the projection coefficient
  logic signed [32:0] coefficient_real_sum;
  logic signed [32:0] coefficient_imag_sum;
  logic signed [15:0] coefficient_real;
  logic signed [15:0] coefficient_imag;

  always_ff @(posedge work_clk) begin
    if (projection_valid[ROUND_STAGE]) begin
      coefficient_real <= round_wide(34'(coefficient_real_sum));
      coefficient_imag <= round_wide(34'(coefficient_imag_sum));
    end
  end

  // Complex multipliers, three-multiplication form
  logic operand_load;
  logic operand_vector;
  logic signed [29:0] lane_first [MULTIPLIERS];
  logic signed [29:0] lane_second [MULTIPLIERS];
  logic signed [29:0] lane_third [MULTIPLIERS];

  always_ff @(posedge work_clk) begin
    operand_load <= lane_vector || lane_update;
    operand_vector <= lane_vector;
  end

  for (genvar lane = 0; lane < MULTIPLIERS; lane++) begin : g_lane
    localparam int LATER = MULTIPLIERS + lane;

    logic [1:0] element;
    logic present;

    assign element = lane_later ? 2'(LATER) : 2'(lane);
    assign present = !lane_later || LATER < 4;

    // Select the column element for a coefficient, or the rounded
    // coefficient for an update, with the basis element
    logic operand_present;
    logic signed [15:0] operand_real;
    logic signed [15:0] operand_imag;
    logic signed [11:0] operand_basis_real;
    logic signed [11:0] operand_basis_imag;

    always_ff @(posedge work_clk) begin
      operand_present <= (lane_vector || lane_update) && present;
      if ((lane_vector || lane_update) && present) begin
        if (lane_vector) begin
          operand_real <= vector_word[element][15:0];
          operand_imag <= vector_word[element][31:16];
        end else begin
          operand_real <= coefficient_real;
          operand_imag <= coefficient_imag;
        end
        operand_basis_real <= basis_word[element][11:0];
        operand_basis_imag <= basis_word[element][27:16];
      end
    end

    // Pre-add, conjugating the column element. The basis element goes on
    // the narrow side.
    logic signed [16:0] wide_sum;
    logic signed [16:0] wide_real;
    logic signed [16:0] wide_imag;
    logic signed [12:0] narrow_real;
    logic signed [12:0] narrow_difference;
    logic signed [12:0] narrow_sum;

    always_ff @(posedge work_clk) begin
      if (operand_load && operand_present) begin
        if (operand_vector) begin
          wide_sum <= 17'(operand_real) - 17'(operand_imag);
          wide_imag <= -17'(operand_imag);
        end else begin
          wide_sum <= 17'(operand_real) + 17'(operand_imag);
          wide_imag <= 17'(operand_imag);
        end
        wide_real <= 17'(operand_real);
        narrow_real <= 13'(operand_basis_real);
        narrow_difference <= 13'(operand_basis_imag) - 13'(operand_basis_real);
        narrow_sum <= 13'(operand_basis_real) + 13'(operand_basis_imag);
      end
    end

    // Multiply
    logic signed [29:0] first_product;
    logic signed [29:0] second_product;
    logic signed [29:0] third_product;

    pcu_booth_mul #(
      .A_WIDTH(17),
      .B_WIDTH(13)
    ) u_first (
      .clk(work_clk),
      .a(wide_sum),
      .b(narrow_real),
      .product(first_product)
    );

    pcu_booth_mul #(
      .A_WIDTH(17),
      .B_WIDTH(13)
    ) u_second (
      .clk(work_clk),
      .a(wide_real),
      .b(narrow_difference),
      .product(second_product)
    );

    pcu_booth_mul #(
      .A_WIDTH(17),
      .B_WIDTH(13)
    ) u_third (
      .clk(work_clk),
      .a(wide_imag),
      .b(narrow_sum),
      .product(third_product)
    );

    assign lane_first[lane] = first_product;
    assign lane_second[lane] = second_product;
    assign lane_third[lane] = third_product;
  end

  // Reduce the coefficient products to a sum and a carry word. Each lane
  // gives first - third and first + second, and the imaginary rows hold the
  // negated sum because the lanes form q * conj(y).
  logic pair_load;
  logic pair_later;
  logic [32:0] pair_real_sum;
  logic [32:0] pair_real_carry;
  logic [32:0] pair_imag_sum;
  logic [32:0] pair_imag_carry;

  always_comb begin
    pair_load = 1'b0;
    pair_later = 1'b0;
    for (int phase = 0; phase < PHASES; phase++) begin
      if (projection_valid[PRODUCT_STAGE+phase]) begin
        pair_load = 1'b1;
        pair_later = phase != 0;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (pair_load) begin
      logic [8:0][33:0] real_terms;
      logic [8:0][33:0] imag_terms;
      logic [1:0][33:0] real_rows;
      logic [1:0][33:0] imag_rows;
      real_terms = '0;
      imag_terms = '0;
      for (int lane = 0; lane < MULTIPLIERS; lane++) begin
        if (!pair_later || MULTIPLIERS + lane < 4) begin
          real_terms[2*lane] = 34'(lane_first[lane]);
          real_terms[2*lane+1] = ~34'(lane_third[lane]);
          real_terms[8] = real_terms[8] + 34'd1;
          imag_terms[2*lane] = ~34'(lane_first[lane]);
          imag_terms[2*lane+1] = ~34'(lane_second[lane]);
          imag_terms[8] = imag_terms[8] + 34'd2;
        end
      end
      real_rows = compress(real_terms);
      imag_rows = compress(imag_terms);
      pair_real_sum <= real_rows[0][32:0];
      pair_real_carry <= real_rows[1][32:0];
      pair_imag_sum <= imag_rows[0][32:0];
      pair_imag_carry <= imag_rows[1][32:0];
    end
  end

  // Add the low halves of the rows into the coefficient. Wide sums here are
  // completed over two cycles, low half then high half, because a carry
  // chain of more than about 20 bits misses the period after placement.
  logic low_load;
  logic low_later;
  logic [16:0] coefficient_real_low;
  logic [16:0] coefficient_imag_low;
  logic [1:0] coefficient_real_carry;
  logic [1:0] coefficient_imag_carry;
  logic [15:0] pair_real_high_sum;
  logic [15:0] pair_real_high_carry;
  logic [15:0] pair_imag_high_sum;
  logic [15:0] pair_imag_high_carry;

  always_comb begin
    low_load = 1'b0;
    low_later = 1'b0;
    for (int phase = 0; phase < PHASES; phase++) begin
      if (projection_valid[SUM_STAGE+phase]) begin
        low_load = 1'b1;
        low_later = phase != 0;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (low_load) begin
      logic [18:0] real_total;
      logic [18:0] imag_total;
      real_total = 19'(pair_real_sum[16:0]) + 19'(pair_real_carry[16:0]);
      imag_total = 19'(pair_imag_sum[16:0]) + 19'(pair_imag_carry[16:0]);
      if (low_later) begin
        real_total = real_total + 19'(coefficient_real_low);
        imag_total = imag_total + 19'(coefficient_imag_low);
      end
      coefficient_real_low <= real_total[16:0];
      coefficient_imag_low <= imag_total[16:0];
      coefficient_real_carry <= real_total[18:17];
      coefficient_imag_carry <= imag_total[18:17];
      pair_real_high_sum <= pair_real_sum[32:17];
      pair_real_high_carry <= pair_real_carry[32:17];
      pair_imag_high_sum <= pair_imag_sum[32:17];
      pair_imag_high_carry <= pair_imag_carry[32:17];
    end
  end

  // Add the high halves a cycle later. The low halves move along with them,
  // because the next projection may already be adding its own.
  logic high_load;
  logic high_later;
  logic [15:0] coefficient_real_high;
  logic [15:0] coefficient_imag_high;
  logic [16:0] coefficient_real_final;
  logic [16:0] coefficient_imag_final;

  always_comb begin
    high_load = 1'b0;
    high_later = 1'b0;
    for (int phase = 0; phase < PHASES; phase++) begin
      if (projection_valid[SUM_STAGE+1+phase]) begin
        high_load = 1'b1;
        high_later = phase != 0;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (high_load) begin
      logic [15:0] real_total;
      logic [15:0] imag_total;
      real_total = pair_real_high_sum + pair_real_high_carry + 16'(coefficient_real_carry);
      imag_total = pair_imag_high_sum + pair_imag_high_carry + 16'(coefficient_imag_carry);
      if (high_later) begin
        real_total = real_total + coefficient_real_high;
        imag_total = imag_total + coefficient_imag_high;
      end
      coefficient_real_high <= real_total;
      coefficient_imag_high <= imag_total;
      coefficient_real_final <= coefficient_real_low;
      coefficient_imag_final <= coefficient_imag_low;
    end
  end

  assign coefficient_real_sum = {coefficient_real_high, coefficient_real_final};
  assign coefficient_imag_sum = {coefficient_imag_high, coefficient_imag_final};

  // Subtract the projection from each element
  logic [3:0] update_write;
  logic [3:0][CONTEXT_BITS-1:0] update_context;
  logic [3:0][1:0] update_column;
  logic [3:0][31:0] update_value;

  for (genvar k = 0; k < 4; k++) begin : g_element
    localparam int LANE = k % MULTIPLIERS;
    localparam int RESIDUAL = RESIDUAL_STAGE + k / MULTIPLIERS;

    logic [CONTEXTS-1:0][3:0] old_select;
    logic [31:0] old_read;
    logic [31:0] old_word;
    logic signed [15:0] old_real;
    logic signed [15:0] old_imag;
    logic signed [33:0] residual_real;
    logic signed [33:0] residual_imag;

    // Fetch the element a cycle before the products arrive
    always_ff @(posedge clk) begin
      old_select <= word_select(projection_valid_next[RESIDUAL-2], projection_context_next[RESIDUAL-2],
                                projection_column_next[RESIDUAL-2]);
    end

    always_comb begin
      old_read = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int j = 0; j < 4; j++) begin
          old_read = old_read | (buffer_words[c][j][k] & {32{old_select[c][j]}});
        end
      end
    end

    always_ff @(posedge work_clk) begin
      if (projection_valid[RESIDUAL-2]) begin
        old_word <= old_read;
      end
    end

    assign old_real = old_word[15:0];
    assign old_imag = old_word[31:16];

    // Reduce the element and its products to two rows and add their low
    // halves. The products are taken from the multipliers, as for the
    // coefficient.
    logic [16:0] residual_real_low;
    logic [16:0] residual_imag_low;
    logic residual_real_carry;
    logic residual_imag_carry;
    logic [16:0] residual_real_high_sum;
    logic [16:0] residual_real_high_carry;
    logic [16:0] residual_imag_high_sum;
    logic [16:0] residual_imag_high_carry;

    always_ff @(posedge work_clk) begin
      if (projection_valid[RESIDUAL-1]) begin
        logic [8:0][33:0] real_terms;
        logic [8:0][33:0] imag_terms;
        logic [1:0][33:0] real_rows;
        logic [1:0][33:0] imag_rows;
        logic [17:0] real_total;
        logic [17:0] imag_total;
        real_terms = '0;
        imag_terms = '0;
        real_terms[0] = 34'(old_real) <<< 11;
        real_terms[1] = ~34'(lane_first[LANE]);
        real_terms[2] = 34'(lane_third[LANE]);
        real_terms[3] = 34'd1;
        imag_terms[0] = 34'(old_imag) <<< 11;
        imag_terms[1] = ~34'(lane_first[LANE]);
        imag_terms[2] = ~34'(lane_second[LANE]);
        imag_terms[3] = 34'd2;
        real_rows = compress(real_terms);
        imag_rows = compress(imag_terms);
        real_total = 18'(real_rows[0][16:0]) + 18'(real_rows[1][16:0]);
        imag_total = 18'(imag_rows[0][16:0]) + 18'(imag_rows[1][16:0]);
        residual_real_low <= real_total[16:0];
        residual_imag_low <= imag_total[16:0];
        residual_real_carry <= real_total[17];
        residual_imag_carry <= imag_total[17];
        residual_real_high_sum <= real_rows[0][33:17];
        residual_real_high_carry <= real_rows[1][33:17];
        residual_imag_high_sum <= imag_rows[0][33:17];
        residual_imag_high_carry <= imag_rows[1][33:17];
      end
    end

    // Add the high halves
    always_ff @(posedge work_clk) begin
      if (projection_valid[RESIDUAL]) begin
        residual_real <= {residual_real_high_sum + residual_real_high_carry + 17'(residual_real_carry),
                          residual_real_low};
        residual_imag <= {residual_imag_high_sum + residual_imag_high_carry + 17'(residual_imag_carry),
                          residual_imag_low};
      end
    end

    assign update_write[k] = projection_valid[RESIDUAL+1];
    assign update_context[k] = projection_context[RESIDUAL+1];
    assign update_column[k] = projection_column[RESIDUAL+1];
    assign update_value[k] = {round_wide(residual_imag), round_wide(residual_real)};
  end

  // Read the column to normalize, for its squares and later its scale
  logic [3:0][31:0] norm_word;
  logic bank_square;
  logic bank_scale;

  assign bank_square = normalization_valid[0];
  assign bank_scale = normalization_valid[SCALE_STAGE];

  always_comb begin
    norm_word = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int j = 0; j < 4; j++) begin
        norm_word = norm_word | (buffer_words[c][j] & {128{norm_select[c][j]}});
      end
    end
  end

  // Real multipliers for the squares and the scale
  logic [15:0] root;
  logic [4:0] root_shift;
  logic root_zero;
  logic signed [31:0] bank_product [8];

  for (genvar m = 0; m < 8; m++) begin : g_bank
    logic signed [15:0] part;
    logic signed [15:0] bank_a;
    logic signed [15:0] bank_b;

    assign part = norm_word[m/2][16*(m%2) +: 16];

    always_ff @(posedge work_clk) begin
      if (bank_square) begin
        bank_a <= part;
        bank_b <= part;
      end else if (bank_scale) begin
        bank_a <= root;
        bank_b <= part;
      end
    end

    pcu_booth_mul #(
      .A_WIDTH(16),
      .B_WIDTH(16)
    ) u_multiplier (
      .clk(work_clk),
      .a(bank_a),
      .b(bank_b),
      .product(bank_product[m])
    );
  end

  // Reduce the eight squares to two rows and add their low halves
  logic [16:0] square_low;
  logic square_carry;
  logic [16:0] square_high_sum;
  logic [16:0] square_high_carry;

  always_ff @(posedge work_clk) begin
    if (normalization_valid[SQUARE_STAGE]) begin
      logic [8:0][33:0] terms;
      logic [1:0][33:0] rows;
      logic [17:0] low_total;
      terms = '0;
      for (int m = 0; m < 8; m++) begin
        terms[m] = 34'(bank_product[m][31:0]);
      end
      rows = compress(terms);
      low_total = 18'(rows[0][16:0]) + 18'(rows[1][16:0]);
      square_low <= low_total[16:0];
      square_carry <= low_total[17];
      square_high_sum <= rows[0][33:17];
      square_high_carry <= rows[1][33:17];
    end
  end

  // Add the high halves into the norm
  logic [33:0] norm_value;

  always_ff @(posedge work_clk) begin
    if (normalization_valid[NORM_STAGE]) begin
      norm_value <= {square_high_sum + square_high_carry + 17'(square_carry), square_low};
    end
  end

  // Seed and Newton step
  pcu_rsqrt u_rsqrt (
    .clk(work_clk),
    .norm(norm_value),
    .root(root),
    .shift(root_shift),
    .zero(root_zero)
  );

  // Carry the shift along with the scale products
  logic [1:0][4:0] scale_shift;
  logic [3:0] scale_zero;
  logic [4:0] scale_amount;
  logic [31:0] scale_below;

  always_ff @(posedge work_clk) begin
    scale_shift <= {scale_shift[0], root_shift};
    scale_zero <= {scale_zero[2:0], root_zero};
    scale_amount <= scale_shift[1] + 5'd3;
    scale_below <= ~(32'hffffffff << (scale_shift[1] + 5'd3));
  end

  // Shift the scaled column
  logic [7:0][16:0] scale_shifted;

  always_ff @(posedge work_clk) begin
    if (normalization_valid[NORMALIZATION_STAGES-2]) begin
      for (int m = 0; m < 8; m++) begin
        scale_shifted[m] <= shift_basis(bank_product[m], scale_amount, scale_below);
      end
    end
  end

  // Round the scaled column, or substitute e_j for a zero column
  logic basis_write;
  logic [CONTEXT_BITS-1:0] basis_context;
  logic [1:0] basis_column;
  logic [3:0][31:0] basis_value;

  assign basis_write = normalization_finish;
  assign basis_context = normalization_context[NORMALIZATION_STAGES-1];
  assign basis_column = normalization_column[NORMALIZATION_STAGES-1];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [11:0] scaled_real;
      logic [11:0] scaled_imag;
      scaled_real = round_basis(scale_shifted[2*k]);
      scaled_imag = round_basis(scale_shifted[2*k+1]);
      if (scale_zero[3]) begin
        scaled_real = (basis_column == 2'(k)) ? 12'h7ff : 12'h000;
        scaled_imag = 12'h000;
      end
      basis_value[k] = {{4{scaled_imag[11]}}, scaled_imag, {4{scaled_real[11]}}, scaled_real};
    end
  end

  // Context buffers, each with its own clock gate
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic buffer_clk;
    logic [3:0][3:0][31:0] words;
    logic [8:0] tag;

    pcu_clock_gate u_buffer_gate (
      .clk(clk),
      .enable(buffer_on[c]),
      .test_enable(scan_en),
      .gated_clk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (loading[c]) begin
        words <= y_data;
        tag <= y_tag;
      end else begin
        for (int j = 0; j < 4; j++) begin
          for (int k = 0; k < 4; k++) begin
            if (update_write[k] && update_context[k] == CONTEXT_BITS'(c) && update_column[k] == 2'(j)) begin
              words[j][k] <= update_value[k];
            end
            if (basis_write && basis_context == CONTEXT_BITS'(c) && basis_column == 2'(j)) begin
              words[j][k] <= basis_value[k];
            end
          end
        end
      end
    end

    assign buffer_words[c] = words;
    assign buffer_tags[c] = tag;
  end

  // Offer the oldest context's basis
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        q_data[24*(4*j+k) +: 12] = buffer_words[send_pointer][j][k][11:0];
        q_data[24*(4*j+k)+12 +: 12] = buffer_words[send_pointer][j][k][27:16];
      end
    end
  end

  assign q_tag = buffer_tags[send_pointer];

  assign contexts = 4'(CONTEXTS);

endmodule
