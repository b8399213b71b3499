`timescale 1ns / 1ps

// Operand and result ports of cbfp_array, driven and checked cycle by cycle

module cbfp_port_agent
  import cbfp_bench_pkg::*;
#(
  parameter real DRIVE_DELAY = 0.1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  op_valid,
  output logic                  core_stall,
  output logic [2:0]            op_code,
  output logic [INDEX_BITS-1:0] op_acc,
  output logic [3:0]            op_a_exp,
  output logic [3:0]            op_b_exp,
  output logic [511:0]          op_a_data,
  output logic [511:0]          op_b_data,
  input  logic                  op_ready,
  input  logic                  res_valid,
  input  logic [3:0]            res_exp,
  input  logic [511:0]          res_data
);

  localparam int DRAIN_SLOTS = 64;
  localparam int SCRIPT_SLOTS = 1024;
  localparam int EVENT_SLOTS = 8192;

  // Vector tables
  logic [OPERATION_BITS-1:0] operations [OPERATION_SLOTS];
  logic [RESULT_BITS-1:0] results [RESULT_SLOTS];
  logic may_be_empty [RESULT_SLOTS];
  logic result_empty [RESULT_SLOTS];
  logic [31:0] lengths [2];
  realtime take_time [OPERATION_SLOTS];

  // Play window
  logic playing = 1'b0;
  int last_operation = 0;
  int next_operation = 0;
  int next_result = 0;
  logic results_checked = 1'b0;

  // Policies and their settings
  int valid_policy = VALID_ALWAYS;
  int gap_percent = 0;
  int stall_policy = STALL_NONE;
  int stall_percent = 0;
  int stall_longest = 1;
  logic stall_level = 1'b0;
  int stall_left = 0;
  logic valid_script [SCRIPT_SLOTS];
  logic stall_script [SCRIPT_SLOTS];
  int script_length = 1;
  int script_cycle = 0;
  logic [63:0] random_state = 64'h1;

  // Checks that the test turns on and off
  logic expect_ready_low = 1'b0;
  logic latency_bounds = 1'b1;

  // Drains in flight, in the order taken
  longint drain_take_edge [DRAIN_SLOTS];
  longint drain_held_before [DRAIN_SLOTS];
  longint drain_issue_unheld [DRAIN_SLOTS];
  int drain_result [DRAIN_SLOTS];
  int drains_taken = 0;
  int results_seen = 0;

  // Counts since the last compute reset
  longint edge_count = 0;
  longint taken_total = 0;
  longint issued_expected = 0;
  longint drains_expected = 0;
  longint held_total = 0;
  longint unheld_total = 0;
  longint stalls_expected = 0;
  longint saturated_expected = 0;
  longint first_take_edge = -1;
  longint last_take_edge = -1;
  int longest_latency = 0;
  int failures = 0;
  int reset_low_edges = 0;
  int reset_high_edges = 0;

  // While model_on is set, the agent keeps its own copy of the port register and the five-entry hazard
  // history, from which it predicts op_ready in every cycle and the edge of every result.
  logic model_on = 1'b0;
  logic model_port_valid = 1'b0;
  logic [2:0] model_port_code = '0;
  logic [INDEX_BITS-1:0] model_port_accumulator = '0;
  int model_port_drain = -1;
  logic history_valid [5];
  logic [INDEX_BITS-1:0] history_accumulator [5];
  logic ready_predicted = 1'b0;
  logic prediction_valid = 1'b0;
  longint model_issued = 0;
  longint hazard_cycles = 0;
  longint hazard_held_cycles = 0;

  // Running event totals, and their values after each of the last EVENT_SLOTS clk edges.
  // Issues, drains and hazard cycles are tallied only while model_on is set.
  longint event_total [EVENT_KINDS];
  longint event_log [EVENT_KINDS][EVENT_SLOTS];
  realtime edge_time [EVENT_SLOTS];

  // core_stall as sampled one and two edges ago
  logic stall_history [2];
  logic held_previous = 1'b0;

  initial begin
    op_valid = 1'b0;
    core_stall = 1'b0;
    op_code = CODE_NOP;
    op_acc = '0;
    op_a_exp = '0;
    op_b_exp = '0;
    op_a_data = '0;
    op_b_data = '0;
    stall_history[0] = 1'b0;
    stall_history[1] = 1'b0;
    for (int i = 0; i < 5; i++) begin
      history_valid[i] = 1'b0;
      history_accumulator[i] = '0;
    end
    for (int i = 0; i < RESULT_SLOTS; i++) begin
      may_be_empty[i] = 1'b0;
      result_empty[i] = 1'b0;
    end
    for (int i = 0; i < SCRIPT_SLOTS; i++) begin
      valid_script[i] = 1'b0;
      stall_script[i] = 1'b0;
    end
    for (int k = 0; k < EVENT_KINDS; k++)
      event_total[k] = 0;
  end

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20)
      $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, edge_count, message);
  endfunction

  function automatic int draw(input int range);
    random_state = random_step(random_state);
    return int'(random_state[62:32] % 31'(range));
  endfunction

  function automatic logic [511:0] draw_wide();
    logic [511:0] value;
    for (int i = 0; i < 8; i++) begin
      random_state = random_step(random_state);
      value[64*i +: 64] = random_state;
    end
    return value;
  endfunction

  function automatic logic hazard(input logic [INDEX_BITS-1:0] accumulator);
    for (int i = 0; i < 5; i++)
      if (history_valid[i] && history_accumulator[i] == accumulator)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic operation_t operation_at(input int index);
    return operation_t'(operations[index]);
  endfunction

  // Result check
  function automatic void compare(input int index, input logic [3:0] exponent, input logic [511:0] data);
    result_t expected;
    int shown;
    expected = result_t'(results[index]);
    if (expected.exponent[7:4] != 4'h0)
      fail($sformatf("result %0d of the vectors has exponent %0d, over 15", index, expected.exponent));
    result_empty[index] = 1'b0;
    if (exponent == expected.exponent[3:0] && data == expected.data) begin
      saturated_expected += expected.saturated;
      event_total[EVENT_SATURATED_RESULT] += longint'(expected.saturated);
      return;
    end
    if (may_be_empty[index] && exponent == 4'h0 && data == '0) begin
      result_empty[index] = 1'b1;
      return;
    end
    fail($sformatf("result %0d (drain %0d taken at clk edge %0d): res_exp %0d, expected %0d", index, results_seen,
                   drain_take_edge[results_seen % DRAIN_SLOTS], exponent, expected.exponent));
    if (may_be_empty[index])
      $display("  or an empty drain");
    shown = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (data[32*lane +: 32] != expected.data[32*lane +: 32] && shown < 4) begin
        $display("  lane %2d: res_data %08h, expected %08h", lane, data[32*lane +: 32], expected.data[32*lane +: 32]);
        shown++;
      end
  endfunction

  always @(posedge clk) begin : step
    logic ready_seen;
    logic valid_seen;
    logic stall_seen;
    logic result_valid_seen;
    logic [3:0] result_exponent_seen;
    logic [511:0] result_data_seen;
    logic reset_seen;
    logic held_now;
    logic take;
    logic issue;
    logic next_valid;
    logic next_stall;
    operation_t taken_operation;
    operation_t offered;
    result_t drained;
    int slot;
    int latency;

    ready_seen = op_ready;
    valid_seen = op_valid;
    stall_seen = core_stall;
    result_valid_seen = res_valid;
    result_exponent_seen = res_exp;
    result_data_seen = res_data;
    reset_seen = rst_n;
    edge_count++;

    if (!reset_seen) begin
      reset_low_edges++;
      reset_high_edges = 0;

      // Everything in flight is lost, and the counters restart
      if (reset_low_edges == 1) begin
        playing = 1'b0;
        model_on = 1'b0;
        prediction_valid = 1'b0;
        results_seen = drains_taken;
        taken_total = 0;
        issued_expected = 0;
        drains_expected = 0;
        held_total = 0;
        unheld_total = 0;
        stalls_expected = 0;
        saturated_expected = 0;
        model_issued = 0;
        hazard_cycles = 0;
        hazard_held_cycles = 0;
        stall_left = 0;
      end
      if (reset_low_edges >= 4 && (ready_seen || result_valid_seen))
        fail($sformatf("op_ready %b res_valid %b at the edge %0d of rst_n low", ready_seen, result_valid_seen,
                     reset_low_edges));
      stall_history[0] = 1'b0;
      stall_history[1] = 1'b0;
      held_previous = 1'b0;
      next_valid = 1'b0;
      next_stall = 1'b0;
    end else begin
      reset_low_edges = 0;
      reset_high_edges++;
      held_now = stall_history[1];
      take = valid_seen && ready_seen;

      // Hold rules
      if (held_now && ready_seen)
        fail("op_ready high in the cycle before a held edge");
      if (held_previous && result_valid_seen)
        fail("res_valid high in the cycle after a held edge");
      if (expect_ready_low && ready_seen)
        fail("op_ready high while the array is disabled");
      if (model_on && prediction_valid && ready_seen != ready_predicted)
        fail($sformatf("op_ready %b, expected %b (port register full %b with code %0d on accumulator %0d)",
                       ready_seen, ready_predicted, model_port_valid, model_port_code, model_port_accumulator));

      // Issue from the port register
      if (model_on) begin
        if (!held_now) begin
          issue = model_port_valid && (model_port_code == CODE_NOP || !hazard(model_port_accumulator));
          if (model_port_valid && !issue) begin
            hazard_cycles++;
            event_total[EVENT_HAZARD]++;
          end
          for (int i = 4; i > 0; i--) begin
            history_valid[i] = history_valid[i-1];
            history_accumulator[i] = history_accumulator[i-1];
          end
          history_valid[0] = issue && model_port_code != CODE_NOP;
          history_accumulator[0] = model_port_accumulator;
          if (issue && model_port_code != CODE_NOP) begin
            model_issued++;
            event_total[EVENT_ISSUED]++;
          end
          if (issue && model_port_code == CODE_DRAIN) begin
            slot = model_port_drain % DRAIN_SLOTS;
            drain_issue_unheld[slot] = unheld_total + 1;
            event_total[EVENT_DRAIN]++;
            if (drain_result[slot] >= 0) begin
              drained = result_t'(results[drain_result[slot]]);
              event_total[EVENT_SATURATED_ISSUED] += longint'(drained.saturated);
            end
          end
          if (issue)
            model_port_valid = 1'b0;
        end else if (model_port_valid && model_port_code != CODE_NOP && hazard(model_port_accumulator)) begin
          hazard_held_cycles++;
          event_total[EVENT_HAZARD_HELD]++;
        end
        if (take && model_port_valid)
          fail("an operation was taken while the port register held one that does not issue");
      end

      // Operation taken
      if (take) begin
        taken_operation = operation_at(next_operation);
        take_time[next_operation] = $realtime;
        if (taken_operation.code[2:0] == CODE_DRAIN) begin
          slot = drains_taken % DRAIN_SLOTS;
          drain_take_edge[slot] = edge_count;
          drain_held_before[slot] = held_total;
          drain_issue_unheld[slot] = -1;
          drain_result[slot] = results_checked ? next_result : -1;
          if (results_checked)
            next_result++;
          if (model_on)
            model_port_drain = drains_taken;
          drains_taken++;
          drains_expected++;
        end
        if (taken_operation.code[2:0] != CODE_NOP) begin
          issued_expected++;
          event_total[EVENT_TAKEN]++;
        end
        if (first_take_edge < 0)
          first_take_edge = edge_count;
        last_take_edge = edge_count;
        taken_total++;
        next_operation++;
        if (model_on) begin
          model_port_valid = 1'b1;
          model_port_code = taken_operation.code[2:0];
          model_port_accumulator = taken_operation.accumulator[INDEX_BITS-1:0];
        end
      end

      // Result sampled by the register file.
      // The latency counts clk edges from the drain's take to this edge, less the held edges strictly between.
      if (result_valid_seen) begin
        if (reset_high_edges <= 3) begin
          fail("res_valid high right after rst_n rose");
        end else if (results_seen >= drains_taken) begin
          fail("res_valid high with no drain outstanding");
        end else begin
          slot = results_seen % DRAIN_SLOTS;
          latency = int'(edge_count - drain_take_edge[slot] - (held_total - drain_held_before[slot]));
          if (latency > longest_latency)
            longest_latency = latency;
          if (latency_bounds && (latency < 7 || latency > 12))
            fail($sformatf("drain %0d taken at clk edge %0d gave its result after %0d unheld edges, outside 7 to 12",
                           results_seen, drain_take_edge[slot], latency));
          if (drain_issue_unheld[slot] >= 0 && (held_previous || unheld_total != drain_issue_unheld[slot] + 5))
            fail($sformatf("drain %0d taken at clk edge %0d: result %0d unheld edges after its issue, expected 6",
                           results_seen, drain_take_edge[slot], unheld_total - drain_issue_unheld[slot] + 1));
          if (drain_result[slot] >= 0)
            compare(drain_result[slot], result_exponent_seen, result_data_seen);
          results_seen++;
        end
      end

      held_total += held_now;
      unheld_total += !held_now;
      stalls_expected += held_now;
      event_total[EVENT_HELD] += held_now;
      held_previous = held_now;
      stall_history[1] = stall_history[0];
      stall_history[0] = stall_seen;

      // op_ready for the coming cycle
      ready_predicted = !stall_history[1] &&
                        (!model_port_valid || model_port_code == CODE_NOP || !hazard(model_port_accumulator));
      prediction_valid = model_on;

      // Next offer
      next_valid = 1'b0;
      if (playing && next_operation < last_operation)
        case (valid_policy)
          VALID_GAPS: next_valid = draw(100) >= gap_percent;
          VALID_SCRIPT: next_valid = valid_script[script_cycle];
          default: next_valid = 1'b1;
        endcase
      case (stall_policy)
        STALL_BURSTS: begin
          if (stall_left == 0 && draw(100) < stall_percent)
            stall_left = 1 + draw(stall_longest);
          next_stall = stall_left > 0;
          if (stall_left > 0)
            stall_left--;
        end
        STALL_SCRIPT: next_stall = stall_script[script_cycle];
        STALL_LEVEL: next_stall = stall_level;
        default: next_stall = 1'b0;
      endcase
      script_cycle = (script_cycle + 1) % script_length;
    end

    for (int k = 0; k < EVENT_KINDS; k++)
      event_log[k][edge_count % EVENT_SLOTS] = event_total[k];
    edge_time[edge_count % EVENT_SLOTS] = $realtime;

    #(DRIVE_DELAY);
    op_valid = next_valid;
    core_stall = next_stall;
    if (next_valid) begin
      offered = operation_at(next_operation);
      op_code = offered.code[2:0];
      op_acc = offered.accumulator[INDEX_BITS-1:0];
      op_a_exp = offered.a_exponent;
      op_b_exp = offered.b_exponent;
      op_a_data = offered.a_data;
      op_b_data = offered.b_data;
    end else if (valid_policy == VALID_GAPS) begin
      // The data flops load on op_ready alone, so the fields carry noise while op_valid is low
      op_code = 3'(draw(8));
      op_acc = INDEX_BITS'(draw(ACCUMULATORS));
      op_a_exp = 4'(draw(16));
      op_b_exp = 4'(draw(16));
      op_a_data = draw_wide();
      op_b_data = draw_wide();
    end
  end

  // Tables
  task automatic load_case(input string name, output int operation_count, output int result_count);
    $readmemh({"tests/cases/", name, ".len.hex"}, lengths);
    operation_count = int'(lengths[0]);
    result_count = int'(lengths[1]);
    if (operation_count > SCRATCH_OPERATIONS || result_count > SCRATCH_RESULTS)
      fail($sformatf("case %s has %0d operations and %0d results, more than the tables hold", name, operation_count,
                     result_count));
    $readmemh({"tests/cases/", name, ".ops.hex"}, operations, 0, operation_count - 1);
    $readmemh({"tests/cases/", name, ".res.hex"}, results, 0, result_count - 1);
    for (int i = 0; i < result_count; i++)
      may_be_empty[i] = 1'b0;
    $display("case %s: %0d operations, %0d results", name, operation_count, result_count);
  endtask

  function automatic void put_operation(input int index, input logic [2:0] code, input int accumulator,
                                        input int a_exponent, input int b_exponent,
                                        input logic [31:0] a_element, input logic [31:0] b_element);
    operation_t operation;
    operation.code = {1'b0, code};
    operation.accumulator = 4'(accumulator);
    operation.a_exponent = 4'(a_exponent);
    operation.b_exponent = 4'(b_exponent);
    operation.a_data = repeat_element(a_element);
    operation.b_data = repeat_element(b_element);
    operations[index] = operation;
  endfunction

  function automatic void put_result(input int index, input int saturated, input int exponent,
                                     input logic [31:0] element, input logic or_empty);
    result_t result;
    result.saturated = 8'(saturated);
    result.exponent = 8'(exponent);
    result.data = repeat_element(element);
    results[index] = result;
    may_be_empty[index] = or_empty;
  endfunction

  function automatic void put_random_operations(input int first, input int count, input int drain_percent);
    operation_t operation;
    for (int i = first; i < first + count; i++) begin
      operation.code = {1'b0, draw(100) < drain_percent ? CODE_DRAIN : 3'(draw(8))};
      operation.accumulator = 4'(draw(ACCUMULATORS));
      operation.a_exponent = 4'(draw(16));
      operation.b_exponent = 4'(draw(16));
      operation.a_data = draw_wide();
      operation.b_data = draw_wide();
      operations[i] = operation;
    end
  endfunction

  // Play operations from first up to last, checking drains against results from result_first on
  task automatic play(input int first, input int last, input int result_first, input logic checked);
    next_operation = first;
    last_operation = last;
    next_result = result_first;
    results_checked = checked;
    playing = 1'b1;
  endtask

  task automatic stop();
    playing = 1'b0;
  endtask

  // Every operation taken and every drain's result seen
  task automatic wait_played(input int limit);
    int cycles;
    cycles = 0;
    while (playing && next_operation < last_operation || results_seen < drains_taken) begin
      @(negedge clk);
      cycles++;
      if (cycles == limit) begin
        fail($sformatf("timed out with %0d operations left and %0d results outstanding",
                       last_operation - next_operation, drains_taken - results_seen));
        break;
      end
    end
  endtask

  // The port register must be empty and no operation issued in the last five advances
  task automatic model_start();
    model_port_valid = 1'b0;
    model_port_drain = -1;
    for (int i = 0; i < 5; i++)
      history_valid[i] = 1'b0;
    prediction_valid = 1'b0;
    model_on = 1'b1;
  endtask

  task automatic model_stop();
    model_on = 1'b0;
    prediction_valid = 1'b0;
  endtask

  task automatic start_script(input int length);
    script_length = length;
    script_cycle = 0;
  endtask

  // A counter clear with nothing in flight restarts the counts that check_counters reads
  function automatic void counts_cleared();
    issued_expected = 0;
    drains_expected = 0;
    stalls_expected = 0;
    saturated_expected = 0;
    model_issued = 0;
    hazard_cycles = 0;
    hazard_held_cycles = 0;
  endfunction

  // Events after a clk edge
  function automatic longint events_after(input int kind, input longint from_edge);
    if (from_edge > edge_count || edge_count - from_edge >= EVENT_SLOTS) begin
      fail($sformatf("clk edge %0d is outside the event record", from_edge));
      return 0;
    end
    return event_total[kind] - event_log[kind][from_edge % EVENT_SLOTS];
  endfunction

  // Last clk edge by a given time
  function automatic longint edge_at(input realtime moment);
    longint found;
    found = edge_count;
    while (found > 0 && edge_count - found < EVENT_SLOTS - 1 && edge_time[found % EVENT_SLOTS] > moment)
      found--;
    return found;
  endfunction

endmodule
