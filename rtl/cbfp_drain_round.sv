// Drain rounding and saturation of one result component

module cbfp_drain_round (
  input  logic [16:0] quotient,
  input  logic        round_up,
  input  logic        overflow,
  input  logic        sign,
  output logic [15:0] result,
  output logic        saturated
);

  logic [17:0] rounded;

  assign rounded = {quotient[16], quotient} + {17'd0, round_up};
  assign saturated = overflow | (rounded[17] ^ rounded[15]) | (rounded[16] ^ rounded[15]);
  assign result = saturated ? {sign, {15{~sign}}} : rounded[15:0];

endmodule
