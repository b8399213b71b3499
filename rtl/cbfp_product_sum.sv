// Sum of two carry-save products, one component of the complex product

module cbfp_product_sum (
  input  logic [32:0] first_sum,
  input  logic [32:0] first_carry,
  input  logic [32:0] second_sum,
  input  logic [32:0] second_carry,
  output logic [32:0] total
);

  logic [32:0] upper_sum;
  logic [32:0] upper_carry;
  logic [32:0] lower_sum;
  logic [32:0] lower_carry;

  // 4:2 compression
  cbfp_carry_save_adder upper (
    .first  (first_sum),
    .second (first_carry),
    .third  (second_sum),
    .sum    (upper_sum),
    .carry  (upper_carry)
  );

  cbfp_carry_save_adder lower (
    .first  (upper_sum),
    .second (upper_carry),
    .third  (second_carry),
    .sum    (lower_sum),
    .carry  (lower_carry)
  );

  // Both products fit 32 bits and their sum 33, so the sum modulo 2^33 is exact.
  assign total = lower_sum + lower_carry;

endmodule
