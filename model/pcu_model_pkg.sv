// Possumhaw-PCU reference model
package pcu_model_pkg;

  import pcu_tables_pkg::*;

  // Keep every function out of line, so that a bench that calls the model in many places stays small.

  // Rounding and saturation

  function automatic longint round_shift(input longint value, input int shift);
    /* verilator no_inline_task */
    longint bias;
    if (shift == 0)
      return value;
    bias = (longint'(1) <<< (shift - 1)) - ((value < 0) ? 1 : 0);
    return (value + bias) >>> shift;
  endfunction

  function automatic longint saturate(input longint value, input int width);
    /* verilator no_inline_task */
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint r11(input longint value);
    /* verilator no_inline_task */
    return saturate(round_shift(value, 11), 12);
  endfunction

  function automatic longint r16_11(input longint value);
    /* verilator no_inline_task */
    return saturate(round_shift(value, 11), 16);
  endfunction

  function automatic longint r16_10(input longint value);
    /* verilator no_inline_task */
    return saturate(round_shift(value, 10), 16);
  endfunction

  // Field access

  function automatic longint field(input logic [511:0] word, input int low, input int width);
    /* verilator no_inline_task */
    logic [511:0] shifted;
    longint value;
    shifted = word >> low;
    value = 0;
    for (int b = 0; b < width; b++)
      value[b] = shifted[b];
    if (shifted[width - 1])
      value = value - (longint'(1) <<< width);
    return value;
  endfunction

  function automatic logic [31:0] pack_pair(input longint re, input longint im, input int width);
    /* verilator no_inline_task */
    logic [31:0] packed_pair;
    packed_pair = '0;
    for (int b = 0; b < width; b++) begin
      packed_pair[b] = re[b];
      packed_pair[width + b] = im[b];
    end
    return packed_pair;
  endfunction

  // Angle lookups

  function automatic longint psi_cos(input logic [6:0] index);
    /* verilator no_inline_task */
    return longint'(cosine_entry(index));
  endfunction

  function automatic longint psi_sin(input logic [6:0] index);
    /* verilator no_inline_task */
    return longint'(cosine_entry(7'd127 - index));
  endfunction

  function automatic longint phi_cos(input logic [8:0] index);
    /* verilator no_inline_task */
    logic [6:0] j;
    j = index[6:0];
    case (index[8:7])
      2'd0: return longint'(cosine_entry(j));
      2'd1: return -longint'(cosine_entry(7'd127 - j));
      2'd2: return -longint'(cosine_entry(j));
      default: return longint'(cosine_entry(7'd127 - j));
    endcase
  endfunction

  function automatic longint phi_sin(input logic [8:0] index);
    /* verilator no_inline_task */
    logic [6:0] j;
    j = index[6:0];
    case (index[8:7])
      2'd0: return longint'(cosine_entry(7'd127 - j));
      2'd1: return longint'(cosine_entry(j));
      2'd2: return -longint'(cosine_entry(7'd127 - j));
      default: return -longint'(cosine_entry(j));
    endcase
  endfunction

  // Givens reconstruction

  // The SNR code rides along in the record, and only the covariance reads it.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [95:0] givens_vector(input logic [51:0] record);
    /* verilator no_inline_task */
    logic [8:0] phi11;
    logic [8:0] phi21;
    logic [8:0] phi31;
    logic [6:0] psi21;
    logic [6:0] psi31;
    logic [6:0] psi41;
    longint t;
    longint m0;
    longint m1;
    longint m2;
    longint m3;
    logic [95:0] vector;

    phi11 = record[47:39];
    phi21 = record[38:30];
    phi31 = record[29:21];
    psi21 = record[20:14];
    psi31 = record[13:7];
    psi41 = record[6:0];

    t = r11(psi_cos(psi31) * psi_cos(psi41));
    m0 = r11(psi_cos(psi21) * t);
    m1 = r11(psi_sin(psi21) * t);
    m2 = r11(psi_sin(psi31) * psi_cos(psi41));
    m3 = psi_sin(psi41);

    vector[23:0] = pack_pair(r11(m0 * phi_cos(phi11)), r11(m0 * phi_sin(phi11)), 12)[23:0];
    vector[47:24] = pack_pair(r11(m1 * phi_cos(phi21)), r11(m1 * phi_sin(phi21)), 12)[23:0];
    vector[71:48] = pack_pair(r11(m2 * phi_cos(phi31)), r11(m2 * phi_sin(phi31)), 12)[23:0];
    vector[95:72] = pack_pair(m3, 0, 12)[23:0];
    return vector;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Covariance

  function automatic logic [255:0] covariance(input logic [207:0] records, input logic [3:0] mask,
                                              input logic [15:0] loading);
    /* verilator no_inline_task */
    longint diagonal [4];
    longint off_re [4][4];
    longint off_im [4][4];
    longint v_re [4];
    longint v_im [4];
    longint a_re [4];
    longint a_im [4];
    longint weight;
    logic [95:0] vector;
    logic [255:0] r;
    int field_index;

    for (int i = 0; i < 4; i++) begin
      diagonal[i] = longint'(loading) <<< 10;
      for (int j = 0; j < 4; j++) begin
        off_re[i][j] = 0;
        off_im[i][j] = 0;
      end
    end

    // accumulate active users
    for (int u = 0; u < 4; u++) begin
      if (mask[u]) begin
        vector = givens_vector(records[52*u +: 52]);
        weight = longint'(weight_entry(records[52*u + 48 +: 4]));
        for (int k = 0; k < 4; k++) begin
          v_re[k] = field({416'b0, vector}, 24*k, 12);
          v_im[k] = field({416'b0, vector}, 24*k + 12, 12);
          a_re[k] = r11(weight * v_re[k]);
          a_im[k] = r11(weight * v_im[k]);
        end
        for (int i = 0; i < 4; i++) begin
          diagonal[i] += a_re[i] * v_re[i] + a_im[i] * v_im[i];
          for (int j = i + 1; j < 4; j++) begin
            off_re[i][j] += a_re[i] * v_re[j] + a_im[i] * v_im[j];
            off_im[i][j] += a_im[i] * v_re[j] - a_re[i] * v_im[j];
          end
        end
      end
    end

    // round and pack
    r = '0;
    for (int i = 0; i < 4; i++)
      r[16*i +: 16] = 16'(r16_10(diagonal[i]));
    field_index = 0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        r[64 + 32*field_index +: 32] = pack_pair(r16_10(off_re[i][j]), r16_10(off_im[i][j]), 16);
        field_index++;
      end
    end
    return r;
  endfunction

  // Covariance entry R_ik as a complex pair

  function automatic int off_diagonal_index(input int i, input int j);
    /* verilator no_inline_task */
    return 3*i - (i*(i - 1))/2 + j - i - 1;
  endfunction

  function automatic void covariance_entry(input logic [255:0] r, input int i, input int k,
                                           output longint re, output longint im);
    /* verilator no_inline_task */
    int index;
    if (i == k) begin
      re = field({256'b0, r}, 16*i, 16);
      im = 0;
    end
    else if (i < k) begin
      index = off_diagonal_index(i, k);
      re = field({256'b0, r}, 64 + 32*index, 16);
      im = field({256'b0, r}, 64 + 32*index + 16, 16);
    end
    else begin
      index = off_diagonal_index(k, i);
      re = field({256'b0, r}, 64 + 32*index, 16);
      im = -field({256'b0, r}, 64 + 32*index + 16, 16);
    end
  endfunction

  // MAC array

  function automatic logic [511:0] mac(input logic [255:0] r, input logic [383:0] q);
    /* verilator no_inline_task */
    logic [511:0] y;
    longint a;
    longint b;
    longint c;
    longint d;
    longint sum_re;
    longint sum_im;

    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        sum_re = 0;
        sum_im = 0;
        for (int k = 0; k < 4; k++) begin
          covariance_entry(r, i, k, a, b);
          c = field({128'b0, q}, 24*(4*j + k), 12);
          d = field({128'b0, q}, 24*(4*j + k) + 12, 12);
          sum_re += a * c - b * d;
          sum_im += a * d + b * c;
        end
        y[32*(4*j + i) +: 32] = pack_pair(r16_11(sum_re), r16_11(sum_im), 16);
      end
    end
    return y;
  endfunction

  // Orthonormalizer

  function automatic int leading_one(input longint value);
    /* verilator no_inline_task */
    int position;
    position = -1;
    for (int b = 0; b < 63; b++)
      if (value[b])
        position = b;
    return position;
  endfunction

  function automatic logic [383:0] orthonormalize(input logic [511:0] y);
    /* verilator no_inline_task */
    longint y_re [4];
    longint y_im [4];
    longint q_re [4][4];
    longint q_im [4][4];
    longint c_re;
    longint c_im;
    longint norm;
    longint scaled;
    longint x0;
    longint x1;
    longint a;
    longint b;
    longint d;
    longint next_re;
    longint next_im;
    int s;
    logic [383:0] q;

    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        y_re[k] = field(y, 32*(4*j + k), 16);
        y_im[k] = field(y, 32*(4*j + k) + 16, 16);
      end

      // project out finished columns
      for (int i = 0; i < j; i++) begin
        c_re = 0;
        c_im = 0;
        for (int k = 0; k < 4; k++) begin
          c_re += q_re[i][k] * y_re[k] + q_im[i][k] * y_im[k];
          c_im += q_re[i][k] * y_im[k] - q_im[i][k] * y_re[k];
        end
        c_re = r16_11(c_re);
        c_im = r16_11(c_im);
        for (int k = 0; k < 4; k++) begin
          next_re = r16_11((y_re[k] <<< 11) - (q_re[i][k] * c_re - q_im[i][k] * c_im));
          next_im = r16_11((y_im[k] <<< 11) - (q_re[i][k] * c_im + q_im[i][k] * c_re));
          y_re[k] = next_re;
          y_im[k] = next_im;
        end
      end

      // squared norm
      norm = 0;
      for (int k = 0; k < 4; k++)
        norm += y_re[k] * y_re[k] + y_im[k] * y_im[k];

      // normalize
      if (norm == 0) begin
        for (int k = 0; k < 4; k++) begin
          q_re[j][k] = (k == j) ? 2047 : 0;
          q_im[j][k] = 0;
        end
      end
      else begin
        s = leading_one(norm) / 2;
        if (2*s >= 14)
          scaled = norm >>> (2*s - 14);
        else
          scaled = norm <<< (14 - 2*s);
        x0 = longint'(rsqrt_entry(6'(scaled >>> 10)));
        a = round_shift(x0 * x0, 15);
        b = round_shift(scaled * a, 14);
        d = 3 * 32768 - b;
        x1 = round_shift(x0 * d, 16);
        for (int k = 0; k < 4; k++) begin
          q_re[j][k] = saturate(round_shift(y_re[k] * x1, s + 4), 12);
          q_im[j][k] = saturate(round_shift(y_im[k] * x1, s + 4), 12);
        end
      end
    end

    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 4; k++)
        q[24*(4*j + k) +: 24] = pack_pair(q_re[j][k], q_im[j][k], 12)[23:0];
    return q;
  endfunction

  // Whole tone group

  function automatic logic [383:0] tone_group(input logic [207:0] records, input logic [3:0] mask,
                                              input logic [15:0] loading, input logic [383:0] seed);
    /* verilator no_inline_task */
    return orthonormalize(mac(covariance(records, mask, loading), seed));
  endfunction

endpackage
