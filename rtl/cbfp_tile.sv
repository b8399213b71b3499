// One lane of the CBFP array
//
// The tile forms the complex product of its operand pair, or rotates A on a
// path of its own beside the multipliers, aligns the product and the
// addressed accumulator to a common frame, adds them with saturation and
// writes the sum back, then counts the sum's redundant sign bits for the
// top's block exponent. A drain shifts the accumulator to the result exponent
// and rounds it straight onto the result slot. The stages are T1, M1, M2, R,
// S, D and L, and all of them hold while the second stall register is set.

module cbfp_tile #(
  parameter int ACCUMULATORS = 16,
  localparam int IB = $clog2(ACCUMULATORS)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ctl_valid,
  input  logic [2:0]    ctl_code,
  input  logic [IB-1:0] ctl_acc,
  input  logic [4:0]    ctl_exp,
  input  logic          ctl_stall,
  input  logic          ctl_empty,
  input  logic [6:0]    ctl_shift,
  input  logic [3:0]    ctl_result_exp,
  output logic [5:0]    lane_count,
  output logic [1:0]    lane_sat,
  input  logic [127:0]  south_a,
  input  logic [127:0]  south_b,
  output logic [127:0]  south_res,
  output logic [95:0]   north_a,
  output logic [95:0]   north_b,
  input  logic [95:0]   north_res,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan_in is unused here because the chains are stitched in the layout
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out
);

  // Feedthroughs
  assign north_a = south_a[127:32];
  assign north_b = south_b[127:32];
  assign south_res[127:32] = north_res;
  assign scan_out = 4'd0;

  // Second stall register
  logic hold;

  always_ff @(posedge clk)
    if (!rst_n)
      hold <= 1'b0;
    else
      hold <= ctl_stall;

  // Stage valid bits
  logic issue_update;
  logic issue_multiply;
  logic issue_rotate;
  logic issue_drain;
  logic advance_clock;
  logic t1_update;
  logic t1_drain;
  logic m1_update;
  logic m1_drain;
  logic m2_update;
  logic m2_drain;
  logic r_update;
  logic r_drain;
  logic s_update;
  logic d_update;

  assign issue_update = ctl_valid & (ctl_code[2] | ~ctl_code[1]);
  assign issue_multiply = ctl_valid & ~ctl_code[2] & ~ctl_code[1];
  assign issue_rotate = ctl_valid & ctl_code[2];
  assign issue_drain = ctl_valid & (ctl_code == 3'b010);

  cbfp_clock_gate advance_gate (
    .clock       (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clock (advance_clock)
  );

  // The stall register clears at the first reset edge, so the valid bits
  // reset at the second even if the array was held.
  always_ff @(posedge advance_clock)
    if (!rst_n) begin
      t1_update <= 1'b0;
      t1_drain <= 1'b0;
      m1_update <= 1'b0;
      m1_drain <= 1'b0;
      m2_update <= 1'b0;
      m2_drain <= 1'b0;
      r_update <= 1'b0;
      r_drain <= 1'b0;
      s_update <= 1'b0;
      d_update <= 1'b0;
    end else begin
      t1_update <= issue_update;
      t1_drain <= issue_drain;
      m1_update <= t1_update;
      m1_drain <= t1_drain;
      m2_update <= m1_update;
      m2_drain <= m1_drain;
      r_update <= m2_update;
      r_drain <= m2_drain;
      s_update <= r_update;
      d_update <= s_update;
    end

  // T1: operands and control
  logic          t1_update_clock;
  logic          t1_multiply_clock;
  logic          t1_operation_clock;
  logic          t1_rotate;
  logic [4:0]    t1_exp;
  logic [15:0]   t1_a_real;
  logic [15:0]   t1_a_imag;
  logic [15:0]   t1_b_real;
  logic [15:0]   t1_b_imag;
  logic          t1_conjugate;
  logic [15:0]   t1_rotated_real;
  logic [15:0]   t1_rotated_imag;
  logic          t1_swap;
  logic          t1_negate_rotated_real;
  logic          t1_negate_rotated_imag;
  logic [IB-1:0] t1_acc;

  // ctl_valid is never high before a held edge, so these gates need no hold term.
  cbfp_clock_gate t1_update_gate (
    .clock       (clk),
    .enable      (issue_update),
    .test_enable (scan_en),
    .gated_clock (t1_update_clock)
  );

  cbfp_clock_gate t1_multiply_gate (
    .clock       (clk),
    .enable      (issue_multiply),
    .test_enable (scan_en),
    .gated_clock (t1_multiply_clock)
  );

  cbfp_clock_gate t1_operation_gate (
    .clock       (clk),
    .enable      (ctl_valid),
    .test_enable (scan_en),
    .gated_clock (t1_operation_clock)
  );

  // A rotate-add's A loads with every update, and M1 swaps and negates it.
  // A clock gate of its own would hang one more enable on ctl_code, and the
  // swap here 32 selects, while the issue code is the array's tightest path
  // into the tile.
  always_ff @(posedge t1_update_clock) begin
    t1_rotate <= ctl_code[2];
    t1_exp <= ctl_exp;
    t1_rotated_real <= south_a[15:0];
    t1_rotated_imag <= south_a[31:16];
    t1_swap <= ctl_code[0];
    t1_negate_rotated_real <= ctl_code[0] ^ ctl_code[1];
    t1_negate_rotated_imag <= ctl_code[1];
  end

  // The multipliers' operands load only on a multiply-add, so that they hold
  // through rotate-adds and drains, which read no B.
  always_ff @(posedge t1_multiply_clock) begin
    t1_a_real <= south_a[15:0];
    t1_a_imag <= south_a[31:16];
    t1_b_real <= south_b[15:0];
    t1_b_imag <= south_b[31:16];
    t1_conjugate <= ctl_code[0];
  end

  always_ff @(posedge t1_operation_clock)
    t1_acc <= ctl_acc;

  // M1: four multipliers to carry-save form
  logic [32:0]   real_real_sum;
  logic [32:0]   real_real_carry;
  logic [32:0]   imag_imag_sum;
  logic [32:0]   imag_imag_carry;
  logic [32:0]   real_imag_sum;
  logic [32:0]   real_imag_carry;
  logic [32:0]   imag_real_sum;
  logic [32:0]   imag_real_carry;
  logic          m1_update_clock;
  logic          m1_multiply_clock;
  logic          m1_rotate_clock;
  logic          m1_operation_clock;
  logic          m1_rotate;
  logic [15:0]   rotated_real;
  logic [15:0]   rotated_imag;
  logic [16:0]   m1_rotated_real;
  logic [16:0]   m1_rotated_imag;
  logic [32:0]   m1_real_real_sum;
  logic [32:0]   m1_real_real_carry;
  logic [32:0]   m1_imag_imag_sum;
  logic [32:0]   m1_imag_imag_carry;
  logic [32:0]   m1_real_imag_sum;
  logic [32:0]   m1_real_imag_carry;
  logic [32:0]   m1_imag_real_sum;
  logic [32:0]   m1_imag_real_carry;
  logic [4:0]    m1_exp;
  logic [IB-1:0] m1_acc;

  cbfp_multiplier #(
    .CAN_NEGATE (1'b0)
  ) real_real (
    .multiplicand (t1_a_real),
    .multiplier   (t1_b_real),
    .negate       (1'b0),
    .sum          (real_real_sum),
    .carry        (real_real_carry)
  );

  cbfp_multiplier imag_imag (
    .multiplicand (t1_a_imag),
    .multiplier   (t1_b_imag),
    .negate       (~t1_conjugate),
    .sum          (imag_imag_sum),
    .carry        (imag_imag_carry)
  );

  cbfp_multiplier real_imag (
    .multiplicand (t1_a_real),
    .multiplier   (t1_b_imag),
    .negate       (t1_conjugate),
    .sum          (real_imag_sum),
    .carry        (real_imag_carry)
  );

  cbfp_multiplier #(
    .CAN_NEGATE (1'b0)
  ) imag_real (
    .multiplicand (t1_a_imag),
    .multiplier   (t1_b_real),
    .negate       (1'b0),
    .sum          (imag_real_sum),
    .carry        (imag_real_carry)
  );

  cbfp_clock_gate m1_update_gate (
    .clock       (clk),
    .enable      (~hold & t1_update),
    .test_enable (scan_en),
    .gated_clock (m1_update_clock)
  );

  cbfp_clock_gate m1_multiply_gate (
    .clock       (clk),
    .enable      (~hold & t1_update & ~t1_rotate),
    .test_enable (scan_en),
    .gated_clock (m1_multiply_clock)
  );

  cbfp_clock_gate m1_rotate_gate (
    .clock       (clk),
    .enable      (~hold & t1_update & t1_rotate),
    .test_enable (scan_en),
    .gated_clock (m1_rotate_clock)
  );

  cbfp_clock_gate m1_operation_gate (
    .clock       (clk),
    .enable      (~hold & (t1_update | t1_drain)),
    .test_enable (scan_en),
    .gated_clock (m1_operation_clock)
  );

  always_ff @(posedge m1_update_clock) begin
    m1_rotate <= t1_rotate;
    m1_exp <= t1_exp;
  end

  always_ff @(posedge m1_multiply_clock) begin
    m1_real_real_sum <= real_real_sum;
    m1_real_real_carry <= real_real_carry;
    m1_imag_imag_sum <= imag_imag_sum;
    m1_imag_imag_carry <= imag_imag_carry;
    m1_real_imag_sum <= real_imag_sum;
    m1_real_imag_carry <= real_imag_carry;
    m1_imag_real_sum <= imag_real_sum;
    m1_imag_real_carry <= imag_real_carry;
  end

  // Rotated A at 17 bits, since -(-2^15) does not fit 16. Rotation by j
  // swaps the components, and by -1 or -j negates one or both.
  assign rotated_real = t1_swap ? t1_rotated_imag : t1_rotated_real;
  assign rotated_imag = t1_swap ? t1_rotated_real : t1_rotated_imag;

  always_ff @(posedge m1_rotate_clock) begin
    m1_rotated_real <= t1_negate_rotated_real ? -17'(signed'(rotated_real)) : 17'(signed'(rotated_real));
    m1_rotated_imag <= t1_negate_rotated_imag ? -17'(signed'(rotated_imag)) : 17'(signed'(rotated_imag));
  end

  always_ff @(posedge m1_operation_clock)
    m1_acc <= t1_acc;

  // M2: complex sums and the frame distance
  logic [32:0]   product_real;
  logic [32:0]   product_imag;
  logic [4:0]    frame;
  logic [5:0]    offset;
  logic [5:0]    frame_minus_exp;
  logic          m2_update_clock;
  logic          m2_operation_clock;
  logic [32:0]   m2_product_real;
  logic [32:0]   m2_product_imag;
  logic [4:0]    m2_exp;
  logic [5:0]    m2_frame_minus_exp;
  logic [5:0]    m2_offset;
  logic [IB-1:0] m2_acc;

  cbfp_product_sum real_sum (
    .first_sum    (m1_real_real_sum),
    .first_carry  (m1_real_real_carry),
    .second_sum   (m1_imag_imag_sum),
    .second_carry (m1_imag_imag_carry),
    .total        (product_real)
  );

  cbfp_product_sum imag_sum (
    .first_sum    (m1_real_imag_sum),
    .first_carry  (m1_real_imag_carry),
    .second_sum   (m1_imag_real_sum),
    .second_carry (m1_imag_real_carry),
    .total        (product_imag)
  );

  // The offset is d + 31 for an update and t + 30 - e_r for a drain.
  assign offset = (m1_drain ? 6'd45 : {1'b0, m1_exp} + 6'd31) - {1'b0, frame};
  assign frame_minus_exp = {1'b0, frame} - {1'b0, m1_exp};

  cbfp_clock_gate m2_update_gate (
    .clock       (clk),
    .enable      (~hold & m1_update),
    .test_enable (scan_en),
    .gated_clock (m2_update_clock)
  );

  cbfp_clock_gate m2_operation_gate (
    .clock       (clk),
    .enable      (~hold & (m1_update | m1_drain)),
    .test_enable (scan_en),
    .gated_clock (m2_operation_clock)
  );

  // A rotate-add takes the rotated A at the scale of a multiply by 2^15, while
  // the held products keep their last multiply-add.
  always_ff @(posedge m2_update_clock) begin
    m2_product_real <= m1_rotate ? {m1_rotated_real[16], m1_rotated_real, 15'd0} : product_real;
    m2_product_imag <= m1_rotate ? {m1_rotated_imag[16], m1_rotated_imag, 15'd0} : product_imag;
    m2_exp <= m1_exp;
    m2_frame_minus_exp <= frame_minus_exp;
  end

  always_ff @(posedge m2_operation_clock) begin
    m2_offset <= offset;
    m2_acc <= m1_acc;
  end

  // R: accumulator read and shift amounts
  logic [79:0]   stored;
  logic [5:0]    stored_amount;
  logic [5:0]    product_amount;
  logic          r_update_clock;
  logic          r_operation_clock;
  logic [79:0]   r_stored;
  logic [5:0]    r_stored_amount;
  logic          r_empty;
  logic [32:0]   r_product_real;
  logic [32:0]   r_product_imag;
  logic [5:0]    r_product_amount;
  logic [4:0]    r_exp;
  logic [IB-1:0] r_acc;

  cbfp_align_control align_control (
    .drain           (m2_drain),
    .empty           (ctl_empty),
    .shift           (ctl_shift),
    .result_exp      (ctl_result_exp),
    .offset          (m2_offset),
    .frame_minus_exp (m2_frame_minus_exp),
    .stored_amount   (stored_amount),
    .product_amount  (product_amount)
  );

  cbfp_clock_gate r_update_gate (
    .clock       (clk),
    .enable      (~hold & m2_update),
    .test_enable (scan_en),
    .gated_clock (r_update_clock)
  );

  cbfp_clock_gate r_operation_gate (
    .clock       (clk),
    .enable      (~hold & (m2_update | m2_drain)),
    .test_enable (scan_en),
    .gated_clock (r_operation_clock)
  );

  always_ff @(posedge r_update_clock) begin
    r_product_real <= m2_product_real;
    r_product_imag <= m2_product_imag;
    r_product_amount <= product_amount;
    r_exp <= m2_exp;
    r_acc <= m2_acc;
  end

  always_ff @(posedge r_operation_clock) begin
    r_stored <= stored;
    r_stored_amount <= stored_amount;
    r_empty <= ctl_empty;
  end

  // S: alignment shifters
  logic [39:0]   stored_aligned_real;
  logic [39:0]   stored_aligned_imag;
  logic [32:0]   product_aligned_real;
  logic [32:0]   product_aligned_imag;
  logic [1:0]    round_up;
  logic [1:0]    overflow;
  logic [1:0]    sign;
  logic          s_update_clock;
  logic          s_operation_clock;
  logic [39:0]   s_stored_real;
  logic [39:0]   s_stored_imag;
  logic [1:0]    s_round_up;
  logic [1:0]    s_overflow;
  logic [1:0]    s_sign;
  logic [32:0]   s_product_real;
  logic [32:0]   s_product_imag;
  logic [4:0]    s_frame;
  logic [IB-1:0] s_acc;

  cbfp_align align_real (
    .stored          (r_stored[39:0]),
    .stored_amount   (r_stored_amount),
    .empty           (r_empty),
    .product         (r_product_real),
    .product_amount  (r_product_amount),
    .stored_aligned  (stored_aligned_real),
    .product_aligned (product_aligned_real),
    .round_up        (round_up[0]),
    .overflow        (overflow[0]),
    .sign            (sign[0])
  );

  cbfp_align align_imag (
    .stored          (r_stored[79:40]),
    .stored_amount   (r_stored_amount),
    .empty           (r_empty),
    .product         (r_product_imag),
    .product_amount  (r_product_amount),
    .stored_aligned  (stored_aligned_imag),
    .product_aligned (product_aligned_imag),
    .round_up        (round_up[1]),
    .overflow        (overflow[1]),
    .sign            (sign[1])
  );

  cbfp_clock_gate s_update_gate (
    .clock       (clk),
    .enable      (~hold & r_update),
    .test_enable (scan_en),
    .gated_clock (s_update_clock)
  );

  cbfp_clock_gate s_operation_gate (
    .clock       (clk),
    .enable      (~hold & (r_update | r_drain)),
    .test_enable (scan_en),
    .gated_clock (s_operation_clock)
  );

  always_ff @(posedge s_update_clock) begin
    s_product_real <= product_aligned_real;
    s_product_imag <= product_aligned_imag;
    s_frame <= r_exp + r_product_amount[4:0];
    s_acc <= r_acc;
  end

  always_ff @(posedge s_operation_clock) begin
    s_stored_real <= stored_aligned_real;
    s_stored_imag <= stored_aligned_imag;
    s_round_up <= round_up;
    s_overflow <= overflow;
    s_sign <= sign;
  end

  // D: sums and write-back
  logic [39:0] sum_real;
  logic [39:0] sum_imag;
  logic        d_update_clock;
  logic [39:0] d_sum_real;
  logic [39:0] d_sum_imag;

  cbfp_saturating_add add_real (
    .stored  (s_stored_real),
    .product (s_product_real),
    .sum     (sum_real)
  );

  cbfp_saturating_add add_imag (
    .stored  (s_stored_imag),
    .product (s_product_imag),
    .sum     (sum_imag)
  );

  cbfp_accumulator_file #(
    .ENTRIES (ACCUMULATORS)
  ) accumulators (
    .clk            (clk),
    .scan_en        (scan_en),
    .write_enable   (~hold & s_update),
    .write_index    (s_acc),
    .write_mantissa ({sum_imag, sum_real}),
    .write_frame    (s_frame),
    .mantissa_index (m2_acc),
    .mantissa       (stored),
    .frame_index    (m1_acc),
    .frame          (frame)
  );

  cbfp_clock_gate d_update_gate (
    .clock       (clk),
    .enable      (~hold & s_update),
    .test_enable (scan_en),
    .gated_clock (d_update_clock)
  );

  // Copy of the sums for stage L
  always_ff @(posedge d_update_clock) begin
    d_sum_real <= sum_real;
    d_sum_imag <= sum_imag;
  end

  // D: drain rounding onto the result slot
  cbfp_drain_round round_real (
    .quotient  (s_stored_real[17:1]),
    .round_up  (s_round_up[0]),
    .overflow  (s_overflow[0]),
    .sign      (s_sign[0]),
    .result    (south_res[15:0]),
    .saturated (lane_sat[0])
  );

  cbfp_drain_round round_imag (
    .quotient  (s_stored_imag[17:1]),
    .round_up  (s_round_up[1]),
    .overflow  (s_overflow[1]),
    .sign      (s_sign[1]),
    .result    (south_res[31:16]),
    .saturated (lane_sat[1])
  );

  // L: redundant sign count
  logic [5:0] count_real;
  logic [5:0] count_imag;
  logic       lane_clock;

  cbfp_sign_count sign_count_real (
    .value (d_sum_real),
    .count (count_real)
  );

  cbfp_sign_count sign_count_imag (
    .value (d_sum_imag),
    .count (count_imag)
  );

  cbfp_clock_gate lane_gate (
    .clock       (clk),
    .enable      (~hold & d_update),
    .test_enable (scan_en),
    .gated_clock (lane_clock)
  );

  always_ff @(posedge lane_clock)
    lane_count <= count_real < count_imag ? count_real : count_imag;

endmodule
