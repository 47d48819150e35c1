// MAC lane
module pcu_mac_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              flush,

  input  logic [1:0][255:0] r_words,
  input  logic [1:0][383:0] q_words,

  input  logic              start,
  output logic              ready,
  output logic              release_valid,
  output logic              release_bank,

  output logic              done_valid,
  output logic [3:0]        done_entry,
  output logic              done_bank,
  output logic [31:0]       done_data
);

  localparam int ACC_WIDTH = 31;

  // Round to nearest, ties away from zero, then saturate
  function automatic logic [15:0] round_entry(input logic [ACC_WIDTH-1:0] value);
    logic [ACC_WIDTH-1:0] biased;
    logic [ACC_WIDTH-12:0] scaled;
    biased = value + ACC_WIDTH'(1023) + ACC_WIDTH'(!value[ACC_WIDTH-1]);
    scaled = (ACC_WIDTH-11)'(biased >> 11);
    if (scaled[ACC_WIDTH-12:15] == '0 || scaled[ACC_WIDTH-12:15] == '1) begin
      return scaled[15:0];
    end
    return value[ACC_WIDTH-1] ? 16'h8000 : 16'h7fff;
  endfunction

  // Step through one entry
  logic busy;
  logic [1:0] product;
  logic [1:0] phase;
  logic [3:0] entry;
  logic bank;
  logic last_step;
  logic [4:0] entry_after;

  assign last_step = busy && product == 2'd3 && phase == 2'd2;
  assign ready = !busy || last_step;
  assign entry_after = {1'b0, entry} + 5'(LANES);

  // Free the bank only at the last step of entry 15, because the operand
  // registers reload from it on every step.
  assign release_valid = last_step && entry == 4'd15;
  assign release_bank = bank;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      busy <= 1'b0;
      product <= 2'd0;
      phase <= 2'd0;
      entry <= 4'(LANE);
      bank <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (last_step) begin
        busy <= 1'b0;
      end

      if (start) begin
        product <= 2'd0;
        phase <= 2'd0;
      end else if (busy && phase == 2'd2) begin
        product <= product + 2'd1;
        phase <= 2'd0;
      end else if (busy) begin
        phase <= phase + 2'd1;
      end

      if (last_step) begin
        entry <= entry_after[3:0];
        bank <= bank ^ entry_after[4];
      end
    end
  end

  // Keep the entry for its result
  always_ff @(posedge clk) begin
    if (last_step) begin
      done_entry <= entry;
      done_bank <= bank;
    end
  end

  // Pick R(row, product) and Q(product, column)
  logic [255:0] r_word;
  logic [383:0] q_word;
  logic [1:0] row;
  logic [1:0] lower;
  logic [1:0] upper;
  logic [31:0] off_diagonal;
  logic [15:0] select_a;
  logic [15:0] select_b;
  logic select_conjugate;
  logic [23:0] select_q;

  assign r_word = r_words[bank];
  assign q_word = q_words[bank];
  assign row = entry[1:0];
  assign select_conjugate = row > product;
  assign lower = select_conjugate ? product : row;
  assign upper = select_conjugate ? row : product;
  assign select_q = q_word[24*{entry[3:2], product} +: 24];

  always_comb begin
    unique case ({lower, upper})
      4'b0001: off_diagonal = r_word[95:64];
      4'b0010: off_diagonal = r_word[127:96];
      4'b0011: off_diagonal = r_word[159:128];
      4'b0110: off_diagonal = r_word[191:160];
      4'b0111: off_diagonal = r_word[223:192];
      default: off_diagonal = r_word[255:224];
    endcase

    if (row == product) begin
      select_a = r_word[16*row +: 16];
      select_b = 16'd0;
    end else begin
      select_a = off_diagonal[15:0];
      select_b = off_diagonal[31:16];
    end
  end

  // Register the selected operands
  logic signed [15:0] op_a;
  logic signed [15:0] op_b;
  logic signed [11:0] op_c;
  logic signed [11:0] op_d;
  logic op_conjugate;
  logic t1_valid;
  logic [1:0] t1_phase;
  logic t1_first;
  logic t1_last;

  always_ff @(posedge clk) begin
    op_a <= select_a;
    op_b <= select_b;
    op_c <= select_q[11:0];
    op_d <= select_q[23:12];
    op_conjugate <= select_conjugate;
    t1_phase <= phase;
    t1_first <= product == 2'd0 && phase == 2'd0;
    t1_last <= product == 2'd3 && phase == 2'd2;
  end

  // Form the multiplier inputs of k1, k2 and k3
  logic signed [16:0] factor_a;
  logic signed [12:0] factor_b;
  logic signed [16:0] mul_a;
  logic signed [12:0] mul_b;
  logic t2_valid;
  logic [1:0] t2_phase;
  logic t2_first;
  logic t2_last;
  logic t2_conjugate;

  always_comb begin
    unique case (t1_phase)
      2'd0: begin
        factor_a = op_conjugate ? 17'(op_a) - 17'(op_b) : 17'(op_a) + 17'(op_b);
        factor_b = 13'(op_c);
      end
      2'd1: begin
        factor_a = 17'(op_a);
        factor_b = 13'(op_d) - 13'(op_c);
      end
      default: begin
        factor_a = 17'(op_b);
        factor_b = 13'(op_c) + 13'(op_d);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    mul_a <= factor_a;
    mul_b <= factor_b;
    t2_phase <= t1_phase;
    t2_first <= t1_first;
    t2_last <= t1_last;
    t2_conjugate <= op_conjugate;
  end

  // Multiply
  logic signed [29:0] term;

  pcu_booth_mul #(
    .A_WIDTH(17),
    .B_WIDTH(13)
  ) u_multiplier (
    .clk(clk),
    .a(mul_a),
    .b(mul_b),
    .product(term)
  );

  // Follow the product through the multiplier
  logic t3_valid;
  logic [1:0] t3_phase;
  logic t3_first;
  logic t3_last;
  logic t3_conjugate;
  logic t4_valid;
  logic [1:0] t4_phase;
  logic t4_first;
  logic t4_last;
  logic t4_conjugate;

  always_ff @(posedge clk) begin
    t3_phase <= t2_phase;
    t3_first <= t2_first;
    t3_last <= t2_last;
    t3_conjugate <= t2_conjugate;
    t4_phase <= t3_phase;
    t4_first <= t3_first;
    t4_last <= t3_last;
    t4_conjugate <= t3_conjugate;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      t4_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      t1_valid <= busy;
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
      t4_valid <= t3_valid;
      done_valid <= t4_valid && t4_last;
    end
  end

  // Accumulate re = k1 - k3 and im = k1 + k2
  logic [ACC_WIDTH-1:0] real_sum;
  logic [ACC_WIDTH-1:0] imag_sum;
  logic [ACC_WIDTH-1:0] term_wide;
  logic subtract;
  logic [ACC_WIDTH-1:0] real_base;
  logic [ACC_WIDTH-1:0] imag_base;
  logic [ACC_WIDTH-1:0] real_next;
  logic [ACC_WIDTH-1:0] imag_next;

  assign term_wide = ACC_WIDTH'(term);
  assign subtract = t4_phase == 2'd2 && !t4_conjugate;
  assign real_base = t4_first ? '0 : real_sum;
  assign imag_base = t4_first ? '0 : imag_sum;
  assign real_next = real_base + (term_wide ^ {ACC_WIDTH{subtract}}) + ACC_WIDTH'(subtract);
  assign imag_next = imag_base + term_wide;

  always_ff @(posedge clk) begin
    if (t4_valid && t4_phase != 2'd1) begin
      real_sum <= real_next;
    end
    if (t4_valid && t4_phase != 2'd2) begin
      imag_sum <= imag_next;
    end
  end

  // Round the finished entry
  assign done_data = {round_entry(imag_sum), round_entry(real_sum)};

endmodule
