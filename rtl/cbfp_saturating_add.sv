// Stored mantissa plus product in 41 bits, saturated to 40

module cbfp_saturating_add (
  input  logic [39:0] stored,
  input  logic [32:0] product,
  output logic [39:0] sum
);

  logic [40:0] total;

  assign total = {stored[39], stored} + {{8{product[32]}}, product};
  assign sum = (total[40] ^ total[39]) ? {total[40], {39{~total[40]}}} : total[39:0];

endmodule
