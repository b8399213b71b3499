// Shift amounts of stage R, where only the pending shift arrives late

module cbfp_align_control (
  input  logic       drain,
  input  logic       empty,
  input  logic [6:0] shift,
  input  logic [3:0] result_exp,
  input  logic [5:0] offset,
  input  logic [5:0] frame_minus_exp,
  output logic [5:0] stored_amount,
  output logic [5:0] product_amount
);

  logic       product_right;
  logic [5:0] update_amount;
  logic [5:0] excess;

  // The stored amount is biased by 31, so 0 to 30 shift left and 32 to 61
  // shift right. An update moves the stored mantissa by max(-s, d) and the
  // product by max(-s - d, 0). Both differences are taken modulo 64 and are
  // only used where they lie in 1 to 32.
  assign product_right = $signed(shift) < $signed({frame_minus_exp[5], frame_minus_exp});
  assign excess = frame_minus_exp - shift[5:0];
  assign update_amount = product_right ? 6'd31 - shift[5:0] : offset;

  // A drain shifts right by t - 1 to keep its guard bit.
  assign stored_amount = drain ? offset + {2'b00, result_exp} : update_amount;
  assign product_amount = (product_right & ~empty) ? excess : 6'd0;

endmodule
