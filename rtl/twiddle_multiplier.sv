// Exact complex product of a butterfly difference and a Booth-coded twiddle
// Each component is the sum of two 17 x 16 products. We reduce the radix-4 Booth rows
// of both to three vectors with 3:2 counters in the first stage, and add those in the
// second, the low 16 and the high 18 bits apart. Each row's sign is handled by its
// inverted top bit and one constant, so no row is sign-extended.
module twiddle_multiplier (
  input  logic        clk,
  input  logic [16:0] difference_re,
  input  logic [16:0] difference_im,
  input  logic [23:0] cos_digits_re,
  input  logic [23:0] cos_digits_im,
  input  logic [23:0] sin_digits_re,
  input  logic [23:0] sin_digits_im,
  output logic [17:0] product_re_high,
  output logic [17:0] product_re_low,
  output logic [17:0] product_im_high,
  output logic [17:0] product_im_low
);

  localparam int WIDTH = 34;
  localparam int DIGITS = 8;
  localparam int ROW_BITS = 18;
  localparam int ROWS = 2 * DIGITS + 3;

  // Minus the inverted top bits: 2^17 * 4^i for the eight rows of each of the two products
  localparam logic [WIDTH-1:0] ROW_SIGNS = 34'h0_AAAA_0000;
  localparam logic [WIDTH-1:0] ROW_CONSTANT = -(ROW_SIGNS << 1);

  logic [WIDTH-1:0] rows_re [ROWS];
  logic [WIDTH-1:0] rows_im [ROWS];
  logic [2:0][WIDTH-1:0] partial_re;
  logic [2:0][WIDTH-1:0] partial_im;
  logic [2:0][WIDTH-1:0] partial_re_q;
  logic [2:0][WIDTH-1:0] partial_im_q;

  // One Booth row: digit (neg, one, two) times x, top bit inverted, at weight 4^i
  function automatic logic [WIDTH-1:0] booth_row(
    input logic [16:0] x,
    input logic [2:0]  digit,
    input int          position
  );
    logic [ROW_BITS-1:0] selected;
    logic [ROW_BITS-1:0] row;
    if (digit[1]) begin
      selected = {x[16], x};
    end else if (digit[2]) begin
      selected = {x, 1'b0};
    end else begin
      selected = '0;
    end
    row = digit[0] ? ~selected : selected;
    row[ROW_BITS-1] = ~row[ROW_BITS-1];
    return WIDTH'(row) << (2 * position);
  endfunction

  // The +1 of every negated row, at the row's lowest bit
  function automatic logic [WIDTH-1:0] negate_bits(input logic [23:0] digits);
    logic [WIDTH-1:0] bits;
    bits = '0;
    for (int i = 0; i < DIGITS; i++) begin
      bits[2 * i] = digits[3 * i];
    end
    return bits;
  endfunction

  function automatic logic [WIDTH-1:0] csa_sum(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Reduce 19 rows to three: 19, 13, 9, 6, 4, 3
  function automatic logic [3*WIDTH-1:0] compress(input logic [WIDTH-1:0] rows [ROWS]);
    logic [WIDTH-1:0] level1 [13];
    logic [WIDTH-1:0] level2 [9];
    logic [WIDTH-1:0] level3 [6];
    logic [WIDTH-1:0] level4 [4];
    logic [WIDTH-1:0] level5 [3];
    for (int k = 0; k < 6; k++) begin
      level1[2 * k] = csa_sum(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
      level1[2 * k + 1] = csa_carry(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
    end
    level1[12] = rows[18];
    for (int k = 0; k < 4; k++) begin
      level2[2 * k] = csa_sum(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
      level2[2 * k + 1] = csa_carry(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
    end
    level2[8] = level1[12];
    for (int k = 0; k < 3; k++) begin
      level3[2 * k] = csa_sum(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
      level3[2 * k + 1] = csa_carry(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
    end
    for (int k = 0; k < 2; k++) begin
      level4[2 * k] = csa_sum(level3[3 * k], level3[3 * k + 1], level3[3 * k + 2]);
      level4[2 * k + 1] = csa_carry(level3[3 * k], level3[3 * k + 1], level3[3 * k + 2]);
    end
    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return {level5[2], level5[1], level5[0]};
  endfunction

  // Partial products
  // re = d_re cos - d_im sin, im = d_re sin + d_im cos; the sin digits of re come negated.
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      rows_re[i] = booth_row(difference_re, cos_digits_re[3*i +: 3], i);
      rows_re[DIGITS + i] = booth_row(difference_im, sin_digits_re[3*i +: 3], i);
      rows_im[i] = booth_row(difference_re, sin_digits_im[3*i +: 3], i);
      rows_im[DIGITS + i] = booth_row(difference_im, cos_digits_im[3*i +: 3], i);
    end
    rows_re[2 * DIGITS] = negate_bits(cos_digits_re);
    rows_re[2 * DIGITS + 1] = negate_bits(sin_digits_re);
    rows_re[2 * DIGITS + 2] = ROW_CONSTANT;
    rows_im[2 * DIGITS] = negate_bits(sin_digits_im);
    rows_im[2 * DIGITS + 1] = negate_bits(cos_digits_im);
    rows_im[2 * DIGITS + 2] = ROW_CONSTANT;
    {partial_re[2], partial_re[1], partial_re[0]} = compress(rows_re);
    {partial_im[2], partial_im[1], partial_im[0]} = compress(rows_im);
  end

  // partial products compressed
  always_ff @(posedge clk) begin
    partial_re_q <= partial_re;
    partial_im_q <= partial_im;
  end

  // final addition, in two halves; the low half may carry 0 to 2 into the high half
  always_ff @(posedge clk) begin
    product_re_low <= 18'(partial_re_q[0][15:0]) + 18'(partial_re_q[1][15:0]) + 18'(partial_re_q[2][15:0]);
    product_re_high <= partial_re_q[0][33:16] + partial_re_q[1][33:16] + partial_re_q[2][33:16];
    product_im_low <= 18'(partial_im_q[0][15:0]) + 18'(partial_im_q[1][15:0]) + 18'(partial_im_q[2][15:0]);
    product_im_high <= partial_im_q[0][33:16] + partial_im_q[1][33:16] + partial_im_q[2][33:16];
  end

endmodule
