`timescale 1ns / 1ps

// Directed runs on reads cut by rst_n and on drains that meet a clear, one test per run

module cbfp_reset_read_tb;
  import cbfp_bench_pkg::*;

  localparam real DRIVE_DELAY = 0.1;
  localparam int RESET_HCLK_CYCLES = 20;
  localparam int HCLK_PERIOD_PS = 2000;
  localparam int HCLK_START_PS = 373;

  // Reset sweep
  localparam int PHASES = 4;
  localparam int FALL_STEP_PS = 100;
  localparam int COUNTED_UPDATES = 12;

  // An access whose wait states end by the second hclk edge after rst_n falls ends OKAY, at the third edge at
  // the latest, and one still in wait states after it ends ERROR
  localparam int FABRIC_RESET_EDGES = 2;

  // Clear sweep. The offsets place the clear's address phase from the planned take of the drain, and with
  // the crossing they bring the clear from before the first update to after the drain's last stage.
  localparam int UPDATES = ACCUMULATORS;
  localparam int CLEAR_FIRST_PS = -26000;
  localparam int CLEAR_LAST_PS = 8000;
  localparam int CLEAR_STEP_PS = 250;
  localparam int HELD_EDGES = 20;
  localparam int SCRIPT_CYCLES = 128;
  localparam int RESULT_EDGE_BOUND = 12;

  localparam int CASE_PLAIN = 0;
  localparam int CASE_HAZARD = 1;
  localparam int CASE_HELD = 2;

  // Run settings
  string test_name = "reset_read";
  real period_ns = 1.017;
  real watchdog_ns = 50000.0;
  logic configured = 1'b0;
  int failures = 0;

  // Tallies
  int trials = 0;
  int okay_trials = 0;
  int error_trials = 0;
  int empty_trials = 0;
  int late_trials = 0;

  // Clocks and resets
  int clk_period_ps = 1017;
  int clk_high_ps = 508;
  int clk_low_ps = 509;
  int reset_clk_cycles = 40;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  realtime last_clk_rise = 0.0;
  realtime hclk_target = -1.0;

  // Ports of the design
  logic                  op_valid;
  logic                  op_ready;
  logic                  core_stall;
  logic [2:0]            op_code;
  logic [INDEX_BITS-1:0] op_acc;
  logic [3:0]            op_a_exp;
  logic [3:0]            op_b_exp;
  logic [511:0]          op_a_data;
  logic [511:0]          op_b_data;
  logic                  res_valid;
  logic [3:0]            res_exp;
  logic [511:0]          res_data;
  logic                  hsel;
  logic [11:0]           haddr;
  logic [1:0]            htrans;
  logic                  hwrite;
  logic [2:0]            hsize;
  logic [31:0]           hwdata;
  logic                  hready;
  logic [31:0]           hrdata;
  logic                  hreadyout;
  logic                  hresp;
  logic [20:0]           scan_out;

  cbfp_array dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .core_stall (core_stall),
    .op_code    (op_code),
    .op_acc     (op_acc),
    .op_a_exp   (op_a_exp),
    .op_b_exp   (op_b_exp),
    .op_a_data  (op_a_data),
    .op_b_data  (op_b_data),
    .res_valid  (res_valid),
    .res_exp    (res_exp),
    .res_data   (res_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_in    (21'h0),
    .scan_out   (scan_out)
  );

  cbfp_port_agent port (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_valid   (op_valid),
    .core_stall (core_stall),
    .op_code    (op_code),
    .op_acc     (op_acc),
    .op_a_exp   (op_a_exp),
    .op_b_exp   (op_b_exp),
    .op_a_data  (op_a_data),
    .op_b_data  (op_b_data),
    .op_ready   (op_ready),
    .res_valid  (res_valid),
    .res_exp    (res_exp),
    .res_data   (res_data)
  );

  cbfp_ahb_master bus (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // Clocks
  initial begin : compute_clock
    wait (configured);
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    last_clk_rise = $realtime;

  // A test sets hclk_target to move one rising edge of hclk later, by stretching the low phase before it
  initial begin : fabric_clock
    wait (configured);
    #(real'(HCLK_START_PS) / 1000.0);
    forever begin
      hclk = 1'b1;
      #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
      hclk = 1'b0;
      #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
      if (hclk_target > $realtime && hclk_target < $realtime + real'(HCLK_PERIOD_PS) / 1000.0)
        #(hclk_target - $realtime);
    end
  end

  // Verdict
  function automatic int failure_count();
    return failures + port.failures + bus.failures;
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20)
      $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, port.edge_count, message);
  endfunction

  function automatic void show_tally();
    if (test_name == "reset_read")
      $display("%0d trials: %0d ended OKAY, %0d ended ERROR", trials, okay_trials, error_trials);
    else
      $display("%0d trials: %0d drains came out empty, %0d results after edge %0d", trials, empty_trials,
               late_trials, RESULT_EDGE_BOUND);
  endfunction

  initial begin : failure_monitor
    wait (configured);
    wait (failure_count() > 0);
    #500.0;
    show_tally();
    $display("BENCH FAIL: %0d errors in test %s", failure_count(), test_name);
    $finish;
  end

  initial begin : watchdog
    wait (configured);
    #(watchdog_ns);
    $display("ERROR: watchdog, test %s still running at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // Counts hclk edges from one time to a later edge, the first edge after the time being 1
  function automatic int hclk_edges_after(input realtime from, input realtime moment);
    return int'((moment - from) * 1000.0 + HCLK_PERIOD_PS - 1) / HCLK_PERIOD_PS;
  endfunction

  // clk edges from one edge to another
  function automatic int edge_from(input realtime from, input realtime moment);
    return int'((moment - from) * 1000.0 / real'(clk_period_ps));
  endfunction

  function automatic realtime clk_periods(input int count);
    return real'(count * clk_period_ps) / 1000.0;
  endfunction

  // Bus accesses
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int index;
    bus.push(1'b1, address, TRANS_NONSEQ, write, SIZE_WORD, data, 0, 0.0, index);
    bus.wait_done(index);
    read_data = bus.data_of(index);
    error = bus.error_of(index);
    if (bus.dropped_of(index))
      fail($sformatf("access to 0x%03h was dropped", address));
  endtask

  task automatic read_value(input logic [11:0] address, input string name, output logic [31:0] data);
    logic error;
    access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %s got ERROR", name));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] unused;
    logic error;
    access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %s got ERROR", name));
  endtask

  // Queues a transfer whose address phase the slave samples at the hclk edge at sampled_at. The bus must
  // be idle, and sampled_at more than one hclk cycle ahead.
  task automatic push_sampled_at(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 input realtime sampled_at, output int index);
    hclk_target = sampled_at - real'(HCLK_PERIOD_PS) / 1000.0;
    bus.push(1'b1, address, TRANS_NONSEQ, write, SIZE_WORD, data, 0, hclk_target + 1.0, index);
  endtask

  task automatic enable_array();
    port.expect_ready_low = 1'b0;
    write_expect(ADDRESS_CONTROL, CONTROL_ENABLE, "CONTROL");
    wait_clk(4);
    port.model_start();
  endtask

  task automatic wait_clear_done();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read_value(ADDRESS_CONTROL, "CONTROL", data);
      polls++;
    end while (data[1] && polls < 20);
    if (data !== CONTROL_ENABLE)
      fail($sformatf("CONTROL reads 0x%08h after a clear, expected 0x00000001", data));
  endtask

  task automatic startup_reset();
    fork
      begin
        repeat (reset_clk_cycles + 4)
          @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_HCLK_CYCLES + 2)
          @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
    join
    port.expect_ready_low = 1'b1;
    wait_clk(8);
  endtask

  // rst_n falling at every point of a read's data phase, at several phases of hclk against clk

  task automatic count_updates();
    for (int k = 0; k < COUNTED_UPDATES; k++)
      port.put_operation(SCRATCH_OPERATIONS + k, CODE_MULTIPLY_ADD, k, 0, 0, 32'h0000_4000, 32'h0000_4000);
    port.valid_policy = VALID_ALWAYS;
    port.play(SCRATCH_OPERATIONS, SCRATCH_OPERATIONS + COUNTED_UPDATES, SCRATCH_RESULTS, 1'b0);
    port.wait_played(4 * COUNTED_UPDATES);
    wait_clk(4);
  endtask

  task automatic reset_read_once(input logic [11:0] address, input string name, input int phase_ps,
                                 input int fall_ps);
    logic [31:0] held_value;
    realtime sampled_at;
    realtime fall;
    int index;
    int end_edge;
    string label;

    if (address == ADDRESS_ISSUED)
      count_updates();
    held_value = address == ADDRESS_ISSUED ? 32'(port.issued_expected) : CONTROL_ENABLE;
    label = $sformatf("hclk phase %0d ps, rst_n %0.3f ns after H0", phase_ps, real'(fall_ps) / 1000.0);

    // Address sampled phase_ps after a clk edge, and rst_n falling fall_ps after that
    @(negedge clk);
    sampled_at = last_clk_rise + real'(6 * clk_period_ps + phase_ps) / 1000.0;
    push_sampled_at(1'b0, address, 32'h0, sampled_at, index);
    bus.wait_started(index);
    if (bus.start_time_of(index) > sampled_at + 0.0005 || bus.start_time_of(index) < sampled_at - 0.0005)
      fail($sformatf("the read of %s started at %0.3f ns, planned for %0.3f ns", name, bus.start_time_of(index),
                     sampled_at));
    #(real'(fall_ps) / 1000.0);
    rst_n = 1'b0;
    fall = $realtime;
    port.expect_ready_low = 1'b1;

    // ERROR, or OKAY with the value from before the reset
    bus.wait_done(index);
    trials++;
    end_edge = hclk_edges_after(fall, bus.end_time_of(index));
    if (bus.dropped_of(index)) begin
      fail($sformatf("%s: the read of %s was dropped", label, name));
    end else if (bus.error_of(index)) begin
      error_trials++;
      if (end_edge <= FABRIC_RESET_EDGES + 1)
        fail($sformatf("%s: %s read ended ERROR at the hclk edge %0d after the fall", label, name, end_edge));
    end else begin
      okay_trials++;
      if (bus.data_of(index) !== held_value)
        fail($sformatf("%s: %s read ended OKAY with 0x%08h, expected 0x%08h or ERROR", label, name,
                       bus.data_of(index), held_value));
      if (end_edge > FABRIC_RESET_EDGES + 1)
        fail($sformatf("%s: %s read ended OKAY at the hclk edge %0d after the fall", label, name, end_edge));
    end

    // Out of reset after its minimum length, and enabled again
    #(fall + clk_periods(reset_clk_cycles) - $realtime);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait_hclk(6);
    enable_array();
  endtask

  task automatic test_reset_read();
    logic [11:0] address;
    string name;
    logic [31:0] data;
    int index;
    int span_ps;
    int phase_ps;
    int okay_before;
    int error_before;
    int trials_before;

    enable_array();
    for (int register = 0; register < 2; register++) begin
      address = ADDRESS_CONTROL;
      name = "CONTROL";
      if (register == 1) begin
        address = ADDRESS_ISSUED;
        name = "ISSUED";
      end

      // Data phase with no reset
      bus.push(1'b1, address, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index);
      bus.wait_done(index);
      span_ps = int'((bus.end_time_of(index) - bus.start_time_of(index)) * 1000.0);
      $display("a read of %s takes %0d ps from H0 to its end", name, span_ps);

      for (int phase = 0; phase < PHASES; phase++) begin
        phase_ps = phase * clk_period_ps / PHASES;
        okay_before = okay_trials;
        error_before = error_trials;
        trials_before = trials;
        for (int fall_ps = FALL_STEP_PS / 2; fall_ps < span_ps; fall_ps += FALL_STEP_PS)
          reset_read_once(address, name, phase_ps, fall_ps);
        $display("%s, hclk phase %0d ps: %0d falls of rst_n, %0d OKAY, %0d ERROR", name, phase_ps,
                 trials - trials_before, okay_trials - okay_before, error_trials - error_before);
      end
    end

    read_value(ADDRESS_CONTROL, "CONTROL", data);
    if (data !== CONTROL_ENABLE)
      fail($sformatf("CONTROL reads 0x%08h after the sweep, expected 0x00000001", data));
    show_tally();
    if (failure_count() == 0)
      $display("test reset_read passed");
  endtask

  // A clear meeting a drain in the port register, behind a hazard, and on a held array

  realtime result_time = -1.0;

  always @(posedge clk)
    if (rst_n && res_valid)
      result_time = $realtime;

  function automatic string case_name(input int which);
    case (which)
      CASE_PLAIN: return "plain";
      CASE_HAZARD: return "hazard";
      default: return "held";
    endcase
  endfunction

  // Per case
  int taken_at_zero = 0;
  int case_empty = 0;
  int shortest = 0;
  int longest = 0;

  task automatic clear_drain_once(input int which, input int offset_ps);
    int drained;
    int lead;
    int index;
    realtime take_planned;
    realtime sampled_at;
    int take_edge;
    int result_edge;
    int latency;
    int free_edge;
    int takes_before_clear;
    logic empty;
    string label;

    // Updates of every accumulator, one per edge from edge -16, and the drain at edge 0
    drained = which == CASE_HAZARD ? UPDATES - 1 : 0;
    for (int k = 0; k < UPDATES; k++)
      port.put_operation(SCRATCH_OPERATIONS + k, CODE_MULTIPLY_ADD, k, 0, 0, 32'h0000_4000,
                         32'(16'h4000 >> (k % 4)));
    port.put_operation(SCRATCH_OPERATIONS + UPDATES, CODE_DRAIN, drained, 0, 0, 32'h0, 32'h0);
    port.put_result(SCRATCH_RESULTS, 0, 0, 32'(16'h2000 >> (drained % 4)), 1'b1);

    // The held case has core_stall sampled high from edge -1, so the array holds from edge 1
    for (int i = 0; i < SCRIPT_CYCLES; i++)
      port.stall_script[i] = which == CASE_HELD && i >= UPDATES - 1 && i < UPDATES - 1 + HELD_EDGES;

    // A play takes its first operation at the second rising edge after the falling edge that starts it
    @(negedge clk);
    lead = 0;
    do begin
      take_planned = last_clk_rise + clk_periods(lead + UPDATES + 2);
      sampled_at = take_planned + real'(offset_ps) / 1000.0;
      lead++;
    end while (sampled_at - real'(HCLK_PERIOD_PS) / 1000.0 < $realtime + 0.5);
    push_sampled_at(1'b1, ADDRESS_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR, sampled_at, index);
    wait_clk(lead - 1);

    result_time = -1.0;
    port.longest_latency = 0;
    port.stall_policy = STALL_SCRIPT;
    port.start_script(SCRIPT_CYCLES);
    port.play(SCRATCH_OPERATIONS, SCRATCH_OPERATIONS + UPDATES + 1, SCRATCH_RESULTS, 1'b1);
    bus.wait_done(index);
    if (bus.error_of(index))
      fail("the clear got ERROR");
    wait_clear_done();
    port.wait_played(400);
    port.stall_policy = STALL_NONE;

    // Operations are offered at every edge, so a take missing at an unheld edge marks the pending clear.
    // What P took before it lands before the clear, and what P took after it lands after the clear.
    trials++;
    takes_before_clear = UPDATES + 1;
    free_edge = -UPDATES;
    for (int i = 0; i <= UPDATES; i++) begin
      if (which == CASE_HELD && free_edge >= 1 && free_edge <= HELD_EDGES)
        free_edge = HELD_EDGES + 1;
      take_edge = edge_from(take_planned, port.take_time[SCRATCH_OPERATIONS + i]);
      if (take_edge > free_edge && takes_before_clear > UPDATES)
        takes_before_clear = i;
      free_edge = take_edge + 1;
    end
    empty = port.result_empty[SCRATCH_RESULTS];
    label = $sformatf("%s case, clear sampled %0.3f ns from the planned take", case_name(which),
                      real'(offset_ps) / 1000.0);
    if (empty && !(drained < takes_before_clear && takes_before_clear <= UPDATES))
      fail($sformatf("%s, pending after %0d of %0d takes: the drain of accumulator %0d came out empty", label,
                     takes_before_clear, UPDATES + 1, drained));
    if (!empty && drained < takes_before_clear && takes_before_clear <= UPDATES)
      fail($sformatf("%s, pending after %0d of %0d takes: the drain of accumulator %0d kept its update", label,
                     takes_before_clear, UPDATES + 1, drained));

    // Unheld edges from the take to the result, as the port agent counts them
    latency = port.longest_latency;
    result_edge = edge_from(take_planned, result_time);
    if (latency > RESULT_EDGE_BOUND) begin
      late_trials++;
      fail($sformatf("%s: the drain of accumulator %0d taken at edge %0d gave its result at edge %0d, %0d unheld edges on",
                     label, drained, take_edge, result_edge, latency));
    end
    empty_trials += empty;
    case_empty += empty;
    taken_at_zero += take_edge == 0;
    if (latency < shortest)
      shortest = latency;
    if (latency > longest)
      longest = latency;

    // Updates taken after the clear are emptied for the next trial
    write_expect(ADDRESS_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR, "CONTROL");
    wait_clear_done();
  endtask

  task automatic test_clear_drain();
    int last_ps;
    int trials_before;

    enable_array();
    port.model_stop();
    port.valid_policy = VALID_ALWAYS;
    for (int which = CASE_PLAIN; which <= CASE_HELD; which++) begin
      last_ps = CLEAR_LAST_PS + (which == CASE_HELD ? HELD_EDGES * clk_period_ps : 0);
      trials_before = trials;
      taken_at_zero = 0;
      case_empty = 0;
      shortest = 1000;
      longest = 0;
      for (int offset_ps = CLEAR_FIRST_PS; offset_ps <= last_ps; offset_ps += CLEAR_STEP_PS)
        clear_drain_once(which, offset_ps);
      $display("%s case: %0d clears sampled from %0.3f to %0.3f ns, %0d drains taken at edge 0", case_name(which),
               trials - trials_before, real'(CLEAR_FIRST_PS) / 1000.0, real'(last_ps) / 1000.0, taken_at_zero);
      $display("%s case: results %0d to %0d unheld edges after the take, %0d empty", case_name(which), shortest,
               longest, case_empty);
    end
    show_tally();
    if (failure_count() == 0)
      $display("test clear_drain passed");
  endtask

  task automatic idle_check();
    port.stop();
    port.stall_policy = STALL_NONE;
    wait_clk(24);
    if (port.results_seen != port.drains_taken)
      fail($sformatf("%0d drains never gave a result", port.drains_taken - port.results_seen));
    $display("%0d operations taken since the last rst_n, %0d results in the run, %0d held edges", port.taken_total,
             port.results_seen, port.held_total);
  endtask

  initial begin : main
    int total_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = int'(period_ns * 1000.0);
    clk_period_ps = total_ps;
    clk_high_ps = total_ps / 2;
    clk_low_ps = total_ps - clk_high_ps;
    reset_clk_cycles = (40000 + total_ps - 1) / total_ps;
    if (reset_clk_cycles < 40)
      reset_clk_cycles = 40;
    case (test_name)
      "reset_read": watchdog_ns = 200000.0;
      default: watchdog_ns = 100000.0;
    endcase
    $display("test %s, clk %0d ps", test_name, clk_period_ps);
    configured = 1'b1;

    startup_reset();
    case (test_name)
      "reset_read": test_reset_read();
      "clear_drain": test_clear_drain();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    idle_check();

    if (failure_count() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", failure_count(), test_name);
    end
    $finish;
  end

endmodule
