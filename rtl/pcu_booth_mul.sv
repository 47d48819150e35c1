// Booth multiplier
module pcu_booth_mul #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 13
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int ROWS = DIGITS + 1;

  // Count rows after each level
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Count levels down to two rows
  function automatic int tree_depth();
    int depth;
    depth = 0;
    while (rows_after(depth) > 2) begin
      depth++;
    end
    return depth;
  endfunction

  // Each partial product enters the tree with its sign bit inverted, which
  // adds 2^(ROW_WIDTH-1) at its weight. This constant takes all of those
  // offsets back out, so no row needs sign extension.
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total + (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit));
    end
    return -total;
  endfunction

  localparam int DEPTH = tree_depth();
  localparam logic [WIDTH-1:0] SIGN_OFFSET = sign_offset();

  // Pad the multiplier with a zero below and its sign above
  logic [2*DIGITS:0] b_padded;
  logic [ROW_WIDTH-1:0] a_single;
  logic [ROW_WIDTH-1:0] a_double;

  assign b_padded = {{(2 * DIGITS - B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
  assign a_single = {a[A_WIDTH-1], a};
  assign a_double = {a, 1'b0};

  // Recode and form partial products
  logic [DIGITS-1:0] negate;
  logic [WIDTH-1:0] correction;
  logic [WIDTH-1:0] leaf [ROWS];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] group;
    logic one;
    logic two;
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] partial;

    assign group = b_padded[2*digit+2:2*digit];
    assign one = group[1] ^ group[0];
    assign two = (group == 3'b011) | (group == 3'b100);
    assign negate[digit] = group[2];
    assign magnitude = one ? a_single : (two ? a_double : '0);
    assign partial = magnitude ^ {ROW_WIDTH{group[2]}};
    assign leaf[digit] = WIDTH'({~partial[ROW_WIDTH-1], partial[ROW_WIDTH-2:0]}) << (2 * digit);
  end

  // Merge the negation bits into the offset row, below its lowest one
  always_comb begin
    correction = SIGN_OFFSET;
    for (int digit = 0; digit < DIGITS; digit++) begin
      correction[2*digit] = negate[digit];
    end
  end

  assign leaf[DIGITS] = correction;

  // Reduce with rows of full adders
  for (genvar level = 0; level <= DEPTH; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_leaf
      assign row = leaf;
    end else begin : g_reduce
      localparam int ABOVE = rows_after(level - 1);

      for (genvar group = 0; group < ABOVE / 3; group++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] carry;

        assign x = g_level[level-1].row[3*group];
        assign y = g_level[level-1].row[3*group+1];
        assign z = g_level[level-1].row[3*group+2];
        assign carry = (x & y) | (x & z) | (y & z);
        assign row[2*group] = x ^ y ^ z;
        assign row[2*group+1] = carry << 1;
      end

      for (genvar spare = 0; spare < ABOVE % 3; spare++) begin : g_pass
        assign row[2*(ABOVE/3)+spare] = g_level[level-1].row[3*(ABOVE/3)+spare];
      end
    end
  end

  // Register the sum and carry rows
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= g_level[DEPTH].row[0];
    carry_row <= g_level[DEPTH].row[1];
  end

  // Add the two rows
  always_ff @(posedge clk) begin
    product <= sum_row + carry_row;
  end

endmodule
