// Givens reconstruction
module pcu_givens #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         scan_en,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [207:0] rec_data,
  input  logic [28:0]  rec_tag,

  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [95:0]  vec_data,
  output logic [3:0]   vec_snr,
  output logic [1:0]   vec_user,
  output logic         vec_last,
  output logic [28:0]  vec_tag
);

  import pcu_tables_pkg::cosine_entry;

  // A user takes SLOTS cycles and its results land up to slot 10, so the
  // windows of two users overlap at LANES = 5 and 6. At LANES = 6 a window of
  // 48 / LANES = 8 cycles would equal the MAC array's share exactly, and the
  // lanes that idle at the end of the first tone group would never be made
  // up. The window is one cycle shorter there, so V1 issues in the first
  // slot free after it, two cycles after V0.
  localparam int SLOTS = (LANES == 6) ? 7 : 48 / LANES;
  localparam bit LATE_V1 = SLOTS < 8;
  localparam int BUILD_SLOT = LATE_V1 ? SLOTS - 1 : 7;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_T_M2,
    STEP_M0_M1,
    STEP_V2,
    STEP_V0,
    STEP_V1
  } step_t;

  function automatic logic signed [11:0] angle_value(input logic [6:0] index, input logic negate);
    logic signed [11:0] magnitude;
    magnitude = signed'(cosine_entry(index));
    angle_value = negate ? -magnitude : magnitude;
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

  logic clock_enable;
  logic gated_clk;

  logic         busy;
  logic [3:0]   slot;
  logic [1:0]   user;
  logic         record_valid;
  logic [207:0] record;
  logic [28:0]  record_tag;
  logic         window_end;
  logic         window_free;
  logic         record_done;
  logic         record_take;
  logic         record_next;
  logic         launch;

  logic [1:0]   inflight;
  logic [2:0]   occupancy;
  logic         out_take;
  logic         room;

  step_t        issue_step;
  step_t        step_q [3];
  step_t        round_step;

  logic [51:0]  user_record;
  logic [3:0]   snr;
  logic [8:0]   phi11;
  logic [8:0]   phi21;
  logic [8:0]   phi31;
  logic [6:0]   psi21;
  logic [6:0]   psi31;
  logic [6:0]   psi41;
  logic [6:0]   psi_left;
  logic [8:0]   phi_right;
  logic [6:0]   cos_index;
  logic [6:0]   sin_index;
  logic         cos_negate;
  logic         sin_negate;
  logic signed [11:0] left_cos;
  logic signed [11:0] left_sin;
  logic signed [11:0] right_cos;
  logic signed [11:0] right_sin;

  logic signed [11:0] re_a_next;
  logic signed [11:0] re_b_next;
  logic signed [11:0] im_a_next;
  logic signed [11:0] im_b_next;
  logic signed [11:0] re_a;
  logic signed [11:0] re_b;
  logic signed [11:0] im_a;
  logic signed [11:0] im_b;
  logic signed [23:0] product_re;
  logic signed [23:0] product_im;
  logic signed [11:0] round_re;
  logic signed [11:0] round_im;
  logic signed [11:0] held_im;
  logic signed [11:0] held_m1;
  logic [8:0]   held_phi21;
  logic         late_v1;

  logic         build_valid;
  logic         build_move;
  logic [23:0]  build_v0;
  logic [23:0]  build_v1;
  logic [23:0]  build_v2;
  logic [11:0]  build_v3;
  logic [3:0]   build_snr;
  logic [1:0]   build_user;
  logic         build_last;
  logic [28:0]  build_tag;

  logic         out_valid;
  logic [23:0]  out_v0;
  logic [23:0]  out_v1;
  logic [23:0]  out_v2;
  logic [11:0]  out_v3;

  // Unit clock gate
  pcu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Record and window handshake
  assign window_end  = busy && slot == 4'(SLOTS - 1);
  assign window_free = !busy || window_end;
  assign record_done = window_end && user == 2'd3;
  assign rec_ready   = clock_enable && !rst && (!record_valid || record_done);
  assign record_take = rec_valid && rec_ready;
  assign record_next = record_take || (record_valid && !record_done);

  // Room for the launched user in the build and output registers
  assign out_take  = out_valid && vec_ready;
  assign occupancy = 3'(inflight) + 3'(build_valid) + 3'(out_valid);
  assign room      = occupancy < 3'd2 || (occupancy == 3'd2 && out_take);
  assign launch    = window_free && record_next && room && !(LATE_V1 && step_q[0] == STEP_V0);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      busy         <= 1'b0;
      slot         <= 4'd0;
      user         <= 2'd0;
      record_valid <= 1'b0;
    end else begin
      if (launch) begin
        busy <= 1'b1;
        slot <= 4'd0;
      end else if (window_end) begin
        busy <= 1'b0;
      end else if (busy) begin
        slot <= slot + 4'd1;
      end

      if (window_end) begin
        user <= user + 2'd1;
      end

      if (record_take) begin
        record_valid <= 1'b1;
      end else if (record_done) begin
        record_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (record_take) begin
      record     <= rec_data;
      record_tag <= rec_tag;
    end
  end

  // Product schedule of one user
  assign late_v1 = LATE_V1 && step_q[1] == STEP_V0;

  always_comb begin
    issue_step = STEP_IDLE;
    if (late_v1) begin
      issue_step = STEP_V1;
    end else if (busy) begin
      case (slot)
        4'd0:    issue_step = STEP_T_M2;
        4'd3:    issue_step = STEP_M0_M1;
        4'd4:    issue_step = STEP_V2;
        4'd6:    issue_step = STEP_V0;
        4'd7:    issue_step = STEP_V1;
        default: issue_step = STEP_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      step_q[0] <= STEP_IDLE;
      step_q[1] <= STEP_IDLE;
      step_q[2] <= STEP_IDLE;
    end else begin
      step_q[0] <= issue_step;
      step_q[1] <= step_q[0];
      step_q[2] <= step_q[1];
    end
  end

  assign round_step = step_q[2];

  // Angle fields of the current user
  assign user_record = record[52 * user +: 52];
  assign snr         = user_record[51:48];
  assign phi11       = user_record[47:39];
  assign phi21       = user_record[38:30];
  assign phi31       = user_record[29:21];
  assign psi21       = user_record[20:14];
  assign psi31       = user_record[13:7];
  assign psi41       = user_record[6:0];

  // Select angles by slot
  always_comb begin
    case (slot)
      4'd0:    psi_left = psi31;
      4'd3:    psi_left = psi21;
      default: psi_left = psi41;
    endcase
    case (slot)
      4'd4:    phi_right = phi31;
      4'd6:    phi_right = phi11;
      default: phi_right = phi21;
    endcase
    if (late_v1) begin
      phi_right = held_phi21;
    end
  end

  // Fold phi into the quarter-wave table
  assign cos_index  = (slot == 4'd0) ? psi41 : (phi_right[7] ? ~phi_right[6:0] : phi_right[6:0]);
  assign sin_index  = (slot == 4'd0) ? psi41 : (phi_right[7] ? phi_right[6:0] : ~phi_right[6:0]);
  assign cos_negate = (slot != 4'd0) && (phi_right[8] ^ phi_right[7]);
  assign sin_negate = (slot != 4'd0) && phi_right[8];

  assign left_cos  = angle_value(psi_left, 1'b0);
  assign left_sin  = angle_value(~psi_left, 1'b0);
  assign right_cos = angle_value(cos_index, cos_negate);
  assign right_sin = angle_value(sin_index, sin_negate);

  // Operand select
  always_comb begin
    re_a_next = left_cos;
    im_a_next = left_sin;
    re_b_next = right_cos;
    im_b_next = right_sin;
    case (slot)
      4'd3: begin
        re_b_next = round_re;
        im_b_next = round_re;
      end
      4'd4, 4'd7: begin
        re_a_next = held_im;
        im_a_next = held_im;
      end
      4'd6: begin
        re_a_next = round_re;
        im_a_next = round_re;
      end
      default: begin
      end
    endcase
    if (late_v1) begin
      re_a_next = held_m1;
      im_a_next = held_m1;
    end
  end

  always_ff @(posedge gated_clk) begin
    re_a <= re_a_next;
    re_b <= re_b_next;
    im_a <= im_a_next;
    im_b <= im_b_next;
  end

  // Real and imaginary multipliers
  pcu_booth_mul #(
    .A_WIDTH (12),
    .B_WIDTH (12)
  ) u_mul_re (
    .clk     (gated_clk),
    .a       (re_a),
    .b       (re_b),
    .product (product_re)
  );

  pcu_booth_mul #(
    .A_WIDTH (12),
    .B_WIDTH (12)
  ) u_mul_im (
    .clk     (gated_clk),
    .a       (im_a),
    .b       (im_b),
    .product (product_im)
  );

  assign round_re = round_q11(product_re);
  assign round_im = round_q11(product_im);

  // Keep m2 and m1 for one cycle, because both multipliers are busy in the slot where they land
  always_ff @(posedge gated_clk) begin
    held_im <= round_im;
  end

  // Keep m1 and phi21 for a late V1, after the window has moved on
  always_ff @(posedge gated_clk) begin
    if (round_step == STEP_M0_M1) begin
      held_m1 <= round_im;
    end
    if (issue_step == STEP_V0) begin
      held_phi21 <= phi21;
    end
  end

  // Collect the user's vector
  always_ff @(posedge gated_clk) begin
    if (round_step == STEP_V2) begin
      build_v2 <= {round_im, round_re};
    end
    if (round_step == STEP_V0) begin
      build_v0 <= {round_im, round_re};
    end
    if (round_step == STEP_V1) begin
      build_v1 <= {round_im, round_re};
    end
    if (busy && slot == 4'(BUILD_SLOT)) begin
      build_v3   <= left_sin;
      build_snr  <= snr;
      build_user <= user;
      build_last <= user == 2'd3;
      build_tag  <= record_tag;
    end
  end

  assign build_move = build_valid && (!out_valid || vec_ready);

  always_ff @(posedge gated_clk) begin
    if (build_move) begin
      out_v0   <= build_v0;
      out_v1   <= build_v1;
      out_v2   <= build_v2;
      out_v3   <= build_v3;
      vec_snr  <= build_snr;
      vec_user <= build_user;
      vec_last <= build_last;
      vec_tag  <= build_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      inflight    <= 2'd0;
      build_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      inflight <= inflight + 2'(launch) - 2'(round_step == STEP_V1);

      if (round_step == STEP_V1) begin
        build_valid <= 1'b1;
      end else if (build_move) begin
        build_valid <= 1'b0;
      end

      if (build_move) begin
        out_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign vec_valid = out_valid;
  assign vec_data  = {12'd0, out_v3, out_v2, out_v1, out_v0};

  // Clock enable
  always_ff @(posedge clk) begin
    if (rst) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= rec_valid || record_valid || busy || inflight != 2'd0 || build_valid;
    end
  end

endmodule
