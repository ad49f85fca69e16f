// One radix-2 butterfly with its twiddle multiply, four register stages deep
// The sum and the difference are formed exactly in 17 bits. The sum is halved,
// rounded half to even and saturated at once, then waits for the product, which takes
// a compression stage and an addition stage before it is scaled by 2^-16. Each
// product gets its own copy of the Booth digits to halve their fanout.
module butterfly_lane (
  input  logic        clk,
  input  logic [31:0] sample_a,
  input  logic [31:0] sample_b,
  input  logic [31:0] twiddle,
  output logic [31:0] result_even,
  output logic [31:0] result_odd
);

  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic [23:0]        cos_digits_re;
  logic [23:0]        cos_digits_im;
  logic [23:0]        sin_digits_re;
  logic [23:0]        sin_digits_im;
  logic [31:0]        even_scaled;
  logic [31:0]        even_delayed;
  logic [17:0]        product_re_high;
  logic [17:0]        product_re_low;
  logic [17:0]        product_im_high;
  logic [17:0]        product_im_low;

  // Radix-4 Booth digit i of a 16-bit value as {two, one, neg}; negate flips each sign
  function automatic logic [23:0] booth_digits(input logic [15:0] value, input logic negate);
    logic [16:0] bits;
    logic [23:0] digits;
    bits = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      digits[3 * i] = bits[2 * i + 2] ^ negate;
      digits[3 * i + 1] = bits[2 * i + 1] ^ bits[2 * i];
      digits[3 * i + 2] = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i])
                        | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
    end
    return digits;
  endfunction

  // rhe(v, 1) then sat16
  function automatic logic [15:0] halve(input logic signed [16:0] value);
    logic signed [16:0] halved;
    logic signed [16:0] rounded;
    halved = value >>> 1;
    rounded = halved + signed'(17'(value[0] & value[1]));
    if (rounded > 17'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -17'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // rhe(v, 16) then sat16, for v = high * 2^16 + low, where low carries 0 to 2 into high
  function automatic logic [15:0] scale(input logic [17:0] high, input logic [17:0] low);
    logic signed [17:0] quotient;
    logic signed [18:0] rounded;
    logic               round_up;
    quotient = high;
    round_up = low[15] & ((|low[14:0]) | (high[0] ^ low[16]));
    rounded = quotient + signed'(19'(low[17:16])) + signed'(19'(round_up));
    if (rounded > 19'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -19'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // sum and difference
  always_ff @(posedge clk) begin
    sum_re <= 17'(signed'(sample_a[15:0])) + 17'(signed'(sample_b[15:0]));
    sum_im <= 17'(signed'(sample_a[31:16])) + 17'(signed'(sample_b[31:16]));
    difference_re <= 17'(signed'(sample_a[15:0])) - 17'(signed'(sample_b[15:0]));
    difference_im <= 17'(signed'(sample_a[31:16])) - 17'(signed'(sample_b[31:16]));
    cos_digits_re <= booth_digits(twiddle[15:0], 1'b0);
    cos_digits_im <= booth_digits(twiddle[15:0], 1'b0);
    sin_digits_re <= booth_digits(twiddle[31:16], 1'b1);
    sin_digits_im <= booth_digits(twiddle[31:16], 1'b0);
  end

  // even output, aligned with the product
  always_ff @(posedge clk) begin
    even_scaled <= {halve(sum_im), halve(sum_re)};
    even_delayed <= even_scaled;
    result_even <= even_delayed;
  end

  twiddle_multiplier u_multiplier (
    .clk            (clk),
    .difference_re  (difference_re),
    .difference_im  (difference_im),
    .cos_digits_re  (cos_digits_re),
    .cos_digits_im  (cos_digits_im),
    .sin_digits_re  (sin_digits_re),
    .sin_digits_im  (sin_digits_im),
    .product_re_high(product_re_high),
    .product_re_low (product_re_low),
    .product_im_high(product_im_high),
    .product_im_low (product_im_low)
  );

  // odd output
  always_ff @(posedge clk) begin
    result_odd <= {scale(product_im_high, product_im_low), scale(product_re_high, product_re_low)};
  end

endmodule
