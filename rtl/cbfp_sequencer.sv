// The sequencer holds the operand port register P and issues its operation
// into the tiles' T1 stage once no operation on the same accumulator issued
// in the last five advances. Issue, hazard and op_ready are registers worked
// out one cycle ahead from the next state of P and of the index history, so
// the late op_acc and op_valid inputs pass only a compare and a mux. It also
// keeps both stall registers and carries out the clear of all accumulators,
// which takes no new operation while pending and completes once P and T1 to
// X2 are empty, so that an operation in P issues ahead of it.

module cbfp_sequencer #(
  parameter  int ACCUMULATORS = 16,
  localparam int INDEX_BITS = $clog2(ACCUMULATORS)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  op_valid,
  output logic                  op_ready,
  input  logic                  core_stall,
  input  logic [2:0]            op_code,
  input  logic [INDEX_BITS-1:0] op_acc,
  input  logic [3:0]            op_a_exp,
  input  logic [3:0]            op_b_exp,
  input  logic [511:0]          op_a_data,
  input  logic [511:0]          op_b_data,

  input  logic                  enable,
  input  logic                  clear_request,
  input  logic                  pipeline_busy,
  output logic                  clear_pending,
  output logic                  clear_done,

  output logic                  stall_first,
  output logic                  hold,
  output logic                  port_valid,
  output logic                  issue_valid,
  output logic [2:0]            issue_code,
  output logic [INDEX_BITS-1:0] issue_acc,
  output logic [4:0]            issue_exp,
  output logic [511:0]          issue_a_data,
  output logic [511:0]          issue_b_data,

  output logic                  count_issue,
  output logic                  count_drain,
  output logic                  count_hazard
);

  localparam logic [2:0] CODE_DRAIN = 3'b010;
  localparam logic [2:0] CODE_NOOP = 3'b011;
  localparam int HISTORY = 5;

  logic                  advance;
  logic                  take;
  logic                  port_issue;
  logic                  hazard;
  logic [4:0]            product_exp;
  logic [HISTORY-1:0]    history_valid;
  logic [INDEX_BITS-1:0] history_acc [HISTORY];
  logic [HISTORY-1:0]    new_match;
  logic [HISTORY-1:0]    port_match;
  logic                  issue_allowed;
  logic                  take_allowed;
  logic                  new_noop;
  logic                  new_hazard;
  logic                  new_issue;
  logic                  port_noop;
  logic                  kept_valid;
  logic                  kept_hazard;
  logic                  kept_issue;
  logic                  next_valid;
  logic                  next_hazard;
  logic                  next_issue;
  logic                  next_issue_valid;
  logic                  next_clear;

  assign advance = !hold;
  assign take = op_valid && op_ready;

  // stall registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_first <= 1'b0;
      hold <= 1'b0;
    end else begin
      stall_first <= core_stall;
      hold <= stall_first;
    end
  end

  // port register data, loaded on op_ready alone
  assign product_exp = op_code[2] ? {1'b0, op_a_exp} : op_a_exp + op_b_exp;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic         column_clock;
    logic [127:0] a_data;
    logic [127:0] b_data;

    cbfp_clock_gate data_gate (
      .clock       (clk),
      .enable      (op_ready),
      .test_enable (scan_en),
      .gated_clock (column_clock)
    );

    always_ff @(posedge column_clock) begin
      a_data <= op_a_data[128*column +: 128];
      b_data <= op_b_data[128*column +: 128];
    end

    assign issue_a_data[128*column +: 128] = a_data;
    assign issue_b_data[128*column +: 128] = b_data;
  end

  logic control_clock;

  cbfp_clock_gate control_gate (
    .clock       (clk),
    .enable      (op_ready),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    issue_code <= op_code;
    issue_acc <= op_acc;
    issue_exp <= product_exp;
  end

  // index compares
  // The new operation is compared with the history as it will stand after
  // this edge, whose first entry is the operation that P issues now.
  assign new_match[0] = issue_valid && issue_acc == op_acc;

  for (genvar i = 1; i < HISTORY; i++) begin : g_new_match
    assign new_match[i] = history_valid[i-1] && history_acc[i-1] == op_acc;
  end

  for (genvar i = 0; i < HISTORY; i++) begin : g_port_match
    assign port_match[i] = history_valid[i] && history_acc[i] == issue_acc;
  end

  // clear of all accumulators
  assign clear_done = clear_pending && !port_valid && !pipeline_busy;
  assign next_clear = clear_request || clear_pending && !clear_done;

  // Nothing issues into a held edge, which the first stall register
  // announces one cycle ahead, and P takes nothing while a clear is pending.
  assign issue_allowed = !stall_first;
  assign take_allowed = issue_allowed && !next_clear;

  // next state for a new operation
  assign new_noop = op_code == CODE_NOOP;
  assign new_hazard = |new_match && !new_noop;
  assign new_issue = !new_hazard && issue_allowed;

  // next state for the operation kept in P
  // It did not issue, so after an advance a bubble heads the history and
  // the oldest entry drops out.
  assign port_noop = issue_code == CODE_NOOP;
  assign kept_valid = port_valid && !port_issue;
  assign kept_hazard = kept_valid && !port_noop && (advance ? |port_match[HISTORY-2:0] : |port_match);
  assign kept_issue = kept_valid && !kept_hazard && issue_allowed;

  // op_valid arrives late and only picks between the two
  assign next_valid = take || kept_valid;
  assign next_hazard = take ? new_hazard : kept_hazard;
  assign next_issue = take ? new_issue : kept_issue;
  assign next_issue_valid = take ? new_issue && !new_noop : kept_issue && !port_noop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_issue <= 1'b0;
      issue_valid <= 1'b0;
      hazard <= 1'b0;
      op_ready <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      port_valid <= next_valid;
      port_issue <= next_issue;
      issue_valid <= next_issue_valid;
      hazard <= next_hazard;
      op_ready <= enable && take_allowed && !next_hazard;
      clear_pending <= next_clear;
    end
  end

  // index history
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history_valid <= '0;
    end else if (advance) begin
      history_valid <= {history_valid[HISTORY-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      history_acc[0] <= issue_acc;
      for (int i = 1; i < HISTORY; i++) begin
        history_acc[i] <= history_acc[i-1];
      end
    end
  end

  // counter events
  assign count_issue = issue_valid;
  assign count_drain = issue_valid && issue_code == CODE_DRAIN;
  assign count_hazard = hazard && advance;

endmodule
