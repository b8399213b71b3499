// Drain rounding and saturation of one result component

module cbfp_drain_round (
  input  logic [15:0] quotient,
  input  logic        round_up,
  input  logic        overflow,
  input  logic        sign,
  output logic [15:0] result,
  output logic        saturated
);

  logic [16:0] rounded;

  assign rounded = {quotient[15], quotient} + {16'd0, round_up};
  assign saturated = overflow | (rounded[16] ^ rounded[15]);
  assign result = saturated ? {sign, {15{~sign}}} : rounded[15:0];

endmodule
