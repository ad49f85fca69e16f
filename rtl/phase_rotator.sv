// One complex multiplier of the summation, two stages
// The phase word arrives already recoded as radix-4 Booth digits, since it is fixed
// for a whole symbol. The first stage forms the sixteen partial products of each
// component and compresses them with the offset row to a sum and a carry vector; the
// second stage adds the two and splits rhe(product, 15) into its floor and round bit.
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
  logic [32:0] real_sum;
  logic [32:0] real_carry;
  logic [32:0] imaginary_sum;
  logic [32:0] imaginary_carry;

  logic [32:0] real_sum_q;
  logic [32:2] real_carry_q;
  logic [32:0] imaginary_sum_q;
  logic [32:2] imaginary_carry_q;

  logic [32:0] real_product;
  logic [32:0] imaginary_product;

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

  // Carry-save reduction of seventeen rows to two
  function automatic logic [65:0] reduce(input logic [32:0] rows [17]);
    logic [32:0] level1 [12];
    logic [32:0] level2 [8];
    logic [32:0] level3 [6];
    logic [32:0] level4 [4];
    logic [32:0] level5 [3];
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
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    level5[2] = level4[3];
    reduce[32:0] = level5[0] ^ level5[1] ^ level5[2];
    reduce[65:33] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;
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
    {real_carry, real_sum} = reduce(real_rows);
    {imaginary_carry, imaginary_sum} = reduce(imaginary_rows);
  end

  // Compressed products. Bits 1:0 of the final carry vectors are always zero in
  // this tree, so they have no register.
  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry[32:2];
    imaginary_sum_q <= imaginary_sum;
    imaginary_carry_q <= imaginary_carry[32:2];
  end

  // final addition and rounding, half to even
  assign real_product = real_sum_q + {real_carry_q, 2'b00};
  assign imaginary_product = imaginary_sum_q + {imaginary_carry_q, 2'b00};

  always_ff @(posedge clk) begin
    real_floor <= real_product[32:15];
    real_round <= real_product[14] && (real_product[15] || |real_product[13:0]);
    imaginary_floor <= imaginary_product[32:15];
    imaginary_round <= imaginary_product[14] && (imaginary_product[15] || |imaginary_product[13:0]);
  end

endmodule
