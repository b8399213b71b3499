diff -ruN a/tb/cbfp_array_tb.sv b/tb/cbfp_array_tb.sv
--- a/tb/cbfp_array_tb.sv
+++ b/tb/cbfp_array_tb.sv
@@ -265,7 +265,7 @@
     logic [31:0] data;
     read_expect(ADDRESS_ISSUED, 32'(port.issued_expected), "ISSUED");
     read_expect(ADDRESS_DRAINS, 32'(port.drains_expected), "DRAINS");
-    read_expect(ADDRESS_STALLS, 32'(port.held_total), "STALLS");
+    read_expect(ADDRESS_STALLS, 32'(port.stalls_expected), "STALLS");
     read_expect(ADDRESS_SATURATED, 32'(saturated), "SATURATED");
     read_value(ADDRESS_HAZARDS, "HAZARDS", data);
     if (data < port.hazard_cycles || data > port.hazard_cycles + port.hazard_held_cycles)
@@ -526,12 +526,10 @@
       read_value(counters[i], "counter", values[i]);
     write_expect(ADDRESS_ID, 32'hFFFF_FFFF, "ID");
     write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, "STATUS");
-    for (int i = 0; i < 5; i++)
-      write_expect(counters[i], 32'hFFFF_FFFF, $sformatf("counter 0x%03h", counters[i]));
     read_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
     read_expect(ADDRESS_STATUS, 32'h0, "STATUS after a write");
     for (int i = 0; i < 5; i++)
-      read_expect(counters[i], values[i], $sformatf("counter 0x%03h after a write", counters[i]));
+      read_expect(counters[i], values[i], $sformatf("counter 0x%03h after writes to ID and STATUS", counters[i]));
 
     // Back-to-back accesses
     port.model_stop();
@@ -555,8 +553,11 @@
     if (bus.data_of(index[1]) !== 32'h1 || bus.data_of(index[3]) !== 32'h0 || bus.data_of(index[7]) !== 32'h1)
       fail($sformatf("back-to-back CONTROL reads %0d %0d %0d, expected 1 0 1", bus.data_of(index[1]),
                      bus.data_of(index[3]), bus.data_of(index[7])));
-    if (bus.data_of(index[10]) !== values[1])
-      fail($sformatf("back-to-back DRAINS reads %0d, expected %0d", bus.data_of(index[10]), values[1]));
+    if (values[1] == 0)
+      fail("DRAINS is 0 before the back-to-back counter write, so its clear is not seen");
+    if (bus.data_of(index[10]) !== 32'h0)
+      fail($sformatf("back-to-back DRAINS reads %0d right after a counter write, expected 0", bus.data_of(index[10])));
+    port.counts_cleared();
     wait_clk(4);
     port.model_start();
 
@@ -586,7 +587,7 @@
     if (bus.data_of(index[10]) !== 32'(port.issued_expected))
       fail($sformatf("ISSUED reads %0d between wait states, expected %0d", bus.data_of(index[10]),
                      port.issued_expected));
-    check_counters(16);
+    check_counters(0);
   endtask
 
   // rst_n alone in mid-traffic, with accesses during and right after it
@@ -1154,6 +1155,589 @@
     port.wait_played(200);
   endtask
 
+  // Counter clear
+
+  localparam int CLEAR_SLACK_EDGES = 2;
+
+  logic [31:0] counter_value [COUNTERS];
+  longint cleared_first = 0;
+  longint cleared_last = 0;
+
+  function automatic logic [11:0] counter_address(input int counter);
+    return ADDRESS_ISSUED + 12'(4 * counter);
+  endfunction
+
+  function automatic string counter_name(input int counter);
+    case (counter)
+      COUNTER_ISSUED: return "ISSUED";
+      COUNTER_DRAINS: return "DRAINS";
+      COUNTER_HAZARDS: return "HAZARDS";
+      COUNTER_STALLS: return "STALLS";
+      default: return "SATURATED";
+    endcase
+  endfunction
+
+  // The events that a clear at clear_edge leaves counted, at least and at most.
+  // A counter may take an event up to CLEAR_SLACK_EDGES edges after the edge at which the agent sees it, and a
+  // saturated component is counted between its drain's issue and the edge after its result.
+  function automatic longint least_counted(input int counter, input longint clear_edge);
+    if (counter == COUNTER_SATURATED)
+      return port.events_after(EVENT_SATURATED_ISSUED, clear_edge - 1);
+    return port.events_after(counter, clear_edge);
+  endfunction
+
+  function automatic longint most_counted(input int counter, input longint clear_edge);
+    longint from;
+    from = clear_edge - CLEAR_SLACK_EDGES;
+    if (counter == COUNTER_HAZARDS)
+      return port.events_after(EVENT_HAZARD, from) + port.events_after(EVENT_HAZARD_HELD, from);
+    if (counter == COUNTER_SATURATED)
+      return port.events_after(EVENT_SATURATED_RESULT, from - 1);
+    return port.events_after(counter, from);
+  endfunction
+
+  task automatic read_counters();
+    for (int i = 0; i < COUNTERS; i++)
+      read_value(counter_address(i), counter_name(i), counter_value[i]);
+  endtask
+
+  function automatic logic fits_clear_at(input int counter, input longint clear_edge);
+    return counter_value[counter] >= least_counted(counter, clear_edge) &&
+           counter_value[counter] <= most_counted(counter, clear_edge);
+  endfunction
+
+  function automatic logic clear_agrees(input longint first_edge, input longint last_edge);
+    logic agreed;
+    for (longint e = first_edge; e <= last_edge; e++) begin
+      agreed = 1'b1;
+      for (int i = 0; i < COUNTERS; i++)
+        agreed &= fits_clear_at(i, e);
+      if (agreed)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // The counters as read must come from one clear at a clk edge from first_edge to last_edge.
+  // Each alone gets a range, which is exact when its events stopped before the clear's write began,
+  // and then all five must fit one edge of that window.
+  function automatic void report_clear(input longint first_edge, input longint last_edge, input string label);
+    longint low;
+    longint high;
+    longint fit_first;
+    longint fit_last;
+
+    for (int i = 0; i < COUNTERS; i++) begin
+      low = least_counted(i, last_edge);
+      high = most_counted(i, first_edge);
+      if (counter_value[i] < low || counter_value[i] > high)
+        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", label, counter_name(i), counter_value[i], low, high));
+    end
+
+    if (clear_agrees(first_edge, last_edge))
+      return;
+    fail($sformatf("%s: no single clk edge from %0d to %0d gives all five counters", label, first_edge, last_edge));
+    for (int i = 0; i < COUNTERS; i++) begin
+      fit_first = -1;
+      fit_last = -1;
+      for (longint e = first_edge; e <= last_edge; e++)
+        if (fits_clear_at(i, e)) begin
+          if (fit_first < 0)
+            fit_first = e;
+          fit_last = e;
+        end
+      if (fit_first < 0)
+        $display("  %-9s %0d fits no edge of the window", counter_name(i), counter_value[i]);
+      else
+        $display("  %-9s %0d fits a clear at clk edges %0d to %0d", counter_name(i), counter_value[i], fit_first,
+                 fit_last);
+    end
+  endfunction
+
+  task automatic check_cleared(input longint first_edge, input longint last_edge, input string label);
+    read_counters();
+    report_clear(first_edge, last_edge, label);
+    cleared_first = first_edge;
+    cleared_last = last_edge;
+    $display("%s: ISSUED %0d DRAINS %0d HAZARDS %0d STALLS %0d SATURATED %0d", label, counter_value[0],
+             counter_value[1], counter_value[2], counter_value[3], counter_value[4]);
+  endtask
+
+  // Clear by a counter write
+  task automatic clear_counters(input int counter, input logic [31:0] data, output longint first_edge,
+                                output longint last_edge, output int index);
+    bus.push(1'b1, counter_address(counter), TRANS_NONSEQ, 1'b1, SIZE_WORD, data, 0, 0.0, index);
+    bus.wait_done(index);
+    if (bus.error_of(index) || bus.dropped_of(index))
+      fail($sformatf("write of %s got %s", counter_name(counter), bus.error_of(index) ? "ERROR" : "no response"));
+    first_edge = port.edge_at(bus.start_time_of(index));
+    last_edge = port.edge_at(bus.end_time_of(index));
+  endtask
+
+  // Events of every kind
+  task automatic count_every_event();
+    port.put_operation(SCRATCH_OPERATIONS, CODE_MULTIPLY_ADD, 6, 10, 10, 32'h0000_4000, 32'h0000_4000);
+    port.put_operation(SCRATCH_OPERATIONS + 1, CODE_DRAIN, 6, 0, 0, 32'h0, 32'h0);
+    port.put_result(SCRATCH_RESULTS, 16, 15, 32'h0000_7FFF, 1'b0);
+    port.valid_policy = VALID_ALWAYS;
+    port.play(SCRATCH_OPERATIONS, SCRATCH_OPERATIONS + 2, SCRATCH_RESULTS, 1'b1);
+    port.wait_played(100);
+    port.stall_policy = STALL_LEVEL;
+    port.stall_level = 1'b1;
+    wait_clk(3);
+    port.stall_policy = STALL_NONE;
+    wait_clk(8);
+  endtask
+
+  function automatic void put_drain_result(input int index, input logic holds_product, input int exponent);
+    if (!holds_product)
+      port.put_result(index, 0, 0, 32'h0, 1'b1);
+    else if (exponent == 0)
+      port.put_result(index, 0, 0, 32'h0000_2000, 1'b0);
+    else
+      port.put_result(index, 16, 15, 32'h0000_7FFF, 1'b0);
+  endfunction
+
+  // Updates and drains in turn on accumulators 8 to 15. Each drain comes nine issues after the update of its
+  // accumulator and seven before the next one, so that an operation issues in every cycle.
+  task automatic put_stream(input int pairs, input int exponent, output int count);
+    logic pending [8];
+    int accumulator;
+    int results;
+
+    for (int k = 0; k < 8; k++)
+      pending[k] = 1'b0;
+    count = 0;
+    results = 0;
+    for (int i = 0; i < pairs; i++) begin
+      accumulator = i % 8;
+      port.put_operation(SCRATCH_OPERATIONS + count, CODE_MULTIPLY_ADD, 8 + accumulator, exponent, exponent,
+                         32'h0000_4000, 32'h0000_4000);
+      pending[accumulator] = 1'b1;
+      count++;
+
+      accumulator = (i + 4) % 8;
+      port.put_operation(SCRATCH_OPERATIONS + count, CODE_DRAIN, 8 + accumulator, 0, 0, 32'h0, 32'h0);
+      put_drain_result(SCRATCH_RESULTS + results, pending[accumulator], exponent);
+      pending[accumulator] = 1'b0;
+      count++;
+      results++;
+    end
+
+    // Drains of what is left
+    for (int k = 0; k < 8; k++)
+      if (pending[k]) begin
+        port.put_operation(SCRATCH_OPERATIONS + count, CODE_DRAIN, 8 + k, 0, 0, 32'h0, 32'h0);
+        put_drain_result(SCRATCH_RESULTS + results, 1'b1, exponent);
+        count++;
+        results++;
+      end
+  endtask
+
+  // A hazard on every operation
+  task automatic put_hazard_stream(input int pairs, output int count);
+    for (int i = 0; i < pairs; i++) begin
+      port.put_operation(SCRATCH_OPERATIONS + 2 * i, CODE_MULTIPLY_ADD, 3, 0, 0, 32'h0000_4000, 32'h0000_4000);
+      port.put_operation(SCRATCH_OPERATIONS + 2 * i + 1, CODE_DRAIN, 3, 0, 0, 32'h0, 32'h0);
+      put_drain_result(SCRATCH_RESULTS + i, 1'b1, 0);
+    end
+    count = 2 * pairs;
+  endtask
+
+  // Wait states against CONTROL writes
+  task automatic compare_wait_states(output int span_hclk);
+    int index;
+    int control_least;
+    int control_most;
+    int waits;
+    longint first_edge;
+    longint last_edge;
+
+    control_least = 1000;
+    control_most = 0;
+    span_hclk = 0;
+    for (int i = 0; i < 10; i++) begin
+      bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b1, SIZE_WORD, CONTROL_ENABLE, 0, 0.0, index);
+      bus.wait_done(index);
+      waits = bus.waits_of(index);
+      if (waits < control_least)
+        control_least = waits;
+      if (waits > control_most)
+        control_most = waits;
+      hclk_shift_ps = (173 + 211 * i) % 1000;
+      wait_hclk(1);
+    end
+    for (int i = 0; i < 10; i++) begin
+      clear_counters(i % COUNTERS, 32'(i), first_edge, last_edge, index);
+      waits = bus.waits_of(index);
+      if (waits < control_least - 1 || waits > control_most + 1)
+        fail($sformatf("a write of %s took %0d wait states, CONTROL writes %0d to %0d", counter_name(i % COUNTERS),
+                       waits, control_least, control_most));
+      if (int'(bus.end_edge_of(index) - bus.start_edge_of(index)) > span_hclk)
+        span_hclk = int'(bus.end_edge_of(index) - bus.start_edge_of(index));
+      hclk_shift_ps = (173 + 211 * i) % 1000;
+      wait_hclk(1);
+    end
+    $display("CONTROL writes take %0d to %0d wait states, counter writes end within %0d hclk cycles", control_least,
+             control_most, span_hclk);
+    wait_clk(4);
+    check_cleared(first_edge, last_edge, "after counter writes with nothing to count");
+  endtask
+
+  // Clear while nothing counts
+  task automatic clear_while_idle(input int counter, input logic [31:0] data);
+    longint first_edge;
+    longint last_edge;
+    int index;
+    string label;
+
+    label = $sformatf("clear by a write of 0x%08h to %s with no event in flight", data, counter_name(counter));
+    count_every_event();
+
+    // Writes that must not clear
+    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, "STATUS");
+    write_expect(ADDRESS_CONTROL, CONTROL_ENABLE, "CONTROL");
+    expect_error(1'b1, counter_address(counter), SIZE_HALFWORD,
+                 $sformatf("halfword write of %s", counter_name(counter)));
+    expect_error(1'b1, counter_address(counter) + 12'h2, SIZE_WORD,
+                 $sformatf("misaligned write into %s", counter_name(counter)));
+    bus.push(1'b1, counter_address(counter), TRANS_IDLE, 1'b1, SIZE_WORD, data, 0, 0.0, index);
+    bus.wait_done(index);
+    if (bus.error_of(index) || bus.waits_of(index) != 0)
+      fail($sformatf("IDLE transfer to %s: error %b, %0d wait states", counter_name(counter), bus.error_of(index),
+                     bus.waits_of(index)));
+
+    read_counters();
+    report_clear(cleared_first, cleared_last, {"before the ", label});
+    for (int i = 0; i < COUNTERS; i++)
+      if (counter_value[i] == 0)
+        fail($sformatf("%s reads 0 before the %s, so the clear is not seen", counter_name(i), label));
+
+    clear_counters(counter, data, first_edge, last_edge, index);
+    wait_clk(4);
+    check_cleared(first_edge, last_edge, label);
+  endtask
+
+  // Clear while one counter counts
+  task automatic clear_while_counting(input int counting, input int counter, input logic [31:0] data);
+    longint first_edge;
+    longint last_edge;
+    longint seen;
+    int index;
+    int count;
+    int kind;
+    string label;
+
+    label = $sformatf("clear by a write to %s while %s counts", counter_name(counter), counter_name(counting));
+    kind = counting == COUNTER_SATURATED ? EVENT_SATURATED_RESULT : counting;
+    if (counting == COUNTER_STALLS) begin
+      port.stall_policy = STALL_LEVEL;
+      port.stall_level = 1'b1;
+      wait_clk(10);
+      clear_counters(counter, data, first_edge, last_edge, index);
+      wait_clk(10);
+      port.stall_policy = STALL_NONE;
+    end else begin
+      if (counting == COUNTER_HAZARDS)
+        put_hazard_stream(12, count);
+      else
+        put_stream(28, counting == COUNTER_SATURATED ? 10 : 0, count);
+      port.valid_policy = VALID_ALWAYS;
+      port.play(SCRATCH_OPERATIONS, SCRATCH_OPERATIONS + count, SCRATCH_RESULTS, 1'b1);
+      wait_clk(10);
+      clear_counters(counter, data, first_edge, last_edge, index);
+      port.wait_played(400);
+    end
+    wait_clk(8);
+
+    // Events in at least a third of the window's edges, so that some fall on the clearing edge or next to it
+    seen = port.events_after(kind, first_edge) - port.events_after(kind, last_edge);
+    if (kind == EVENT_SATURATED_RESULT)
+      seen = seen / 16 * 2;
+    if (3 * seen < last_edge - first_edge)
+      fail($sformatf("%s: only %0d events in the %0d edges of the write", label, seen, last_edge - first_edge));
+    check_cleared(first_edge, last_edge, label);
+  endtask
+
+  // Clear during a test case
+  task automatic clear_in_case(input string name, input logic gaps, input int counter);
+    int operation_count;
+    int result_count;
+    longint taken_before;
+    longint first_edge;
+    longint last_edge;
+    longint low;
+    longint high;
+    int index;
+    string label;
+
+    port.load_case(name, operation_count, result_count);
+    clear_accumulators();
+    taken_before = port.taken_total;
+    port.valid_policy = gaps ? VALID_GAPS : VALID_ALWAYS;
+    port.gap_percent = 20;
+    port.stall_policy = gaps ? STALL_BURSTS : STALL_NONE;
+    port.stall_percent = 5;
+    port.stall_longest = 6;
+    port.play(0, operation_count, 0, 1'b1);
+    wait_clk(operation_count / 3);
+    clear_counters(counter, draw(1 << 30), first_edge, last_edge, index);
+    port.wait_played(12 * operation_count);
+    port.stall_policy = STALL_NONE;
+    wait_clk(8);
+    if (port.taken_total - taken_before != operation_count)
+      fail($sformatf("took %0d operations, the case has %0d", port.taken_total - taken_before, operation_count));
+
+    label = $sformatf("clear by a write to %s during case %s", counter_name(counter), name);
+    check_cleared(first_edge, last_edge, label);
+
+    // ISSUED against the port's takes, of which one may still wait in P at the clear
+    low = port.events_after(EVENT_TAKEN, last_edge - 1);
+    high = port.events_after(EVENT_TAKEN, first_edge - CLEAR_SLACK_EDGES - 2) + 1;
+    if (counter_value[COUNTER_ISSUED] < low || counter_value[COUNTER_ISSUED] > high)
+      fail($sformatf("%s: ISSUED reads %0d, but the port took %0d to %0d operations after the clear", label,
+                     counter_value[COUNTER_ISSUED], low, high));
+  endtask
+
+  // First cycle after hresetn
+  task automatic clear_after_fabric_reset();
+    int index;
+    longint first_edge;
+    longint last_edge;
+
+    count_every_event();
+    port.stall_policy = STALL_LEVEL;
+    port.stall_level = 1'b1;
+    fork
+      fabric_reset_pulse();
+      begin
+        wait (hresetn == 1'b0);
+        bus.push(1'b1, ADDRESS_HAZARDS, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h0, 0, 0.0, index);
+      end
+    join
+    bus.wait_done(index);
+    if (bus.error_of(index) || bus.dropped_of(index))
+      fail($sformatf("a counter write in the first cycle after hresetn got %s",
+                     bus.error_of(index) ? "ERROR" : "no response"));
+    if (hclk_edges_after(fabric_reset_rise, bus.start_time_of(index)) != 1)
+      fail("the counter write after hresetn did not start in the first cycle");
+    first_edge = port.edge_at(bus.start_time_of(index));
+    last_edge = port.edge_at(bus.end_time_of(index));
+    wait_clk(6);
+    port.stall_policy = STALL_NONE;
+    wait_clk(8);
+    check_cleared(first_edge, last_edge, "clear in the first cycle after hresetn");
+  endtask
+
+  // A counter write with a reset in one of its cycles. For hresetn alone, STALLS counts throughout and the
+  // other counters hold what they counted before, so that a clear, if one landed, shows in all five.
+  task automatic clear_cut_by_reset(input int which, input int offset, input int counter);
+    logic [31:0] previous [COUNTERS];
+    longint previous_edge;
+    longint first_edge;
+    longint rise_edge;
+    logic kept;
+    int index;
+    string label;
+    string reset_name;
+    string outcome;
+
+    if (which == RESET_COMPUTE)
+      reset_name = "rst_n";
+    else if (which == RESET_FABRIC)
+      reset_name = "hresetn";
+    else
+      reset_name = "both resets";
+    label = $sformatf("write to %s, %s at offset %0d", counter_name(counter), reset_name, offset);
+
+    if (which == RESET_FABRIC) begin
+      count_every_event();
+      read_counters();
+      report_clear(cleared_first, cleared_last, "before a clear cut by hresetn");
+      previous = counter_value;
+      previous_edge = port.edge_count;
+      port.stall_policy = STALL_LEVEL;
+      port.stall_level = 1'b1;
+      wait_clk(4);
+    end
+
+    bus.push(1'b1, counter_address(counter), TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'(draw(1 << 30)), 0, 0.0, index);
+    bus.wait_started(index);
+    first_edge = port.edge_at(bus.start_time_of(index));
+    reset_at_offset(which, offset, index);
+    rise_edge = port.edge_count;
+    bus.wait_done(index);
+    if (bus.dropped_of(index))
+      outcome = "dropped";
+    else if (bus.error_of(index))
+      outcome = "ERROR";
+    else
+      outcome = "OKAY";
+
+    if (which == RESET_COMPUTE) begin
+      if (bus.dropped_of(index))
+        fail({label, ": rst_n alone dropped the access"});
+      if (!bus.error_of(index) && bus.end_time_of(index) > compute_reset_fall + 20.0)
+        fail({label, ": the access ended OKAY well after rst_n fell"});
+    end else begin
+      if (!bus.dropped_of(index) && bus.error_of(index))
+        fail({label, ": an access cut by hresetn ended in ERROR"});
+    end
+
+    // After rst_n, STALLS counts from a few edges after the rise, past the synchronizer, to show that no
+    // clear lands late
+    if (which != RESET_FABRIC) begin
+      port.expect_ready_low = 1'b1;
+      wait_clk(4);
+      port.stall_policy = STALL_LEVEL;
+      port.stall_level = 1'b1;
+    end
+    wait_clk(16);
+    port.stall_policy = STALL_NONE;
+    wait_clk(8);
+
+    if (which != RESET_FABRIC) begin
+      check_cleared(rise_edge, rise_edge, label);
+    end else if (!bus.dropped_of(index)) begin
+      check_cleared(first_edge, port.edge_at(bus.end_time_of(index)), label);
+      outcome = "OKAY, cleared";
+    end else begin
+      read_counters();
+      kept = 1'b1;
+      for (int i = 0; i < COUNTERS; i++)
+        if (i != COUNTER_STALLS && counter_value[i] != previous[i])
+          kept = 1'b0;
+      if (counter_value[COUNTER_STALLS] != previous[COUNTER_STALLS] + port.events_after(EVENT_HELD, previous_edge))
+        kept = 1'b0;
+      if (kept) begin
+        outcome = "dropped, not cleared";
+      end else begin
+        outcome = "dropped, cleared";
+        report_clear(first_edge, rise_edge, {label, ", neither kept nor cleared at one edge"});
+        cleared_first = first_edge;
+        cleared_last = rise_edge;
+      end
+    end
+    $display("%s: %s", label, outcome);
+  endtask
+
+  // Clears during rst_n
+  task automatic clears_during_compute_reset();
+    int index [COUNTERS + 1];
+    longint rise_edge;
+
+    fork
+      begin
+        compute_reset_pulse();
+        rise_edge = port.edge_count;
+      end
+      begin
+        wait (rst_n == 1'b0);
+        for (int i = 0; i < COUNTERS; i++)
+          bus.push(1'b1, counter_address(i), TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'hFFFF_FFFF, 0,
+                   compute_reset_fall + 6.0, index[i]);
+        bus.push(1'b1, ADDRESS_ID, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[COUNTERS]);
+        bus.wait_all();
+      end
+    join
+    for (int i = 0; i <= COUNTERS; i++)
+      if (bus.end_time_of(index[i]) > compute_reset_rise)
+        fail($sformatf("access %0d during rst_n ended after the reset; the bench timing is off", i));
+    for (int i = 0; i < COUNTERS; i++)
+      if (!bus.error_of(index[i]) || bus.dropped_of(index[i]))
+        fail($sformatf("write of %s during rst_n did not end in ERROR", counter_name(i)));
+    if (bus.error_of(index[COUNTERS]) || bus.data_of(index[COUNTERS]) !== ID_VALUE)
+      fail("ID read during rst_n failed");
+
+    port.expect_ready_low = 1'b1;
+    wait_clk(4);
+    port.stall_policy = STALL_LEVEL;
+    port.stall_level = 1'b1;
+    wait_clk(30);
+    port.stall_policy = STALL_NONE;
+    wait_clk(8);
+    check_cleared(rise_edge, rise_edge, "after counter writes during rst_n");
+  endtask
+
+  // A counter write in the first cycle after rst_n may get ERROR or OKAY. The counters hold nothing to
+  // clear then, so the case shows that the write is answered and leaves them consistent.
+  task automatic clear_after_compute_reset();
+    int index;
+    longint rise_edge;
+
+    fork
+      begin
+        compute_reset_pulse();
+        rise_edge = port.edge_count;
+      end
+      begin
+        wait (rst_n == 1'b0);
+        bus.push(1'b1, ADDRESS_STALLS, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h0, 0, compute_reset_rise, index);
+      end
+    join
+    port.expect_ready_low = 1'b1;
+    wait_clk(4);
+    port.stall_policy = STALL_LEVEL;
+    port.stall_level = 1'b1;
+    bus.wait_done(index);
+    if (bus.dropped_of(index))
+      fail("a counter write in the first cycle after rst_n got no response");
+    if (hclk_edges_after(compute_reset_rise, bus.start_time_of(index)) != 1)
+      fail("the counter write after rst_n did not start in the first cycle");
+    $display("counter write in the first cycle after rst_n: %s", bus.error_of(index) ? "ERROR" : "OKAY");
+    wait_clk(16);
+    port.stall_policy = STALL_NONE;
+    wait_clk(8);
+    check_cleared(rise_edge, bus.error_of(index) ? rise_edge : port.edge_at(bus.end_time_of(index)),
+                  "clear in the first cycle after rst_n");
+  endtask
+
+  task automatic test_counter_clear();
+    logic [31:0] data;
+    int span_hclk;
+    int span_clk;
+
+    // ID with the revision of the change
+    read_value(ADDRESS_ID, "ID", data);
+    if (data[15:8] !== REVISION)
+      fail($sformatf("ID revision reads 0x%02h, expected 0x%02h", data[15:8], REVISION));
+    if (data !== ID_VALUE)
+      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
+
+    enable_array();
+    cleared_first = port.edge_count;
+    cleared_last = cleared_first;
+    compare_wait_states(span_hclk);
+    span_clk = (span_hclk * HCLK_PERIOD_PS + clk_period_ps - 1) / clk_period_ps + 1;
+
+    // Each counter idle and counting
+    for (int i = 0; i < COUNTERS; i++) begin
+      clear_while_idle(i, i[0] ? 32'hFFFF_FFFF : 32'(draw(1 << 30)));
+      clear_while_counting(i, (i + 2) % COUNTERS, 32'h0);
+    end
+
+    // Sustained traffic
+    clear_in_case("workload", 1'b0, COUNTER_SATURATED);
+    clear_in_case("random2", 1'b1, COUNTER_HAZARDS);
+
+    // Resets
+    clear_after_fabric_reset();
+    for (int offset = 0; offset <= span_hclk; offset++) begin
+      clear_cut_by_reset(RESET_FABRIC, offset, offset % COUNTERS);
+      hclk_shift_ps = 229;
+    end
+    for (int offset = 0; offset <= span_hclk; offset++) begin
+      clear_cut_by_reset(RESET_BOTH, offset, offset % COUNTERS);
+      hclk_shift_ps = 311;
+    end
+    for (int offset = 1; offset <= span_clk; offset++) begin
+      clear_cut_by_reset(RESET_COMPUTE, offset, offset % COUNTERS);
+      hclk_shift_ps = 137;
+    end
+    clears_during_compute_reset();
+    clear_after_compute_reset();
+  endtask
+
   task automatic idle_check();
     port.stop();
     port.stall_policy = STALL_NONE;
@@ -1185,6 +1769,7 @@
     port.random_state = random_seed(seed, 2);
     case (test_name)
       "reset_cross": watchdog_ns = 150000.0;
+      "counter_clear": watchdog_ns = 150000.0;
       default: watchdog_ns = 50000.0;
     endcase
     $display("test %s, seed %0d, clk %0d ps, hclk phase %0d ps", test_name, seed, clk_period_ps, hclk_phase_ps);
@@ -1201,6 +1786,7 @@
       "reset_cross": test_reset_cross();
       "stall_ready": test_stall_ready();
       "clear": test_clear();
+      "counter_clear": test_counter_clear();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     idle_check();
diff -ruN a/tb/cbfp_bench_pkg.sv b/tb/cbfp_bench_pkg.sv
--- a/tb/cbfp_bench_pkg.sv
+++ b/tb/cbfp_bench_pkg.sv
@@ -20,11 +20,20 @@
   localparam logic [11:0] ADDRESS_HAZARDS = 12'h018;
   localparam logic [11:0] ADDRESS_STALLS = 12'h01C;
   localparam logic [11:0] ADDRESS_SATURATED = 12'h020;
-  localparam logic [31:0] ID_VALUE = {16'hCBF0, 8'h01, 8'(ACCUMULATORS)};
+  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [31:0] ID_VALUE = {16'hCBF0, REVISION, 8'(ACCUMULATORS)};
 
   localparam logic [31:0] CONTROL_ENABLE = 32'h1;
   localparam logic [31:0] CONTROL_CLEAR = 32'h2;
 
+  // Counters, in register order from ISSUED
+  localparam int COUNTERS = 5;
+  localparam int COUNTER_ISSUED = 0;
+  localparam int COUNTER_DRAINS = 1;
+  localparam int COUNTER_HAZARDS = 2;
+  localparam int COUNTER_STALLS = 3;
+  localparam int COUNTER_SATURATED = 4;
+
   // AHB-Lite transfer types and sizes
   localparam logic [1:0] TRANS_IDLE = 2'b00;
   localparam logic [1:0] TRANS_BUSY = 2'b01;
@@ -43,6 +52,17 @@
   localparam int STALL_SCRIPT = 2;
   localparam int STALL_LEVEL = 3;
 
+  // Events that the port agent tallies. The first four share the index of the counter that counts them.
+  localparam int EVENT_ISSUED = COUNTER_ISSUED;
+  localparam int EVENT_DRAIN = COUNTER_DRAINS;
+  localparam int EVENT_HAZARD = COUNTER_HAZARDS;
+  localparam int EVENT_HELD = COUNTER_STALLS;
+  localparam int EVENT_SATURATED_ISSUED = 4;
+  localparam int EVENT_SATURATED_RESULT = 5;
+  localparam int EVENT_HAZARD_HELD = 6;
+  localparam int EVENT_TAKEN = 7;
+  localparam int EVENT_KINDS = 8;
+
   // Tables of the port agent, with cases from 0 and hand-built sequences above them
   localparam int OPERATION_SLOTS = 4096;
   localparam int RESULT_SLOTS = 512;
diff -ruN a/tb/cbfp_port_agent.sv b/tb/cbfp_port_agent.sv
--- a/tb/cbfp_port_agent.sv
+++ b/tb/cbfp_port_agent.sv
@@ -25,6 +25,7 @@
 
   localparam int DRAIN_SLOTS = 64;
   localparam int SCRIPT_SLOTS = 1024;
+  localparam int EVENT_SLOTS = 8192;
 
   // Vector tables
   logic [OPERATION_BITS-1:0] operations [OPERATION_SLOTS];
@@ -74,6 +75,7 @@
   longint drains_expected = 0;
   longint held_total = 0;
   longint unheld_total = 0;
+  longint stalls_expected = 0;
   longint saturated_expected = 0;
   longint first_take_edge = -1;
   longint last_take_edge = -1;
@@ -97,6 +99,12 @@
   longint hazard_cycles = 0;
   longint hazard_held_cycles = 0;
 
+  // Running event totals, and their values after each of the last EVENT_SLOTS clk edges.
+  // Issues, drains and hazard cycles are tallied only while model_on is set.
+  longint event_total [EVENT_KINDS];
+  longint event_log [EVENT_KINDS][EVENT_SLOTS];
+  realtime edge_time [EVENT_SLOTS];
+
   // core_stall as sampled one and two edges ago
   logic stall_history [2];
   logic held_previous = 1'b0;
@@ -124,6 +132,8 @@
       valid_script[i] = 1'b0;
       stall_script[i] = 1'b0;
     end
+    for (int k = 0; k < EVENT_KINDS; k++)
+      event_total[k] = 0;
   end
 
   function automatic void fail(input string message);
@@ -167,6 +177,7 @@
     result_empty[index] = 1'b0;
     if (exponent == expected.exponent[3:0] && data == expected.data) begin
       saturated_expected += expected.saturated;
+      event_total[EVENT_SATURATED_RESULT] += longint'(expected.saturated);
       return;
     end
     if (may_be_empty[index] && exponent == 4'h0 && data == '0) begin
@@ -200,6 +211,7 @@
     logic next_stall;
     operation_t taken_operation;
     operation_t offered;
+    result_t drained;
     int slot;
     int latency;
 
@@ -227,6 +239,7 @@
         drains_expected = 0;
         held_total = 0;
         unheld_total = 0;
+        stalls_expected = 0;
         saturated_expected = 0;
         model_issued = 0;
         hazard_cycles = 0;
@@ -262,22 +275,34 @@
       if (model_on) begin
         if (!held_now) begin
           issue = model_port_valid && (model_port_code == CODE_NOP || !hazard(model_port_accumulator));
-          if (model_port_valid && !issue)
+          if (model_port_valid && !issue) begin
             hazard_cycles++;
+            event_total[EVENT_HAZARD]++;
+          end
           for (int i = 4; i > 0; i--) begin
             history_valid[i] = history_valid[i-1];
             history_accumulator[i] = history_accumulator[i-1];
           end
           history_valid[0] = issue && model_port_code != CODE_NOP;
           history_accumulator[0] = model_port_accumulator;
-          if (issue && model_port_code != CODE_NOP)
+          if (issue && model_port_code != CODE_NOP) begin
             model_issued++;
-          if (issue && model_port_code == CODE_DRAIN)
-            drain_issue_unheld[model_port_drain % DRAIN_SLOTS] = unheld_total + 1;
+            event_total[EVENT_ISSUED]++;
+          end
+          if (issue && model_port_code == CODE_DRAIN) begin
+            slot = model_port_drain % DRAIN_SLOTS;
+            drain_issue_unheld[slot] = unheld_total + 1;
+            event_total[EVENT_DRAIN]++;
+            if (drain_result[slot] >= 0) begin
+              drained = result_t'(results[drain_result[slot]]);
+              event_total[EVENT_SATURATED_ISSUED] += longint'(drained.saturated);
+            end
+          end
           if (issue)
             model_port_valid = 1'b0;
         end else if (model_port_valid && model_port_code != CODE_NOP && hazard(model_port_accumulator)) begin
           hazard_held_cycles++;
+          event_total[EVENT_HAZARD_HELD]++;
         end
         if (take && model_port_valid)
           fail("an operation was taken while the port register held one that does not issue");
@@ -300,8 +325,10 @@
           drains_taken++;
           drains_expected++;
         end
-        if (taken_operation.code[2:0] != CODE_NOP)
+        if (taken_operation.code[2:0] != CODE_NOP) begin
           issued_expected++;
+          event_total[EVENT_TAKEN]++;
+        end
         if (first_take_edge < 0)
           first_take_edge = edge_count;
         last_take_edge = edge_count;
@@ -340,6 +367,8 @@
 
       held_total += held_now;
       unheld_total += !held_now;
+      stalls_expected += held_now;
+      event_total[EVENT_HELD] += held_now;
       held_previous = held_now;
       stall_history[1] = stall_history[0];
       stall_history[0] = stall_seen;
@@ -372,6 +401,10 @@
       script_cycle = (script_cycle + 1) % script_length;
     end
 
+    for (int k = 0; k < EVENT_KINDS; k++)
+      event_log[k][edge_count % EVENT_SLOTS] = event_total[k];
+    edge_time[edge_count % EVENT_SLOTS] = $realtime;
+
     #(DRIVE_DELAY);
     op_valid = next_valid;
     core_stall = next_stall;
@@ -493,4 +526,33 @@
     script_cycle = 0;
   endtask
 
+  // A counter clear with nothing in flight restarts the counts that check_counters reads
+  function automatic void counts_cleared();
+    issued_expected = 0;
+    drains_expected = 0;
+    stalls_expected = 0;
+    saturated_expected = 0;
+    model_issued = 0;
+    hazard_cycles = 0;
+    hazard_held_cycles = 0;
+  endfunction
+
+  // Events after a clk edge
+  function automatic longint events_after(input int kind, input longint from_edge);
+    if (from_edge > edge_count || edge_count - from_edge >= EVENT_SLOTS) begin
+      fail($sformatf("clk edge %0d is outside the event record", from_edge));
+      return 0;
+    end
+    return event_total[kind] - event_log[kind][from_edge % EVENT_SLOTS];
+  endfunction
+
+  // Last clk edge by a given time
+  function automatic longint edge_at(input realtime moment);
+    longint found;
+    found = edge_count;
+    while (found > 0 && edge_count - found < EVENT_SLOTS - 1 && edge_time[found % EVENT_SLOTS] > moment)
+      found--;
+    return found;
+  endfunction
+
 endmodule
diff -ruN a/tb/four_state_tb.sv b/tb/four_state_tb.sv
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] ADDRESS_STATUS = 12'h008;
   localparam logic [11:0] ADDRESS_UNMAPPED = 12'h00C;
   localparam logic [11:0] ADDRESS_ISSUED = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'hCBF0_0110;
+  localparam logic [31:0] ID_VALUE = 32'hCBF0_0210;
 
   // clocks and resets
   logic clk = 1'b0;
