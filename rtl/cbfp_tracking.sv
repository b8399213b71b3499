// The top's copy of the tile pipeline from T1 to L. Each stage keeps what
// the block-exponent loop and the result port need of its operation: drain or
// update, index, e_p up to M2, and from R on the new frame F' of an update or
// the result exponent of a drain. Every stage holds at a held edge, as the
// tiles do.

module cbfp_tracking #(
  parameter  int ACCUMULATORS = 16,
  localparam int INDEX_BITS = $clog2(ACCUMULATORS)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic                  issue_valid,
  input  logic [2:0]            issue_code,
  input  logic [INDEX_BITS-1:0] issue_acc,
  input  logic [4:0]            issue_exp,

  input  logic                  entry_empty,
  input  logic [5:0]            entry_exp,
  input  logic [3:0]            entry_result_exp,

  output logic                  m1_valid,
  output logic [INDEX_BITS-1:0] m1_acc,
  output logic                  m2_valid,
  output logic                  m2_drain,
  output logic [INDEX_BITS-1:0] m2_acc,
  output logic                  drain_valid,
  output logic [3:0]            drain_result_exp,
  output logic                  l_valid,
  output logic [INDEX_BITS-1:0] l_acc,
  output logic [4:0]            l_frame,
  output logic                  busy
);

  localparam logic [2:0] CODE_DRAIN = 3'b010;

  logic                  t1_valid;
  logic                  t1_drain;
  logic [INDEX_BITS-1:0] t1_acc;
  logic [4:0]            t1_exp;
  logic                  m1_drain;
  logic [4:0]            m1_exp;
  logic [4:0]            m2_exp;
  logic                  r_valid;
  logic                  r_drain;
  logic [INDEX_BITS-1:0] r_acc;
  logic [4:0]            r_frame;
  logic [3:0]            r_result_exp;
  logic                  s_valid;
  logic                  s_drain;
  logic [INDEX_BITS-1:0] s_acc;
  logic [4:0]            s_frame;
  logic [3:0]            s_result_exp;
  logic                  d_valid;
  logic [INDEX_BITS-1:0] d_acc;
  logic [4:0]            d_frame;
  logic                  s_update;
  logic                  entry_above;
  logic [4:0]            frame;

  assign s_update = s_valid && !s_drain;

  // valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t1_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      r_valid <= 1'b0;
      s_valid <= 1'b0;
      d_valid <= 1'b0;
      l_valid <= 1'b0;
    end else if (advance) begin
      t1_valid <= issue_valid;
      m1_valid <= t1_valid;
      m2_valid <= m1_valid;
      r_valid <= m2_valid;
      s_valid <= r_valid;
      d_valid <= s_update;
      l_valid <= d_valid;
    end
  end

  // stage clocks, each running only when its stage takes an operation
  logic t1_clock;
  logic m1_clock;
  logic m2_clock;
  logic r_clock;
  logic s_clock;
  logic d_clock;
  logic l_clock;

  // issue_valid is never high before a held edge.
  cbfp_clock_gate t1_gate (
    .clock       (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clock (t1_clock)
  );

  cbfp_clock_gate m1_gate (
    .clock       (clk),
    .enable      (advance && t1_valid),
    .test_enable (scan_en),
    .gated_clock (m1_clock)
  );

  cbfp_clock_gate m2_gate (
    .clock       (clk),
    .enable      (advance && m1_valid),
    .test_enable (scan_en),
    .gated_clock (m2_clock)
  );

  cbfp_clock_gate r_gate (
    .clock       (clk),
    .enable      (advance && m2_valid),
    .test_enable (scan_en),
    .gated_clock (r_clock)
  );

  cbfp_clock_gate s_gate (
    .clock       (clk),
    .enable      (advance && r_valid),
    .test_enable (scan_en),
    .gated_clock (s_clock)
  );

  cbfp_clock_gate d_gate (
    .clock       (clk),
    .enable      (advance && s_update),
    .test_enable (scan_en),
    .gated_clock (d_clock)
  );

  cbfp_clock_gate l_gate (
    .clock       (clk),
    .enable      (advance && d_valid),
    .test_enable (scan_en),
    .gated_clock (l_clock)
  );

  // T1 to M2
  always_ff @(posedge t1_clock) begin
    t1_drain <= issue_code == CODE_DRAIN;
    t1_acc <= issue_acc;
    t1_exp <= issue_exp;
  end

  always_ff @(posedge m1_clock) begin
    m1_drain <= t1_drain;
    m1_acc <= t1_acc;
    m1_exp <= t1_exp;
  end

  always_ff @(posedge m2_clock) begin
    m2_drain <= m1_drain;
    m2_acc <= m1_acc;
    m2_exp <= m1_exp;
  end

  // R: new frame from the entry register
  // The entry holds E_k + 7, so E_k > e_p is the compare with e_p + 7.
  assign entry_above = entry_exp > {1'b0, m2_exp} + 6'd7;
  assign frame = !entry_empty && entry_above ? 5'(entry_exp - 6'd7) : m2_exp;

  always_ff @(posedge r_clock) begin
    r_drain <= m2_drain;
    r_acc <= m2_acc;
    r_frame <= frame;
    r_result_exp <= entry_result_exp;
  end

  // S, D and L
  always_ff @(posedge s_clock) begin
    s_drain <= r_drain;
    s_acc <= r_acc;
    s_frame <= r_frame;
    s_result_exp <= r_result_exp;
  end

  always_ff @(posedge d_clock) begin
    d_acc <= s_acc;
    d_frame <= s_frame;
  end

  always_ff @(posedge l_clock) begin
    l_acc <= d_acc;
    l_frame <= d_frame;
  end

  assign drain_valid = s_valid && s_drain;
  assign drain_result_exp = s_result_exp;
  assign busy = t1_valid || m1_valid || m2_valid || r_valid || s_valid || d_valid || l_valid;

endmodule
