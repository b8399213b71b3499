// Stage S alignment of one component, with the drain's rounding decision

module cbfp_align (
  input  logic [39:0] stored,
  input  logic [5:0]  stored_amount,
  input  logic        empty,
  input  logic [32:0] product,
  input  logic [5:0]  product_amount,
  output logic [39:0] stored_aligned,
  output logic [32:0] product_aligned,
  output logic        round_up,
  output logic        overflow,
  output logic        sign
);

  logic [39:0] shifted;
  logic [31:0] below_guard;
  logic [38:0] above_result;
  logic        sticky;

  // Stored mantissa placed 31 bits up, so that one right shifter also shifts left
  assign shifted = 40'($signed({stored, 31'b0}) >>> stored_amount);
  assign product_aligned = $signed(product) >>> product_amount;

  // An empty accumulator reads as zero whatever its frame held.
  assign stored_aligned = empty ? 40'd0 : shifted;

  // Drain masks
  always_comb begin
    for (int i = 0; i < 32; i++)
      below_guard[i] = stored_amount >= 6'(i + 32);
    for (int i = 0; i < 39; i++)
      above_result[i] = stored_amount <= 6'(i + 14);
  end

  // For a drain, shifted[17:1] is the quotient and shifted[0] its guard bit.
  // Overflow looks only above those 17 bits, because a quotient of -32769
  // still rounds up to -32768.
  assign sticky = |(stored[31:0] & below_guard);
  assign round_up = ~empty & shifted[0] & (sticky | shifted[1]);
  assign overflow = ~empty & |((stored[38:0] ^ {39{stored[39]}}) & above_result);
  assign sign = stored[39];

endmodule
