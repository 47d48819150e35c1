// Inverse square root
module pcu_rsqrt (
  input  logic        clk,
  input  logic [33:0] norm,
  output logic [15:0] root,
  output logic [4:0]  shift,
  output logic        zero
);

  import pcu_tables_pkg::*;

  // Square every seed once at elaboration, so that the Newton step needs
  // only two multiplications: a = rnd_15(x0 * x0) depends on the table index
  // alone.
  function automatic logic [1023:0] seed_squares();
    logic [1023:0] entries;
    logic [31:0] squared;
    entries = '0;
    for (int index = 16; index < 64; index++) begin
      squared = 32'(rsqrt_entry(6'(index))) * 32'(rsqrt_entry(6'(index)));
      entries[16*index +: 16] = 16'((squared + 32'd16384) >> 15);
    end
    return entries;
  endfunction

  localparam logic [1023:0] SEED_SQUARES = seed_squares();

  // Find the leading pair of bits
  logic [4:0] pair;

  always_comb begin
    pair = 5'd0;
    for (int index = 0; index < 17; index++) begin
      if (norm[2*index +: 2] != 2'b00) begin
        pair = 5'(index);
      end
    end
  end

  // Align the mantissa to [2^14, 2^16)
  logic [15:0] mantissa;
  logic [5:0] index;

  assign mantissa = 16'({norm, 14'd0} >> {pair, 1'b0});
  assign index = mantissa[15:10];

  // Look up the seed and its square
  logic [15:0] seed_mantissa;
  logic [15:0] seed_root;
  logic [15:0] seed_square;
  logic [4:0] seed_shift;
  logic seed_zero;

  always_ff @(posedge clk) begin
    seed_mantissa <= mantissa;
    seed_root <= rsqrt_entry(index);
    seed_square <= SEED_SQUARES[16*index +: 16];
    seed_shift <= pair;
    seed_zero <= norm == 34'd0;
  end

  // Multiply the mantissa by the squared seed
  logic signed [32:0] scaled_square;

  pcu_booth_mul #(
    .A_WIDTH(17),
    .B_WIDTH(16)
  ) u_scaled_square (
    .clk(clk),
    .a({1'b0, seed_mantissa}),
    .b(seed_square),
    .product(scaled_square)
  );

  logic [1:0][15:0] square_root_delay;
  logic [1:0][4:0] square_shift_delay;
  logic [1:0] square_zero_delay;

  always_ff @(posedge clk) begin
    square_root_delay <= {square_root_delay[0], seed_root};
    square_shift_delay <= {square_shift_delay[0], seed_shift};
    square_zero_delay <= {square_zero_delay[0], seed_zero};
  end

  // Form d - 2^16 = 2^15 - rnd_14(M * a). Over every mantissa this stays
  // within +-992, so x0 * d needs only a 17x13 multiplier.
  logic signed [12:0] correction;
  logic [15:0] correction_root;
  logic [4:0] correction_shift;
  logic correction_zero;

  always_ff @(posedge clk) begin
    correction <= 13'(33'sd32768 - ((scaled_square + 33'sd8192) >>> 14));
    correction_root <= square_root_delay[1];
    correction_shift <= square_shift_delay[1];
    correction_zero <= square_zero_delay[1];
  end

  // Multiply the seed by the correction
  logic signed [29:0] root_product;

  pcu_booth_mul #(
    .A_WIDTH(17),
    .B_WIDTH(13)
  ) u_root_product (
    .clk(clk),
    .a({1'b0, correction_root}),
    .b(correction),
    .product(root_product)
  );

  logic [1:0][15:0] product_root_delay;
  logic [1:0][4:0] product_shift_delay;
  logic [1:0] product_zero_delay;

  always_ff @(posedge clk) begin
    product_root_delay <= {product_root_delay[0], correction_root};
    product_shift_delay <= {product_shift_delay[0], correction_shift};
    product_zero_delay <= {product_zero_delay[0], correction_zero};
  end

  // Round x1 = rnd_16(x0 * d) = x0 + rnd_16(x0 * (d - 2^16)). It stays below
  // 2^15 for every mantissa, so it fits a signed 16-bit operand.
  logic [15:0] root_step;

  assign root_step = 16'((root_product + 30'sd32768) >>> 16);
  assign root = product_root_delay[1] + root_step;
  assign shift = product_shift_delay[1];
  assign zero = product_zero_delay[1];

endmodule
