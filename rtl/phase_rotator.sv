// One complex multiplier of the summation, three stages
// The phase word arrives already recoded as radix-4 Booth digits, since it is fixed
// for a whole symbol. The first stage forms the sixteen partial products of each
// component and compresses them with the offset row to three vectors. The second
// takes the last 3:2 level and adds the low 15 bits, which give the carry into the
// floor and the round and sticky bits of rhe(product, 15). The third adds the high
// 18 bits with that carry.
module phase_rotator (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [23:0] cos_digits,
  input  logic [23:0] sin_digits,
  input  logic [32:0] real_offset,
  input  logic [32:0] imaginary_offset,
  output logic [17:0] real_floor,
  output logic        real_round,
  output logic [17:0] imaginary_floor,
  output logic        imaginary_round
);

  logic [15:0] sample_i;
  logic [15:0] sample_q;

  logic [32:0] real_rows [17];
  logic [32:0] imaginary_rows [17];
  logic [2:0][32:0] real_vectors;
  logic [2:0][32:0] imaginary_vectors;
  logic [32:0] real_first_q;
  logic [32:1] real_second_q;
  logic [32:8] real_third_q;
  logic [32:0] imaginary_first_q;
  logic [32:1] imaginary_second_q;
  logic [32:8] imaginary_third_q;
  logic [32:0] real_second;
  logic [32:0] real_third;
  logic [32:0] imaginary_second;
  logic [32:0] imaginary_third;

  logic [32:0] real_sum;
  logic [32:0] real_carry;
  logic [32:0] imaginary_sum;
  logic [32:0] imaginary_carry;
  logic [15:0] real_low;
  logic [15:0] imaginary_low;

  logic [32:15] real_sum_high;
  logic [32:15] real_carry_high;
  logic         real_carry_in;
  logic         real_half;
  logic         real_sticky;
  logic [32:15] imaginary_sum_high;
  logic [32:15] imaginary_carry_high;
  logic         imaginary_carry_in;
  logic         imaginary_half;
  logic         imaginary_sticky;

  logic [17:0] real_high;
  logic [17:0] imaginary_high;

  // Row j is digit j times the multiplicand, placed at bit 2j, with its sign bit
  // flipped so that it counts as unsigned. The offset row carries the -2^17 of every
  // flipped sign and the +1 of every negated digit.
  function automatic logic [32:0] partial_product(
    input logic [15:0] multiplicand,
    input logic [2:0]  digit,
    input logic        invert,
    input int          position
  );
    logic [17:0] extended;
    logic [17:0] magnitude;
    logic [17:0] row;
    extended = {{2{multiplicand[15]}}, multiplicand};
    if (digit[1]) begin
      magnitude = {extended[16:0], 1'b0};
    end else if (digit[0]) begin
      magnitude = extended;
    end else begin
      magnitude = 18'd0;
    end
    row = magnitude ^ {18{digit[2] ^ invert}};
    partial_product = 33'({~row[17], row[16:0]}) << (2 * position);
  endfunction

  // Carry-save reduction of seventeen rows to three
  function automatic logic [2:0][32:0] reduce(input logic [32:0] rows [17]);
    logic [32:0] level1 [12];
    logic [32:0] level2 [8];
    logic [32:0] level3 [6];
    logic [32:0] level4 [4];
    for (int i = 0; i < 5; i++) begin
      level1[2*i] = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
      level1[2*i+1] = ((rows[3*i] & rows[3*i+1]) | (rows[3*i] & rows[3*i+2]) | (rows[3*i+1] & rows[3*i+2])) << 1;
    end
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int i = 0; i < 4; i++) begin
      level2[2*i] = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      level2[2*i+1] = ((level1[3*i] & level1[3*i+1]) | (level1[3*i] & level1[3*i+2]) | (level1[3*i+1] & level1[3*i+2])) << 1;
    end
    for (int i = 0; i < 2; i++) begin
      level3[2*i] = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
      level3[2*i+1] = ((level2[3*i] & level2[3*i+1]) | (level2[3*i] & level2[3*i+2]) | (level2[3*i+1] & level2[3*i+2])) << 1;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      level4[2*i] = level3[3*i] ^ level3[3*i+1] ^ level3[3*i+2];
      level4[2*i+1] = ((level3[3*i] & level3[3*i+1]) | (level3[3*i] & level3[3*i+2]) | (level3[3*i+1] & level3[3*i+2])) << 1;
    end
    reduce[0] = level4[0] ^ level4[1] ^ level4[2];
    reduce[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    reduce[2] = level4[3];
  endfunction

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];

  // partial products: I cos - Q sin and I sin + Q cos
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      real_rows[j] = partial_product(sample_i, cos_digits[3*j +: 3], 1'b0, j);
      real_rows[8+j] = partial_product(sample_q, sin_digits[3*j +: 3], 1'b1, j);
      imaginary_rows[j] = partial_product(sample_i, sin_digits[3*j +: 3], 1'b0, j);
      imaginary_rows[8+j] = partial_product(sample_q, cos_digits[3*j +: 3], 1'b0, j);
    end
    real_rows[16] = real_offset;
    imaginary_rows[16] = imaginary_offset;
    real_vectors = reduce(real_rows);
    imaginary_vectors = reduce(imaginary_rows);
  end

  // Three vectors per component. The second vector's bit 0 and the third's bits 7:0 are
  // always zero in this tree, so they have no register.
  always_ff @(posedge clk) begin
    real_first_q <= real_vectors[0];
    real_second_q <= real_vectors[1][32:1];
    real_third_q <= real_vectors[2][32:8];
    imaginary_first_q <= imaginary_vectors[0];
    imaginary_second_q <= imaginary_vectors[1][32:1];
    imaginary_third_q <= imaginary_vectors[2][32:8];
  end

  // last 3:2 level and the low 15 bits, with the carry into bit 15
  always_comb begin
    real_second = {real_second_q, 1'b0};
    real_third = {real_third_q, 8'd0};
    imaginary_second = {imaginary_second_q, 1'b0};
    imaginary_third = {imaginary_third_q, 8'd0};
    real_sum = real_first_q ^ real_second ^ real_third;
    real_carry = ((real_first_q & real_second) | (real_first_q & real_third) | (real_second & real_third)) << 1;
    imaginary_sum = imaginary_first_q ^ imaginary_second ^ imaginary_third;
    imaginary_carry = ((imaginary_first_q & imaginary_second) | (imaginary_first_q & imaginary_third) | (imaginary_second & imaginary_third)) << 1;
    real_low = 16'(real_sum[14:0]) + 16'(real_carry[14:0]);
    imaginary_low = 16'(imaginary_sum[14:0]) + 16'(imaginary_carry[14:0]);
  end

  always_ff @(posedge clk) begin
    real_sum_high <= real_sum[32:15];
    real_carry_high <= real_carry[32:15];
    real_carry_in <= real_low[15];
    real_half <= real_low[14];
    real_sticky <= |real_low[13:0];
    imaginary_sum_high <= imaginary_sum[32:15];
    imaginary_carry_high <= imaginary_carry[32:15];
    imaginary_carry_in <= imaginary_low[15];
    imaginary_half <= imaginary_low[14];
    imaginary_sticky <= |imaginary_low[13:0];
  end

  // high 18 bits and rounding, half to even
  assign real_high = real_sum_high + real_carry_high + 18'(real_carry_in);
  assign imaginary_high = imaginary_sum_high + imaginary_carry_high + 18'(imaginary_carry_in);

  always_ff @(posedge clk) begin
    real_floor <= real_high;
    real_round <= real_half && (real_high[0] || real_sticky);
    imaginary_floor <= imaginary_high;
    imaginary_round <= imaginary_half && (imaginary_high[0] || imaginary_sticky);
  end

endmodule
