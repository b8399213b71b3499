// Redundant sign bits of a 40-bit value, 0 to 39

module cbfp_sign_count (
  input  logic [39:0] value,
  output logic [5:0]  count
);

  logic [39:0] marked;
  logic [3:0]  group_zero;
  logic [2:0]  group_count [5];

  // Leading zeros of a nonzero group of eight, which never needs its last bit
  function automatic logic [2:0] leading_zeros(input logic [7:1] bits);
    logic       upper_zero;
    logic [2:0] half;
    logic       pair_zero;
    upper_zero = ~|bits[7:4];
    half = upper_zero ? bits[3:1] : bits[7:5];
    pair_zero = ~|half[2:1];
    return {upper_zero, pair_zero, ~(pair_zero ? half[0] : half[2])};
  endfunction

  // A one below bit 0 ends the count at 39 for 0 and -1.
  assign marked = {value[38:0] ^ {39{value[39]}}, 1'b1};

  // Leading zeros in five groups of eight, group 0 at the top
  always_comb begin
    for (int g = 0; g < 4; g++)
      group_zero[g] = ~|marked[39-8*g -: 8];
    for (int g = 0; g < 5; g++)
      group_count[g] = leading_zeros(marked[39-8*g -: 7]);
  end

  always_comb begin
    count = {3'd4, group_count[4]};
    for (int g = 3; g >= 0; g--)
      if (!group_zero[g])
        count = {3'(g), group_count[g]};
  end

endmodule
