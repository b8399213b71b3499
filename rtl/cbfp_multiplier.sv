// Radix-4 Booth multiplier reduced to carry-save form
//
// The signed 16x16 product, or its negation, leaves as two 33-bit rows whose
// sum modulo 2^33 is the result. Negation flips the sign of every Booth digit,
// so a multiplier of -2^15 negates exactly. Each partial product keeps its
// sign as an inverted top bit, and one more row holds the digits' negation
// bits and the constant that removes the sign offsets. An instance that never
// negates sets CAN_NEGATE to 0, since synthesis keeps the module's boundary
// and would otherwise hang every digit's XOR on one tie cell.

module cbfp_multiplier #(
  parameter bit CAN_NEGATE = 1'b1
) (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic        negate,
  output logic [32:0] sum,
  output logic [32:0] carry
);

  // minus the sum of 2^(16+2j) for the eight rows, modulo 2^33
  localparam logic [32:0] SignOffset = 33'h1_AAAB_0000;

  logic [16:0] window;
  logic [16:0] extended;
  logic [7:0]  one;
  logic [7:0]  two;
  logic [7:0]  negative;
  logic [16:0] partial [8];
  logic [32:0] rows [9];
  logic [32:0] reduced_sum [6];
  logic [32:0] reduced_carry [6];

  assign window = {multiplier, 1'b0};
  assign extended = {multiplicand[15], multiplicand};

  // Booth digits and partial products
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      one[j] = window[2*j+1] ^ window[2*j];
      two[j] = (window[2*j+2] ^ window[2*j+1]) & ~one[j];
      negative[j] = window[2*j+2] ^ (CAN_NEGATE & negate);
      partial[j] = (({17{one[j]}} & extended) | ({17{two[j]}} & {extended[15:0], 1'b0})) ^ {17{negative[j]}};
    end
  end

  // Rows in product weight
  always_comb begin
    rows[8] = SignOffset;
    for (int j = 0; j < 8; j++) begin
      rows[j] = 33'({~partial[j][16], partial[j][15:0]}) << (2 * j);
      rows[8][2*j] = negative[j];
    end
  end

  // Nine rows to two
  cbfp_carry_save_adder level1_low (
    .first  (rows[0]),
    .second (rows[1]),
    .third  (rows[2]),
    .sum    (reduced_sum[0]),
    .carry  (reduced_carry[0])
  );

  cbfp_carry_save_adder level1_middle (
    .first  (rows[3]),
    .second (rows[4]),
    .third  (rows[5]),
    .sum    (reduced_sum[1]),
    .carry  (reduced_carry[1])
  );

  cbfp_carry_save_adder level1_high (
    .first  (rows[6]),
    .second (rows[7]),
    .third  (rows[8]),
    .sum    (reduced_sum[2]),
    .carry  (reduced_carry[2])
  );

  cbfp_carry_save_adder level2_low (
    .first  (reduced_sum[0]),
    .second (reduced_carry[0]),
    .third  (reduced_sum[1]),
    .sum    (reduced_sum[3]),
    .carry  (reduced_carry[3])
  );

  cbfp_carry_save_adder level2_high (
    .first  (reduced_carry[1]),
    .second (reduced_sum[2]),
    .third  (reduced_carry[2]),
    .sum    (reduced_sum[4]),
    .carry  (reduced_carry[4])
  );

  cbfp_carry_save_adder level3 (
    .first  (reduced_sum[3]),
    .second (reduced_carry[3]),
    .third  (reduced_sum[4]),
    .sum    (reduced_sum[5]),
    .carry  (reduced_carry[5])
  );

  cbfp_carry_save_adder level4 (
    .first  (reduced_sum[5]),
    .second (reduced_carry[5]),
    .third  (reduced_carry[4]),
    .sum    (sum),
    .carry  (carry)
  );

endmodule
