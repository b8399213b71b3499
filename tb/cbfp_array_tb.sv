`timescale 1ns / 1ps

// Self-checking testbench of cbfp_array, one test per run

module cbfp_array_tb;
  import cbfp_bench_pkg::*;

  localparam real DRIVE_DELAY = 0.1;
  localparam int RESET_HCLK_CYCLES = 20;
  localparam int HCLK_PERIOD_PS = 2000;

  // Run settings
  string test_name = "workload";
  string case_name = "random1";
  int seed = 1;
  real period_ns = 1.017;
  real watchdog_ns = 200000.0;
  logic configured = 1'b0;
  logic [63:0] random_state = 64'h1;
  int failures = 0;

  // Clocks and resets
  int clk_period_ps = 1017;
  int clk_high_ps = 508;
  int clk_low_ps = 509;
  int hclk_phase_ps = 373;
  int hclk_shift_ps = 0;
  int reset_clk_cycles = 40;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  realtime compute_reset_fall = 0.0;
  realtime compute_reset_rise = 0.0;
  realtime fabric_reset_rise = 0.0;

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

  // hclk starts at an odd phase, and a test may move it by stretching one low phase
  initial begin : fabric_clock
    wait (configured);
    #(real'(hclk_phase_ps) / 1000.0);
    forever begin
      hclk = 1'b1;
      #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
      hclk = 1'b0;
      #(real'(HCLK_PERIOD_PS / 2 + hclk_shift_ps) / 1000.0);
      hclk_shift_ps = 0;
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

  initial begin : failure_monitor
    wait (configured);
    wait (failure_count() > 0);
    #500.0;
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

  function automatic int draw(input int range);
    random_state = random_step(random_state);
    return int'(random_state[62:32] % 31'(range));
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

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

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic error;
    access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %s got ERROR", name));
    else if (data !== expected)
      fail($sformatf("%s reads %0d (0x%08h), expected %0d (0x%08h)", name, data, data, expected, expected));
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

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size, input string name);
    int index;
    bus.push(1'b1, address, TRANS_NONSEQ, write, size, 32'h0, 0, 0.0, index);
    bus.wait_done(index);
    if (!bus.error_of(index))
      fail($sformatf("%s got OKAY, expected ERROR", name));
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

  task automatic clear_accumulators();
    port.model_stop();
    write_expect(ADDRESS_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR, "CONTROL");
    wait_clear_done();
    wait_clk(8);
    port.model_start();
  endtask

  // Counters against the agent's counts since the last compute reset.
  // Whether a held cycle counts as a hazard cycle is left open, so HAZARDS gets a range.
  task automatic check_counters(input longint saturated);
    logic [31:0] data;
    read_expect(ADDRESS_ISSUED, 32'(port.issued_expected), "ISSUED");
    read_expect(ADDRESS_DRAINS, 32'(port.drains_expected), "DRAINS");
    read_expect(ADDRESS_STALLS, 32'(port.stalls_expected), "STALLS");
    read_expect(ADDRESS_SATURATED, 32'(saturated), "SATURATED");
    read_value(ADDRESS_HAZARDS, "HAZARDS", data);
    if (data < port.hazard_cycles || data > port.hazard_cycles + port.hazard_held_cycles)
      fail($sformatf("HAZARDS reads %0d, expected %0d to %0d", data, port.hazard_cycles,
                     port.hazard_cycles + port.hazard_held_cycles));
  endtask

  function automatic longint case_saturated(input int result_count);
    longint total;
    result_t result;
    total = 0;
    for (int i = 0; i < result_count; i++) begin
      result = result_t'(port.results[i]);
      total += result.saturated;
    end
    return total;
  endfunction

  // Resets, from the edge of their own clock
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

  task automatic compute_reset_pulse();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    compute_reset_fall = $realtime;
    compute_reset_rise = $realtime + real'(reset_clk_cycles * clk_period_ps) / 1000.0;
    repeat (reset_clk_cycles)
      @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    repeat (RESET_HCLK_CYCLES)
      @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    fabric_reset_rise = $realtime;
  endtask

  // Counts hclk edges from one time to a later edge, the first edge after the time being 1
  function automatic int hclk_edges_after(input realtime from, input realtime moment);
    return int'((moment - from) * 1000.0 + HCLK_PERIOD_PS - 1) / HCLK_PERIOD_PS;
  endfunction

  // Sustained traffic with no stalls

  task automatic test_workload();
    int operation_count;
    int result_count;
    longint span;

    port.load_case("workload", operation_count, result_count);
    enable_array();
    port.valid_policy = VALID_ALWAYS;
    port.play(0, operation_count, 0, 1'b1);
    port.wait_played(4 * operation_count);

    span = port.last_take_edge - port.first_take_edge + 1;
    $display("FIGURE ops_per_cycle %0.4f", real'(port.taken_total) / real'(span));
    $display("FIGURE drain_latency_cycles %0d", port.longest_latency);
    if (port.taken_total != operation_count || span != operation_count)
      fail($sformatf("took %0d of %0d operations in %0d cycles, expected one per cycle", port.taken_total,
                     operation_count, span));
    check_counters(case_saturated(result_count));
    if (port.hazard_cycles != 0)
      fail($sformatf("the workload met %0d hazard cycles", port.hazard_cycles));
  endtask

  // Gaps in op_valid, noise on idle fields and core_stall bursts

  task automatic test_random();
    int operation_count;
    int result_count;

    port.load_case(case_name, operation_count, result_count);
    enable_array();
    port.valid_policy = VALID_GAPS;
    port.gap_percent = 30;
    port.stall_policy = STALL_BURSTS;
    port.stall_percent = 5;
    port.stall_longest = 6;
    port.play(0, operation_count, 0, 1'b1);
    port.wait_played(12 * operation_count);
    port.stall_policy = STALL_NONE;
    wait_clk(4);

    $display("FIGURE drain_latency_cycles %0d", port.longest_latency);
    if (port.taken_total != operation_count)
      fail($sformatf("took %0d operations, the case has %0d", port.taken_total, operation_count));
    check_counters(case_saturated(result_count));
  endtask

  // Full scale, clamps and ties with no stalls

  task automatic test_extremes();
    int operation_count;
    int result_count;

    port.load_case("extremes", operation_count, result_count);
    enable_array();
    port.valid_policy = VALID_ALWAYS;
    port.play(0, operation_count, 0, 1'b1);
    port.wait_played(4 * operation_count);
    check_counters(case_saturated(result_count));
  endtask

  // Registers, responses and bus timing

  task automatic directed_traffic();
    int base;
    int result_base;
    base = SCRATCH_OPERATIONS;
    result_base = SCRATCH_RESULTS;

    // A product drained behind its update, a no-operation, and a saturating drain
    port.put_operation(base, CODE_MULTIPLY_ADD, 0, 0, 0, 32'h0000_4000, 32'h0000_4000);
    port.put_operation(base + 1, CODE_DRAIN, 0, 0, 0, 32'h0, 32'h0);
    port.put_operation(base + 2, CODE_NOP, 0, 0, 0, 32'h0, 32'h0);
    port.put_operation(base + 3, CODE_MULTIPLY_ADD, 2, 10, 10, 32'h0000_4000, 32'h0000_4000);
    port.put_operation(base + 4, CODE_DRAIN, 2, 0, 0, 32'h0, 32'h0);
    port.put_result(result_base, 0, 0, 32'h0000_2000, 1'b0);
    port.put_result(result_base + 1, 16, 15, 32'h0000_7FFF, 1'b0);
    port.valid_policy = VALID_ALWAYS;
    port.play(base, base + 5, result_base, 1'b1);
    port.wait_played(100);
  endtask

  task automatic status_while_held();
    int base;
    int result_base;
    base = SCRATCH_OPERATIONS + 8;
    result_base = SCRATCH_RESULTS + 4;
    port.put_operation(base, CODE_MULTIPLY_ADD, 3, 0, 0, 32'h0000_4000, 32'h0000_4000);
    port.put_operation(base + 1, CODE_DRAIN, 3, 0, 0, 32'h0, 32'h0);
    port.put_result(result_base, 0, 0, 32'h0000_2000, 1'b0);

    // Held and idle
    port.stall_policy = STALL_LEVEL;
    port.stall_level = 1'b1;
    wait_clk(6);
    read_expect(ADDRESS_STATUS, 32'h2, "STATUS while held and idle");
    port.stall_level = 1'b0;
    wait_clk(6);

    // Held with an operation in the pipeline
    port.stall_level = 1'b1;
    port.play(base, base + 1, result_base, 1'b1);
    wait_clk(6);
    read_expect(ADDRESS_STATUS, 32'h3, "STATUS while held with an operation in flight");
    port.stall_level = 1'b0;
    port.wait_played(100);
    port.stall_policy = STALL_NONE;
    wait_clk(12);
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS after the hold");

    // Seven held edges
    port.stall_policy = STALL_LEVEL;
    port.stall_level = 1'b1;
    wait_clk(7);
    port.stall_level = 1'b0;
    wait_clk(4);
    port.stall_policy = STALL_NONE;
    port.play(base + 1, base + 2, result_base, 1'b1);
    port.wait_played(100);
  endtask

  task automatic test_ahb();
    logic [11:0] counters [5];
    logic [31:0] values [5];
    int index [16];

    counters[0] = ADDRESS_ISSUED;
    counters[1] = ADDRESS_DRAINS;
    counters[2] = ADDRESS_HAZARDS;
    counters[3] = ADDRESS_STALLS;
    counters[4] = ADDRESS_SATURATED;

    // Values after reset
    read_expect(ADDRESS_ID, ID_VALUE, "ID");
    read_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after reset");
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS after reset");
    for (int i = 0; i < 5; i++)
      read_expect(counters[i], 32'h0, $sformatf("counter 0x%03h after reset", counters[i]));

    // CONTROL keeps bits 1 and 0 only
    write_expect(ADDRESS_CONTROL, 32'hFFFF_FFF0, "CONTROL");
    read_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after writing 0xFFFFFFF0");
    port.expect_ready_low = 1'b0;
    write_expect(ADDRESS_CONTROL, 32'hFFFF_FFF1, "CONTROL");
    read_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after writing 0xFFFFFFF1");
    write_expect(ADDRESS_CONTROL, 32'h0, "CONTROL");
    wait_clk(4);
    port.expect_ready_low = 1'b1;
    read_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after writing 0");
    enable_array();

    // Counters from directed traffic
    directed_traffic();
    status_while_held();
    check_counters(16);
    read_expect(ADDRESS_HAZARDS, 32'(port.hazard_cycles), "HAZARDS after directed traffic");

    // ERROR for other sizes, misaligned and unmapped addresses, and no change to CONTROL
    expect_error(1'b0, ADDRESS_CONTROL, SIZE_BYTE, "byte read of CONTROL");
    expect_error(1'b0, ADDRESS_CONTROL, SIZE_HALFWORD, "halfword read of CONTROL");
    expect_error(1'b0, ADDRESS_CONTROL, SIZE_DOUBLEWORD, "doubleword read of CONTROL");
    expect_error(1'b1, ADDRESS_CONTROL, SIZE_BYTE, "byte write of CONTROL");
    expect_error(1'b1, ADDRESS_CONTROL, SIZE_HALFWORD, "halfword write of CONTROL");
    expect_error(1'b0, ADDRESS_ID, SIZE_BYTE, "byte read of ID");
    expect_error(1'b0, 12'h006, SIZE_WORD, "misaligned read at 0x006");
    expect_error(1'b0, 12'h001, SIZE_WORD, "misaligned read at 0x001");
    expect_error(1'b1, 12'h005, SIZE_WORD, "misaligned write at 0x005");
    expect_error(1'b1, 12'h006, SIZE_HALFWORD, "halfword write at 0x006");
    expect_error(1'b0, 12'h00C, SIZE_WORD, "read of unmapped 0x00C");
    expect_error(1'b1, 12'h00C, SIZE_WORD, "write of unmapped 0x00C");
    expect_error(1'b0, 12'h024, SIZE_WORD, "read of unmapped 0x024");
    expect_error(1'b0, 12'h100, SIZE_WORD, "read of unmapped 0x100");
    expect_error(1'b1, 12'h800, SIZE_WORD, "write of unmapped 0x800");
    expect_error(1'b0, 12'hFFC, SIZE_WORD, "read of unmapped 0xFFC");
    read_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after ERROR writes");

    // IDLE and BUSY get OKAY with no wait state, and do nothing
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_IDLE, 1'b1, SIZE_WORD, 32'h0, 0, 0.0, index[0]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_BUSY, 1'b1, SIZE_WORD, 32'h0, 0, 0.0, index[1]);
    bus.push(1'b1, 12'h00D, TRANS_IDLE, 1'b0, SIZE_BYTE, 32'h0, 0, 0.0, index[2]);
    bus.push(1'b1, 12'h00D, TRANS_BUSY, 1'b0, SIZE_BYTE, 32'h0, 0, 0.0, index[3]);
    bus.wait_all();
    for (int i = 0; i < 4; i++)
      if (bus.error_of(index[i]) || bus.waits_of(index[i]) != 0)
        fail($sformatf("IDLE or BUSY transfer %0d: error %b, %0d wait states", i, bus.error_of(index[i]),
                       bus.waits_of(index[i])));
    read_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after IDLE and BUSY writes");

    // Writes to read-only registers are ignored
    for (int i = 0; i < 5; i++)
      read_value(counters[i], "counter", values[i]);
    write_expect(ADDRESS_ID, 32'hFFFF_FFFF, "ID");
    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, "STATUS");
    read_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS after a write");
    for (int i = 0; i < 5; i++)
      read_expect(counters[i], values[i], $sformatf("counter 0x%03h after writes to ID and STATUS", counters[i]));

    // Back-to-back accesses
    port.model_stop();
    bus.push(1'b1, ADDRESS_ID, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[0]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[1]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h0, 0, 0.0, index[2]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[3]);
    bus.push(1'b1, 12'h00C, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[4]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h1, 0, 0.0, index[5]);
    bus.push(1'b1, ADDRESS_ID, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[6]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[7]);
    bus.push(1'b1, ADDRESS_DRAINS, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h5, 0, 0.0, index[8]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b0, SIZE_BYTE, 32'h0, 0, 0.0, index[9]);
    bus.push(1'b1, ADDRESS_DRAINS, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[10]);
    bus.wait_all();
    for (int i = 0; i < 11; i++)
      if (bus.error_of(index[i]) != (i == 4 || i == 9))
        fail($sformatf("back-to-back access %0d: error %b", i, bus.error_of(index[i])));
    if (bus.data_of(index[0]) !== ID_VALUE || bus.data_of(index[6]) !== ID_VALUE)
      fail("back-to-back ID reads differ from the ID");
    if (bus.data_of(index[1]) !== 32'h1 || bus.data_of(index[3]) !== 32'h0 || bus.data_of(index[7]) !== 32'h1)
      fail($sformatf("back-to-back CONTROL reads %0d %0d %0d, expected 1 0 1", bus.data_of(index[1]),
                     bus.data_of(index[3]), bus.data_of(index[7])));
    if (values[1] == 0)
      fail("DRAINS is 0 before the back-to-back counter write, so its clear is not seen");
    if (bus.data_of(index[10]) !== 32'h0)
      fail($sformatf("back-to-back DRAINS reads %0d right after a counter write, expected 0", bus.data_of(index[10])));
    port.counts_cleared();
    wait_clk(4);
    port.model_start();

    // Another slave's wait states hold our address phase
    bus.push(1'b0, 12'h000, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 3, 0.0, index[0]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[1]);
    bus.push(1'b0, 12'h000, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h0, 5, 0.0, index[2]);
    bus.push(1'b1, 12'h00C, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[3]);
    bus.push(1'b0, 12'h000, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 4, 0.0, index[4]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_IDLE, 1'b1, SIZE_WORD, 32'h0, 0, 0.0, index[5]);
    bus.push(1'b0, 12'h000, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 2, 0.0, index[6]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h1, 0, 0.0, index[7]);
    bus.push(1'b0, 12'h000, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 1, 0.0, index[8]);
    bus.push(1'b1, ADDRESS_ID, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[9]);
    bus.push(1'b1, ADDRESS_ISSUED, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[10]);
    bus.push(1'b0, 12'h000, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 6, 0.0, index[11]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[12]);
    bus.wait_all();
    for (int i = 0; i < 13; i++)
      if (bus.error_of(index[i]) != (i == 3))
        fail($sformatf("access %0d between wait states of another slave: error %b", i, bus.error_of(index[i])));
    foreach (index[i])
      if (i < 13 && !bus.select[index[i] % 256] && bus.waits_of(index[i]) != bus.other_waits[index[i] % 256])
        fail($sformatf("the other slave's transfer %0d took %0d wait states", i, bus.waits_of(index[i])));
    if (bus.data_of(index[1]) !== 32'h1 || bus.data_of(index[12]) !== 32'h1 || bus.data_of(index[9]) !== ID_VALUE)
      fail("reads between another slave's wait states returned wrong data");
    if (bus.data_of(index[10]) !== 32'(port.issued_expected))
      fail($sformatf("ISSUED reads %0d between wait states, expected %0d", bus.data_of(index[10]),
                     port.issued_expected));
    check_counters(0);
  endtask

  // rst_n alone in mid-traffic, with accesses during and right after it

  task automatic accesses_during_compute_reset();
    int index [8];
    int edge_number;
    logic okay_seen;
    int okay_after;

    wait (rst_n == 1'b0);

    // Already in wait states when the fabric sees the reset
    bus.push(1'b1, ADDRESS_ISSUED, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, compute_reset_fall + 2.0, index[0]);
    bus.wait_done(index[0]);
    if (!bus.error_of(index[0]) || bus.dropped_of(index[0]))
      fail("a read in wait states when rst_n fell did not end in ERROR");

    // Back to back while the fabric sees the reset, with ID still answered
    bus.push(1'b1, ADDRESS_DRAINS, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[1]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h1, 0, 0.0, index[2]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[3]);
    bus.push(1'b1, ADDRESS_ID, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[4]);
    bus.push(1'b1, ADDRESS_STATUS, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[5]);
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h1, 0, 0.0, index[6]);
    bus.wait_all();
    for (int i = 1; i < 7; i++) begin
      if (bus.end_time_of(index[i]) > compute_reset_rise)
        fail($sformatf("access %0d during rst_n ended after the reset; the bench timing is off", i));
      if (bus.error_of(index[i]) != (i != 4))
        fail($sformatf("access %0d to 0x%03h during rst_n: error %b", i, bus.address[index[i] % 256],
                       bus.error_of(index[i])));
    end
    if (bus.data_of(index[4]) !== ID_VALUE)
      fail("ID read during rst_n returned wrong data");

    // From the first hclk cycle after the reset, with ERROR allowed in the first four
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, compute_reset_rise, index[7]);
    okay_after = 0;
    for (int i = 0; i < 40 && okay_after < 2; i++) begin
      bus.wait_done(index[7]);
      edge_number = hclk_edges_after(compute_reset_rise, bus.start_time_of(index[7]));
      if (i == 0 && edge_number != 1)
        fail($sformatf("the first access after rst_n started at hclk edge %0d after the rise", edge_number));
      okay_seen = !bus.error_of(index[7]) && !bus.dropped_of(index[7]);
      if (!okay_seen && edge_number > 4)
        fail($sformatf("a read of CONTROL starting at hclk edge %0d after rst_n rose got ERROR", edge_number));
      if (okay_seen && bus.data_of(index[7]) !== 32'h0)
        fail($sformatf("CONTROL reads 0x%08h after rst_n, expected 0", bus.data_of(index[7])));
      if (edge_number > 4)
        okay_after++;
      if (okay_seen)
        $display("access after rst_n from hclk edge %0d: OKAY", edge_number);
      else
        $display("access after rst_n from hclk edge %0d: ERROR", edge_number);
      if (okay_after < 2)
        bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[7]);
    end
  endtask

  task automatic test_reset_compute();
    int operation_count;
    int result_count;

    port.load_case("random1", operation_count, result_count);
    enable_array();
    port.valid_policy = VALID_GAPS;
    port.gap_percent = 20;
    port.play(0, operation_count, 0, 1'b1);
    wait_clk(150);
    if (port.results_seen < 4)
      fail("the traffic before the reset gave too few results");

    fork
      compute_reset_pulse();
      accesses_during_compute_reset();
    join

    // Disabled after the reset, with nothing taken and the counters at 0
    port.load_case("reset", operation_count, result_count);
    port.expect_ready_low = 1'b1;
    port.valid_policy = VALID_ALWAYS;
    port.play(0, operation_count, 0, 1'b1);
    read_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after rst_n");
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS after rst_n");
    read_expect(ADDRESS_ISSUED, 32'h0, "ISSUED after rst_n");
    read_expect(ADDRESS_DRAINS, 32'h0, "DRAINS after rst_n");
    read_expect(ADDRESS_STALLS, 32'h0, "STALLS after rst_n");
    read_expect(ADDRESS_SATURATED, 32'h0, "SATURATED after rst_n");
    read_expect(ADDRESS_HAZARDS, 32'h0, "HAZARDS after rst_n");
    if (port.taken_total != 0)
      fail("an operation was taken before the enable was written again");
    port.stop();
    wait_clk(2);

    // The reset case from empty accumulators
    enable_array();
    port.valid_policy = VALID_GAPS;
    port.play(0, operation_count, 0, 1'b1);
    port.wait_played(10 * operation_count);
    check_counters(case_saturated(result_count));
  endtask

  // hresetn alone in mid-traffic and mid-access

  task automatic fabric_reset_during(input logic write, input logic [11:0] address, input int wait_states,
                                     input logic [11:0] first_address, input logic present_write,
                                     output logic [31:0] first_data);
    int index;
    int ignored;
    int first;
    longint low;
    longint high;

    low = write ? 0 : (address == ADDRESS_DRAINS ? port.drains_expected - 1 : port.model_issued);
    bus.push(1'b1, address, TRANS_NONSEQ, write, SIZE_WORD, 32'h1, 0, 0.0, index);
    bus.wait_started(index);
    repeat (wait_states)
      @(posedge hclk);
    fork
      fabric_reset_pulse();
      begin
        wait (hresetn == 1'b0);
        if (present_write) begin
          wait_hclk(8);
          bus.push_during_reset(ADDRESS_CONTROL, 1'b1, 32'h0, ignored);
          $display("a CONTROL write of 0 is presented at hclk edge %0d, while hresetn is low", bus.edge_count + 2);
        end
        bus.push(1'b1, first_address, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, first);
      end
    join
    high = address == ADDRESS_DRAINS ? port.drains_expected : port.issued_expected;
    if (!bus.dropped_of(index) && !write && (bus.data_of(index) < low || bus.data_of(index) > high))
      fail($sformatf("a read cut by hresetn returned %0d, expected %0d to %0d", bus.data_of(index), low, high));
    if (!bus.dropped_of(index) && bus.error_of(index))
      fail("an access cut by hresetn ended in ERROR");

    // The first access after the reset, from its first cycle
    bus.wait_done(first);
    first_data = bus.data_of(first);
    if (bus.error_of(first) || bus.dropped_of(first))
      fail($sformatf("the first access after hresetn got %s", bus.error_of(first) ? "ERROR" : "no response"));
    if (hclk_edges_after(fabric_reset_rise, bus.start_time_of(first)) != 1)
      fail("the first access after hresetn did not start in the first cycle");
    $display("first access after hresetn: %0d wait states", bus.waits_of(first));
  endtask

  task automatic test_reset_fabric();
    int operation_count;
    int result_count;
    logic [31:0] data;
    longint low;

    port.load_case("random2", operation_count, result_count);
    enable_array();
    port.valid_policy = VALID_GAPS;
    port.gap_percent = 25;
    port.stall_policy = STALL_BURSTS;
    port.stall_percent = 4;
    port.stall_longest = 4;
    port.play(0, operation_count, 0, 1'b1);
    wait_clk(80);

    fabric_reset_during(1'b0, ADDRESS_DRAINS, 3, ADDRESS_CONTROL, 1'b0, data);
    if (data !== CONTROL_ENABLE)
      fail($sformatf("CONTROL reads 0x%08h after hresetn, expected the enable to stay 1", data));
    wait_clk(60);

    low = port.model_issued;
    fabric_reset_during(1'b1, ADDRESS_CONTROL, 2, ADDRESS_ISSUED, 1'b0, data);
    if (data < low || data > port.issued_expected)
      fail($sformatf("ISSUED reads %0d after hresetn, expected %0d to %0d", data, low, port.issued_expected));
    read_expect(ADDRESS_CONTROL, CONTROL_ENABLE, "CONTROL after hresetn");
    read_expect(ADDRESS_ID, ID_VALUE, "ID after hresetn");

    port.wait_played(12 * operation_count);
    port.stall_policy = STALL_NONE;
    wait_clk(4);
    if (port.taken_total != operation_count)
      fail($sformatf("took %0d operations, the case has %0d", port.taken_total, operation_count));
    check_counters(case_saturated(result_count));

    // The slave in reset takes no transfer, even one that a master in reset would not drive
    fabric_reset_during(1'b0, ADDRESS_ISSUED, 1, ADDRESS_CONTROL, 1'b1, data);
    if (data !== CONTROL_ENABLE)
      fail($sformatf("CONTROL reads 0x%08h after a write presented during hresetn, expected 0x00000001", data));
  endtask

  // Each reset alone and both together, in every cycle of a crossing transfer

  localparam int RESET_COMPUTE = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH = 2;

  int reset_operations = 0;
  int reset_results = 0;

  task automatic random_start_state(output logic enable);
    int count;
    enable = draw(4) != 0;
    port.model_stop();
    port.expect_ready_low = 1'b0;
    write_expect(ADDRESS_CONTROL, {31'h0, enable}, "CONTROL");
    wait_clk(4);
    if (enable) begin
      port.model_start();
      count = 6 + draw(20);
      port.put_random_operations(SCRATCH_OPERATIONS, count, 20);
      port.valid_policy = VALID_GAPS;
      port.gap_percent = 30;
      port.stall_policy = STALL_BURSTS;
      port.stall_percent = 5;
      port.stall_longest = 4;
      port.play(SCRATCH_OPERATIONS, SCRATCH_OPERATIONS + count, 0, 1'b0);
      while (port.next_operation < SCRATCH_OPERATIONS + count)
        @(negedge clk);
      port.stop();
      port.stall_policy = STALL_NONE;
    end else begin
      port.expect_ready_low = 1'b1;
    end
    wait_clk(draw(8));
  endtask

  task automatic reset_at_offset(input int which, input int offset, input int index);
    bus.wait_started(index);
    if (which == RESET_COMPUTE) begin
      repeat (offset)
        @(posedge clk);
      #(DRIVE_DELAY);
      rst_n = 1'b0;
      compute_reset_fall = $realtime;
      repeat (reset_clk_cycles)
        @(posedge clk);
      #(DRIVE_DELAY);
      rst_n = 1'b1;
      compute_reset_rise = $realtime;
    end else begin
      repeat (offset)
        @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b0;
      if (which == RESET_BOTH) begin
        rst_n = 1'b0;
        compute_reset_fall = $realtime;
      end
      fork
        begin
          repeat (RESET_HCLK_CYCLES)
            @(posedge hclk);
          #(DRIVE_DELAY);
          hresetn = 1'b1;
          fabric_reset_rise = $realtime;
        end
        if (which == RESET_BOTH) begin
          repeat (reset_clk_cycles)
            @(posedge clk);
          #(DRIVE_DELAY);
          rst_n = 1'b1;
          compute_reset_rise = $realtime;
        end
      join
    end
  endtask

  task automatic cross_once(input logic write, input int which, input int offset);
    logic enable;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] control_old;
    logic [31:0] control_new;
    int index;
    int first;
    longint low;
    longint high;
    string access_name;
    string reset_name;
    string outcome;

    random_start_state(enable);
    written = {31'h0, !enable};
    control_old = {31'h0, enable};
    if (write) begin
      port.model_stop();
      port.expect_ready_low = 1'b0;
    end
    low = port.model_issued;
    high = port.issued_expected;

    // The transfer, and a reset in one of its cycles
    bus.push(1'b1, write ? ADDRESS_CONTROL : ADDRESS_ISSUED, TRANS_NONSEQ, write, SIZE_WORD, written, 0, 0.0, index);
    fork
      reset_at_offset(which, offset, index);
      begin
        if (which != RESET_COMPUTE) begin
          wait (hresetn == 1'b0);
          bus.push(1'b1, ADDRESS_ID, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, first);
        end
      end
    join
    bus.wait_done(index);

    // Its outcome
    if (which == RESET_COMPUTE) begin
      if (bus.dropped_of(index))
        fail("rst_n alone dropped an access");
      if (!bus.error_of(index) && bus.end_time_of(index) > compute_reset_fall + 20.0 &&
          bus.end_time_of(index) < compute_reset_rise)
        fail("an access ended OKAY well after rst_n fell");
    end else if (!bus.dropped_of(index) && bus.error_of(index)) begin
      fail("an access cut by hresetn ended in ERROR");
    end
    if (!write && !bus.dropped_of(index) && !bus.error_of(index) &&
        (bus.data_of(index) < low || bus.data_of(index) > high))
      fail($sformatf("ISSUED read across a reset returned %0d, expected %0d to %0d", bus.data_of(index), low, high));
    if (which != RESET_COMPUTE) begin
      bus.wait_done(first);
      if (bus.error_of(first) || bus.dropped_of(first) || bus.data_of(first) !== ID_VALUE)
        fail("the first ID read after hresetn failed");
      if (hclk_edges_after(fabric_reset_rise, bus.start_time_of(first)) != 1)
        fail("the first ID read after hresetn did not start in the first cycle");
    end

    access_name = write ? "CONTROL write" : "ISSUED read";
    if (which == RESET_COMPUTE)
      reset_name = "rst_n";
    else if (which == RESET_FABRIC)
      reset_name = "hresetn";
    else
      reset_name = "both resets";
    if (bus.dropped_of(index))
      outcome = "dropped";
    else if (bus.error_of(index))
      outcome = "ERROR";
    else
      outcome = "OKAY";
    $display("%s, %s at offset %0d: %s", access_name, reset_name, offset, outcome);

    // The slave answers, and the enable is as the reset leaves it
    if (which != RESET_FABRIC) begin
      port.expect_ready_low = 1'b1;
      wait_hclk(5);
    end
    read_value(ADDRESS_CONTROL, "CONTROL", data);
    if (which != RESET_FABRIC)
      control_new = 32'h0;
    else if (write && !bus.dropped_of(index))
      control_new = written;
    else
      control_new = control_old;
    if (data !== control_new && !(which == RESET_FABRIC && write && data === written))
      fail($sformatf("CONTROL reads 0x%08h after the reset, expected 0x%08h", data, control_new));

    // The reset case from empty accumulators
    if (which == RESET_FABRIC) begin
      port.expect_ready_low = 1'b0;
      clear_accumulators();
    end else begin
      enable_array();
    end
    port.valid_policy = VALID_ALWAYS;
    port.play(0, reset_operations, 0, 1'b1);
    port.wait_played(6 * reset_operations);
    read_expect(ADDRESS_ISSUED, 32'(port.issued_expected), "ISSUED");
    read_expect(ADDRESS_DRAINS, 32'(port.drains_expected), "DRAINS");
  endtask

  task automatic test_reset_cross();
    int index;
    int span_hclk;
    int span_clk;

    port.load_case("reset", reset_operations, reset_results);
    enable_array();

    // Transfer lengths with no reset
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h1, 0, 0.0, index);
    bus.wait_done(index);
    span_hclk = int'(bus.end_edge_of(index) - bus.start_edge_of(index));
    bus.push(1'b1, ADDRESS_ISSUED, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index);
    bus.wait_done(index);
    if (bus.end_edge_of(index) - bus.start_edge_of(index) > span_hclk)
      span_hclk = int'(bus.end_edge_of(index) - bus.start_edge_of(index));
    span_clk = (span_hclk * HCLK_PERIOD_PS + clk_period_ps - 1) / clk_period_ps + 1;
    $display("crossing transfers take %0d hclk cycles; sweeping %0d clk and %0d hclk offsets", span_hclk, span_clk,
             span_hclk + 1);

    for (int write = 1; write >= 0; write--) begin
      for (int offset = 1; offset <= span_clk; offset++) begin
        cross_once(write[0], RESET_COMPUTE, offset);
        hclk_shift_ps = 137;
      end
      for (int offset = 0; offset <= span_hclk; offset++)
        cross_once(write[0], RESET_FABRIC, offset);
      for (int offset = 0; offset <= span_hclk; offset++) begin
        cross_once(write[0], RESET_BOTH, offset);
        hclk_shift_ps = 311;
      end
    end
  endtask

  // core_stall rising at every offset against op_valid, with the port register empty and full

  task automatic test_stall_ready();
    int operation_count;
    int result_count;
    int cycle;

    // Segments of 16 cycles, with op_valid rising at cycle 8 and core_stall at 8 + offset for 1 to 3 cycles
    cycle = 0;
    for (int full = 0; full < 2; full++)
      for (int offset = -3; offset <= 3; offset++)
        for (int length = 1; length <= 3; length++) begin
          for (int i = 0; i < 16; i++) begin
            port.valid_script[cycle + i] = full ? 1'b1 : (i >= 8 && i < 13);
            port.stall_script[cycle + i] = i >= 8 + offset && i < 8 + offset + length;
          end
          cycle += 16;
        end

    // A single-cycle offer around a stall, withdrawn when not taken
    for (int offset = -2; offset <= 1; offset++) begin
      for (int i = 0; i < 16; i++) begin
        port.valid_script[cycle + i] = i == 8;
        port.stall_script[cycle + i] = i >= 8 + offset && i < 10 + offset;
      end
      cycle += 16;
    end

    port.load_case(case_name, operation_count, result_count);
    enable_array();
    port.valid_policy = VALID_SCRIPT;
    port.stall_policy = STALL_SCRIPT;
    port.start_script(cycle);
    port.play(0, operation_count, 0, 1'b1);
    port.wait_played(12 * operation_count);
    port.stall_policy = STALL_NONE;
    wait_clk(4);
    if (port.taken_total != operation_count)
      fail($sformatf("took %0d operations, the case has %0d", port.taken_total, operation_count));
    check_counters(case_saturated(result_count));
  endtask

  // A clear against an update in flight at every offset, then drains of every accumulator

  task automatic clear_once(input int delay);
    int base;
    int result_base;
    int index;
    realtime request;
    realtime period;
    logic drain_empty;
    logic second_empty;
    int cleared_after;

    base = SCRATCH_OPERATIONS;
    result_base = SCRATCH_RESULTS;
    period = real'(clk_period_ps) / 1000.0;
    port.put_operation(base, CODE_MULTIPLY_ADD, 0, 0, 0, 32'h0000_4000, 32'h0000_4000);
    port.put_operation(base + 1, CODE_MULTIPLY_ADD, 1, 0, 0, 32'h0000_4000, 32'h0000_2000);
    port.put_operation(base + 2, CODE_DRAIN, 0, 0, 0, 32'h0, 32'h0);
    port.put_result(result_base, 0, 0, 32'h0000_2000, 1'b1);
    for (int k = 0; k < ACCUMULATORS; k++) begin
      port.put_operation(base + 3 + k, CODE_DRAIN, k, 0, 0, 32'h0, 32'h0);
      port.put_result(result_base + 1 + k, 0, 0, k == 1 ? 32'h0000_1000 : 32'h0, k == 1);
    end

    port.model_stop();
    port.valid_policy = VALID_ALWAYS;
    if (delay < 0) begin
      port.play(base, base + 3, result_base, 1'b1);
      wait_clk(-delay);
    end
    bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b1, SIZE_WORD, CONTROL_ENABLE | CONTROL_CLEAR, 0, 0.0, index);
    bus.wait_started(index);
    request = bus.start_time_of(index);
    if (delay >= 0) begin
      wait_clk(delay);
      port.play(base, base + 3, result_base, 1'b1);
    end
    bus.wait_done(index);
    if (bus.error_of(index))
      fail("the clear got ERROR");
    wait_clear_done();
    port.wait_played(200);
    drain_empty = port.result_empty[result_base];

    port.play(base + 3, base + 3 + ACCUMULATORS, result_base + 1, 1'b1);
    port.wait_played(200);
    second_empty = port.result_empty[result_base + 2];

    // What issued before the request comes before the clear
    if (port.take_time[base] + 7.0 * period < request && drain_empty)
      fail($sformatf("delay %0d: the drain issued before the clear was requested came out empty", delay));
    if (port.take_time[base + 1] + period < request && !second_empty)
      fail($sformatf("delay %0d: an update issued before the clear was requested survived it", delay));
    if (port.take_time[base] + period < request && !drain_empty && !second_empty)
      fail($sformatf("delay %0d: the drain came before the clear but the update ahead of it came after", delay));
    if (drain_empty)
      cleared_after = second_empty ? 2 : 1;
    else
      cleared_after = second_empty ? 3 : 0;
    $display("operations %3d clk cycles after the clear request: the clear came after %0d of them", delay,
             cleared_after);
  endtask

  // The clear cannot end while the hold keeps an update in flight
  task automatic clear_while_held();
    int base;
    int result_base;
    base = SCRATCH_OPERATIONS + 32;
    result_base = SCRATCH_RESULTS + 32;
    port.put_operation(base, CODE_MULTIPLY_ADD, 5, 0, 0, 32'h0000_4000, 32'h0000_4000);
    port.put_operation(base + 1, CODE_DRAIN, 5, 0, 0, 32'h0, 32'h0);
    port.put_result(result_base, 0, 0, 32'h0, 1'b0);

    port.model_stop();
    port.valid_policy = VALID_ALWAYS;
    port.stall_policy = STALL_LEVEL;
    port.stall_level = 1'b1;
    port.play(base, base + 1, result_base, 1'b1);
    wait_clk(6);
    write_expect(ADDRESS_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR, "CONTROL");
    read_expect(ADDRESS_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR, "CONTROL while a clear waits for a held update");
    port.stall_level = 1'b0;
    wait_clear_done();
    port.stall_policy = STALL_NONE;
    port.wait_played(100);
    port.play(base + 1, base + 2, result_base, 1'b1);
    port.wait_played(100);
  endtask

  task automatic test_clear();
    int base;
    int result_base;

    enable_array();
    clear_while_held();
    for (int pass = 0; pass < 2; pass++)
      for (int delay = -12; delay <= 8; delay++) begin
        clear_once(delay);
        hclk_shift_ps = 290 + 500 * pass;
      end

    // An update after a drain that left a large exponent starts from empty
    base = SCRATCH_OPERATIONS + 16;
    result_base = SCRATCH_RESULTS + 16;
    port.put_operation(base, CODE_MULTIPLY_ADD, 3, 10, 10, 32'h0000_4000, 32'h0000_4000);
    port.put_operation(base + 1, CODE_DRAIN, 3, 0, 0, 32'h0, 32'h0);
    port.put_operation(base + 2, CODE_MULTIPLY_ADD, 3, 0, 0, 32'h0000_4000, 32'h0000_4000);
    port.put_operation(base + 3, CODE_DRAIN, 3, 0, 0, 32'h0, 32'h0);
    port.put_result(result_base, 16, 15, 32'h0000_7FFF, 1'b0);
    port.put_result(result_base + 1, 0, 0, 32'h0000_2000, 1'b0);

    // A drain six issues after an update that moves the block exponent from -7 to 4
    port.put_operation(base + 4, CODE_MULTIPLY_ADD, 4, 0, 0, 32'h0000_4000, 32'h0000_4000);
    port.put_operation(base + 5, CODE_MULTIPLY_ADD, 4, 6, 6, 32'h0000_4000, 32'h0000_4000);
    port.put_operation(base + 6, CODE_DRAIN, 4, 0, 0, 32'h0, 32'h0);
    port.put_result(result_base + 2, 0, 11, 32'h0000_4004, 1'b0);

    port.valid_policy = VALID_ALWAYS;
    port.play(base, base + 7, result_base, 1'b1);
    port.wait_played(200);
  endtask

  // Counter clear

  localparam int CLEAR_SLACK_EDGES = 2;

  logic [31:0] counter_value [COUNTERS];
  longint cleared_first = 0;
  longint cleared_last = 0;

  function automatic logic [11:0] counter_address(input int counter);
    return ADDRESS_ISSUED + 12'(4 * counter);
  endfunction

  function automatic string counter_name(input int counter);
    case (counter)
      COUNTER_ISSUED: return "ISSUED";
      COUNTER_DRAINS: return "DRAINS";
      COUNTER_HAZARDS: return "HAZARDS";
      COUNTER_STALLS: return "STALLS";
      default: return "SATURATED";
    endcase
  endfunction

  // The events that a clear at clear_edge leaves counted, at least and at most.
  // A counter may take an event up to CLEAR_SLACK_EDGES edges after the edge at which the agent sees it, and a
  // saturated component is counted between its drain's issue and the edge after its result.
  function automatic longint least_counted(input int counter, input longint clear_edge);
    if (counter == COUNTER_SATURATED)
      return port.events_after(EVENT_SATURATED_ISSUED, clear_edge - 1);
    return port.events_after(counter, clear_edge);
  endfunction

  function automatic longint most_counted(input int counter, input longint clear_edge);
    longint from;
    from = clear_edge - CLEAR_SLACK_EDGES;
    if (counter == COUNTER_HAZARDS)
      return port.events_after(EVENT_HAZARD, from) + port.events_after(EVENT_HAZARD_HELD, from);
    if (counter == COUNTER_SATURATED)
      return port.events_after(EVENT_SATURATED_RESULT, from - 1);
    return port.events_after(counter, from);
  endfunction

  task automatic read_counters();
    for (int i = 0; i < COUNTERS; i++)
      read_value(counter_address(i), counter_name(i), counter_value[i]);
  endtask

  function automatic logic fits_clear_at(input int counter, input longint clear_edge);
    return counter_value[counter] >= least_counted(counter, clear_edge) &&
           counter_value[counter] <= most_counted(counter, clear_edge);
  endfunction

  function automatic logic clear_agrees(input longint first_edge, input longint last_edge);
    logic agreed;
    for (longint e = first_edge; e <= last_edge; e++) begin
      agreed = 1'b1;
      for (int i = 0; i < COUNTERS; i++)
        agreed &= fits_clear_at(i, e);
      if (agreed)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The counters as read must come from one clear at a clk edge from first_edge to last_edge.
  // Each alone gets a range, which is exact when its events stopped before the clear's write began,
  // and then all five must fit one edge of that window.
  function automatic void report_clear(input longint first_edge, input longint last_edge, input string label);
    longint low;
    longint high;
    longint fit_first;
    longint fit_last;

    for (int i = 0; i < COUNTERS; i++) begin
      low = least_counted(i, last_edge);
      high = most_counted(i, first_edge);
      if (counter_value[i] < low || counter_value[i] > high)
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", label, counter_name(i), counter_value[i], low, high));
    end

    if (clear_agrees(first_edge, last_edge))
      return;
    fail($sformatf("%s: no single clk edge from %0d to %0d gives all five counters", label, first_edge, last_edge));
    for (int i = 0; i < COUNTERS; i++) begin
      fit_first = -1;
      fit_last = -1;
      for (longint e = first_edge; e <= last_edge; e++)
        if (fits_clear_at(i, e)) begin
          if (fit_first < 0)
            fit_first = e;
          fit_last = e;
        end
      if (fit_first < 0)
        $display("  %-9s %0d fits no edge of the window", counter_name(i), counter_value[i]);
      else
        $display("  %-9s %0d fits a clear at clk edges %0d to %0d", counter_name(i), counter_value[i], fit_first,
                 fit_last);
    end
  endfunction

  task automatic check_cleared(input longint first_edge, input longint last_edge, input string label);
    read_counters();
    report_clear(first_edge, last_edge, label);
    cleared_first = first_edge;
    cleared_last = last_edge;
    $display("%s: ISSUED %0d DRAINS %0d HAZARDS %0d STALLS %0d SATURATED %0d", label, counter_value[0],
             counter_value[1], counter_value[2], counter_value[3], counter_value[4]);
  endtask

  // Clear by a counter write
  task automatic clear_counters(input int counter, input logic [31:0] data, output longint first_edge,
                                output longint last_edge, output int index);
    bus.push(1'b1, counter_address(counter), TRANS_NONSEQ, 1'b1, SIZE_WORD, data, 0, 0.0, index);
    bus.wait_done(index);
    if (bus.error_of(index) || bus.dropped_of(index))
      fail($sformatf("write of %s got %s", counter_name(counter), bus.error_of(index) ? "ERROR" : "no response"));
    first_edge = port.edge_at(bus.start_time_of(index));
    last_edge = port.edge_at(bus.end_time_of(index));
  endtask

  // Events of every kind
  task automatic count_every_event();
    port.put_operation(SCRATCH_OPERATIONS, CODE_MULTIPLY_ADD, 6, 10, 10, 32'h0000_4000, 32'h0000_4000);
    port.put_operation(SCRATCH_OPERATIONS + 1, CODE_DRAIN, 6, 0, 0, 32'h0, 32'h0);
    port.put_result(SCRATCH_RESULTS, 16, 15, 32'h0000_7FFF, 1'b0);
    port.valid_policy = VALID_ALWAYS;
    port.play(SCRATCH_OPERATIONS, SCRATCH_OPERATIONS + 2, SCRATCH_RESULTS, 1'b1);
    port.wait_played(100);
    port.stall_policy = STALL_LEVEL;
    port.stall_level = 1'b1;
    wait_clk(3);
    port.stall_policy = STALL_NONE;
    wait_clk(8);
  endtask

  function automatic void put_drain_result(input int index, input logic holds_product, input int exponent);
    if (!holds_product)
      port.put_result(index, 0, 0, 32'h0, 1'b1);
    else if (exponent == 0)
      port.put_result(index, 0, 0, 32'h0000_2000, 1'b0);
    else
      port.put_result(index, 16, 15, 32'h0000_7FFF, 1'b0);
  endfunction

  // Updates and drains in turn on accumulators 8 to 15. Each drain comes nine issues after the update of its
  // accumulator and seven before the next one, so that an operation issues in every cycle.
  task automatic put_stream(input int pairs, input int exponent, output int count);
    logic pending [8];
    int accumulator;
    int results;

    for (int k = 0; k < 8; k++)
      pending[k] = 1'b0;
    count = 0;
    results = 0;
    for (int i = 0; i < pairs; i++) begin
      accumulator = i % 8;
      port.put_operation(SCRATCH_OPERATIONS + count, CODE_MULTIPLY_ADD, 8 + accumulator, exponent, exponent,
                         32'h0000_4000, 32'h0000_4000);
      pending[accumulator] = 1'b1;
      count++;

      accumulator = (i + 4) % 8;
      port.put_operation(SCRATCH_OPERATIONS + count, CODE_DRAIN, 8 + accumulator, 0, 0, 32'h0, 32'h0);
      put_drain_result(SCRATCH_RESULTS + results, pending[accumulator], exponent);
      pending[accumulator] = 1'b0;
      count++;
      results++;
    end

    // Drains of what is left
    for (int k = 0; k < 8; k++)
      if (pending[k]) begin
        port.put_operation(SCRATCH_OPERATIONS + count, CODE_DRAIN, 8 + k, 0, 0, 32'h0, 32'h0);
        put_drain_result(SCRATCH_RESULTS + results, 1'b1, exponent);
        count++;
        results++;
      end
  endtask

  // A hazard on every operation
  task automatic put_hazard_stream(input int pairs, output int count);
    for (int i = 0; i < pairs; i++) begin
      port.put_operation(SCRATCH_OPERATIONS + 2 * i, CODE_MULTIPLY_ADD, 3, 0, 0, 32'h0000_4000, 32'h0000_4000);
      port.put_operation(SCRATCH_OPERATIONS + 2 * i + 1, CODE_DRAIN, 3, 0, 0, 32'h0, 32'h0);
      put_drain_result(SCRATCH_RESULTS + i, 1'b1, 0);
    end
    count = 2 * pairs;
  endtask

  // Wait states against CONTROL writes
  task automatic compare_wait_states(output int span_hclk);
    int index;
    int control_least;
    int control_most;
    int waits;
    longint first_edge;
    longint last_edge;

    control_least = 1000;
    control_most = 0;
    span_hclk = 0;
    for (int i = 0; i < 10; i++) begin
      bus.push(1'b1, ADDRESS_CONTROL, TRANS_NONSEQ, 1'b1, SIZE_WORD, CONTROL_ENABLE, 0, 0.0, index);
      bus.wait_done(index);
      waits = bus.waits_of(index);
      if (waits < control_least)
        control_least = waits;
      if (waits > control_most)
        control_most = waits;
      hclk_shift_ps = (173 + 211 * i) % 1000;
      wait_hclk(1);
    end
    for (int i = 0; i < 10; i++) begin
      clear_counters(i % COUNTERS, 32'(i), first_edge, last_edge, index);
      waits = bus.waits_of(index);
      if (waits < control_least - 1 || waits > control_most + 1)
        fail($sformatf("a write of %s took %0d wait states, CONTROL writes %0d to %0d", counter_name(i % COUNTERS),
                       waits, control_least, control_most));
      if (int'(bus.end_edge_of(index) - bus.start_edge_of(index)) > span_hclk)
        span_hclk = int'(bus.end_edge_of(index) - bus.start_edge_of(index));
      hclk_shift_ps = (173 + 211 * i) % 1000;
      wait_hclk(1);
    end
    $display("CONTROL writes take %0d to %0d wait states, counter writes end within %0d hclk cycles", control_least,
             control_most, span_hclk);
    wait_clk(4);
    check_cleared(first_edge, last_edge, "after counter writes with nothing to count");
  endtask

  // Clear while nothing counts
  task automatic clear_while_idle(input int counter, input logic [31:0] data);
    longint first_edge;
    longint last_edge;
    int index;
    string label;

    label = $sformatf("clear by a write of 0x%08h to %s with no event in flight", data, counter_name(counter));
    count_every_event();

    // Writes that must not clear
    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, "STATUS");
    write_expect(ADDRESS_CONTROL, CONTROL_ENABLE, "CONTROL");
    expect_error(1'b1, counter_address(counter), SIZE_HALFWORD,
                 $sformatf("halfword write of %s", counter_name(counter)));
    expect_error(1'b1, counter_address(counter) + 12'h2, SIZE_WORD,
                 $sformatf("misaligned write into %s", counter_name(counter)));
    bus.push(1'b1, counter_address(counter), TRANS_IDLE, 1'b1, SIZE_WORD, data, 0, 0.0, index);
    bus.wait_done(index);
    if (bus.error_of(index) || bus.waits_of(index) != 0)
      fail($sformatf("IDLE transfer to %s: error %b, %0d wait states", counter_name(counter), bus.error_of(index),
                     bus.waits_of(index)));

    read_counters();
    report_clear(cleared_first, cleared_last, {"before the ", label});
    for (int i = 0; i < COUNTERS; i++)
      if (counter_value[i] == 0)
        fail($sformatf("%s reads 0 before the %s, so the clear is not seen", counter_name(i), label));

    clear_counters(counter, data, first_edge, last_edge, index);
    wait_clk(4);
    check_cleared(first_edge, last_edge, label);
  endtask

  // Clear while one counter counts
  task automatic clear_while_counting(input int counting, input int counter, input logic [31:0] data);
    longint first_edge;
    longint last_edge;
    longint seen;
    int index;
    int count;
    int kind;
    string label;

    label = $sformatf("clear by a write to %s while %s counts", counter_name(counter), counter_name(counting));
    kind = counting == COUNTER_SATURATED ? EVENT_SATURATED_RESULT : counting;
    if (counting == COUNTER_STALLS) begin
      port.stall_policy = STALL_LEVEL;
      port.stall_level = 1'b1;
      wait_clk(10);
      clear_counters(counter, data, first_edge, last_edge, index);
      wait_clk(10);
      port.stall_policy = STALL_NONE;
    end else begin
      if (counting == COUNTER_HAZARDS)
        put_hazard_stream(12, count);
      else
        put_stream(28, counting == COUNTER_SATURATED ? 10 : 0, count);
      port.valid_policy = VALID_ALWAYS;
      port.play(SCRATCH_OPERATIONS, SCRATCH_OPERATIONS + count, SCRATCH_RESULTS, 1'b1);
      wait_clk(10);
      clear_counters(counter, data, first_edge, last_edge, index);
      port.wait_played(400);
    end
    wait_clk(8);

    // Events in at least a third of the window's edges, so that some fall on the clearing edge or next to it
    seen = port.events_after(kind, first_edge) - port.events_after(kind, last_edge);
    if (kind == EVENT_SATURATED_RESULT)
      seen = seen / 16 * 2;
    if (3 * seen < last_edge - first_edge)
      fail($sformatf("%s: only %0d events in the %0d edges of the write", label, seen, last_edge - first_edge));
    check_cleared(first_edge, last_edge, label);
  endtask

  // Clear during a test case
  task automatic clear_in_case(input string name, input logic gaps, input int counter);
    int operation_count;
    int result_count;
    longint taken_before;
    longint first_edge;
    longint last_edge;
    longint low;
    longint high;
    int index;
    string label;

    port.load_case(name, operation_count, result_count);
    clear_accumulators();
    taken_before = port.taken_total;
    port.valid_policy = gaps ? VALID_GAPS : VALID_ALWAYS;
    port.gap_percent = 20;
    port.stall_policy = gaps ? STALL_BURSTS : STALL_NONE;
    port.stall_percent = 5;
    port.stall_longest = 6;
    port.play(0, operation_count, 0, 1'b1);
    wait_clk(operation_count / 3);
    clear_counters(counter, draw(1 << 30), first_edge, last_edge, index);
    port.wait_played(12 * operation_count);
    port.stall_policy = STALL_NONE;
    wait_clk(8);
    if (port.taken_total - taken_before != operation_count)
      fail($sformatf("took %0d operations, the case has %0d", port.taken_total - taken_before, operation_count));

    label = $sformatf("clear by a write to %s during case %s", counter_name(counter), name);
    check_cleared(first_edge, last_edge, label);

    // ISSUED against the port's takes, of which one may still wait in P at the clear
    low = port.events_after(EVENT_TAKEN, last_edge - 1);
    high = port.events_after(EVENT_TAKEN, first_edge - CLEAR_SLACK_EDGES - 2) + 1;
    if (counter_value[COUNTER_ISSUED] < low || counter_value[COUNTER_ISSUED] > high)
      fail($sformatf("%s: ISSUED reads %0d, but the port took %0d to %0d operations after the clear", label,
                     counter_value[COUNTER_ISSUED], low, high));
  endtask

  // First cycle after hresetn
  task automatic clear_after_fabric_reset();
    int index;
    longint first_edge;
    longint last_edge;

    count_every_event();
    port.stall_policy = STALL_LEVEL;
    port.stall_level = 1'b1;
    fork
      fabric_reset_pulse();
      begin
        wait (hresetn == 1'b0);
        bus.push(1'b1, ADDRESS_HAZARDS, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h0, 0, 0.0, index);
      end
    join
    bus.wait_done(index);
    if (bus.error_of(index) || bus.dropped_of(index))
      fail($sformatf("a counter write in the first cycle after hresetn got %s",
                     bus.error_of(index) ? "ERROR" : "no response"));
    if (hclk_edges_after(fabric_reset_rise, bus.start_time_of(index)) != 1)
      fail("the counter write after hresetn did not start in the first cycle");
    first_edge = port.edge_at(bus.start_time_of(index));
    last_edge = port.edge_at(bus.end_time_of(index));
    wait_clk(6);
    port.stall_policy = STALL_NONE;
    wait_clk(8);
    check_cleared(first_edge, last_edge, "clear in the first cycle after hresetn");
  endtask

  // A counter write with a reset in one of its cycles. For hresetn alone, STALLS counts throughout and the
  // other counters hold what they counted before, so that a clear, if one landed, shows in all five.
  task automatic clear_cut_by_reset(input int which, input int offset, input int counter);
    logic [31:0] previous [COUNTERS];
    longint previous_edge;
    longint first_edge;
    longint rise_edge;
    logic kept;
    int index;
    string label;
    string reset_name;
    string outcome;

    if (which == RESET_COMPUTE)
      reset_name = "rst_n";
    else if (which == RESET_FABRIC)
      reset_name = "hresetn";
    else
      reset_name = "both resets";
    label = $sformatf("write to %s, %s at offset %0d", counter_name(counter), reset_name, offset);

    if (which == RESET_FABRIC) begin
      count_every_event();
      read_counters();
      report_clear(cleared_first, cleared_last, "before a clear cut by hresetn");
      previous = counter_value;
      previous_edge = port.edge_count;
      port.stall_policy = STALL_LEVEL;
      port.stall_level = 1'b1;
      wait_clk(4);
    end

    bus.push(1'b1, counter_address(counter), TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'(draw(1 << 30)), 0, 0.0, index);
    bus.wait_started(index);
    first_edge = port.edge_at(bus.start_time_of(index));
    reset_at_offset(which, offset, index);
    rise_edge = port.edge_count;
    bus.wait_done(index);
    if (bus.dropped_of(index))
      outcome = "dropped";
    else if (bus.error_of(index))
      outcome = "ERROR";
    else
      outcome = "OKAY";

    if (which == RESET_COMPUTE) begin
      if (bus.dropped_of(index))
        fail({label, ": rst_n alone dropped the access"});
      if (!bus.error_of(index) && bus.end_time_of(index) > compute_reset_fall + 20.0)
        fail({label, ": the access ended OKAY well after rst_n fell"});
    end else begin
      if (!bus.dropped_of(index) && bus.error_of(index))
        fail({label, ": an access cut by hresetn ended in ERROR"});
    end

    // After rst_n, STALLS counts from a few edges after the rise, past the synchronizer, to show that no
    // clear lands late
    if (which != RESET_FABRIC) begin
      port.expect_ready_low = 1'b1;
      wait_clk(4);
      port.stall_policy = STALL_LEVEL;
      port.stall_level = 1'b1;
    end
    wait_clk(16);
    port.stall_policy = STALL_NONE;
    wait_clk(8);

    if (which != RESET_FABRIC) begin
      check_cleared(rise_edge, rise_edge, label);
    end else if (!bus.dropped_of(index)) begin
      check_cleared(first_edge, port.edge_at(bus.end_time_of(index)), label);
      outcome = "OKAY, cleared";
    end else begin
      read_counters();
      kept = 1'b1;
      for (int i = 0; i < COUNTERS; i++)
        if (i != COUNTER_STALLS && counter_value[i] != previous[i])
          kept = 1'b0;
      if (counter_value[COUNTER_STALLS] != previous[COUNTER_STALLS] + port.events_after(EVENT_HELD, previous_edge))
        kept = 1'b0;
      if (kept) begin
        outcome = "dropped, not cleared";
      end else begin
        outcome = "dropped, cleared";
        report_clear(first_edge, rise_edge, {label, ", neither kept nor cleared at one edge"});
        cleared_first = first_edge;
        cleared_last = rise_edge;
      end
    end
    $display("%s: %s", label, outcome);
  endtask

  // Clears during rst_n
  task automatic clears_during_compute_reset();
    int index [COUNTERS + 1];
    longint rise_edge;

    fork
      begin
        compute_reset_pulse();
        rise_edge = port.edge_count;
      end
      begin
        wait (rst_n == 1'b0);
        for (int i = 0; i < COUNTERS; i++)
          bus.push(1'b1, counter_address(i), TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'hFFFF_FFFF, 0,
                   compute_reset_fall + 6.0, index[i]);
        bus.push(1'b1, ADDRESS_ID, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'h0, 0, 0.0, index[COUNTERS]);
        bus.wait_all();
      end
    join
    for (int i = 0; i <= COUNTERS; i++)
      if (bus.end_time_of(index[i]) > compute_reset_rise)
        fail($sformatf("access %0d during rst_n ended after the reset; the bench timing is off", i));
    for (int i = 0; i < COUNTERS; i++)
      if (!bus.error_of(index[i]) || bus.dropped_of(index[i]))
        fail($sformatf("write of %s during rst_n did not end in ERROR", counter_name(i)));
    if (bus.error_of(index[COUNTERS]) || bus.data_of(index[COUNTERS]) !== ID_VALUE)
      fail("ID read during rst_n failed");

    port.expect_ready_low = 1'b1;
    wait_clk(4);
    port.stall_policy = STALL_LEVEL;
    port.stall_level = 1'b1;
    wait_clk(30);
    port.stall_policy = STALL_NONE;
    wait_clk(8);
    check_cleared(rise_edge, rise_edge, "after counter writes during rst_n");
  endtask

  // A counter write in the first cycle after rst_n may get ERROR or OKAY. The counters hold nothing to
  // clear then, so the case shows that the write is answered and leaves them consistent.
  task automatic clear_after_compute_reset();
    int index;
    longint rise_edge;

    fork
      begin
        compute_reset_pulse();
        rise_edge = port.edge_count;
      end
      begin
        wait (rst_n == 1'b0);
        bus.push(1'b1, ADDRESS_STALLS, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h0, 0, compute_reset_rise, index);
      end
    join
    port.expect_ready_low = 1'b1;
    wait_clk(4);
    port.stall_policy = STALL_LEVEL;
    port.stall_level = 1'b1;
    bus.wait_done(index);
    if (bus.dropped_of(index))
      fail("a counter write in the first cycle after rst_n got no response");
    if (hclk_edges_after(compute_reset_rise, bus.start_time_of(index)) != 1)
      fail("the counter write after rst_n did not start in the first cycle");
    $display("counter write in the first cycle after rst_n: %s", bus.error_of(index) ? "ERROR" : "OKAY");
    wait_clk(16);
    port.stall_policy = STALL_NONE;
    wait_clk(8);
    check_cleared(rise_edge, bus.error_of(index) ? rise_edge : port.edge_at(bus.end_time_of(index)),
                  "clear in the first cycle after rst_n");
  endtask

  task automatic test_counter_clear();
    logic [31:0] data;
    int span_hclk;
    int span_clk;

    // ID with the revision of the change
    read_value(ADDRESS_ID, "ID", data);
    if (data[15:8] !== REVISION)
      fail($sformatf("ID revision reads 0x%02h, expected 0x%02h", data[15:8], REVISION));
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));

    enable_array();
    cleared_first = port.edge_count;
    cleared_last = cleared_first;
    compare_wait_states(span_hclk);
    span_clk = (span_hclk * HCLK_PERIOD_PS + clk_period_ps - 1) / clk_period_ps + 1;

    // Each counter idle and counting
    for (int i = 0; i < COUNTERS; i++) begin
      clear_while_idle(i, i[0] ? 32'hFFFF_FFFF : 32'(draw(1 << 30)));
      clear_while_counting(i, (i + 2) % COUNTERS, 32'h0);
    end

    // Sustained traffic
    clear_in_case("workload", 1'b0, COUNTER_SATURATED);
    clear_in_case("random2", 1'b1, COUNTER_HAZARDS);

    // Resets
    clear_after_fabric_reset();
    for (int offset = 0; offset <= span_hclk; offset++) begin
      clear_cut_by_reset(RESET_FABRIC, offset, offset % COUNTERS);
      hclk_shift_ps = 229;
    end
    for (int offset = 0; offset <= span_hclk; offset++) begin
      clear_cut_by_reset(RESET_BOTH, offset, offset % COUNTERS);
      hclk_shift_ps = 311;
    end
    for (int offset = 1; offset <= span_clk; offset++) begin
      clear_cut_by_reset(RESET_COMPUTE, offset, offset % COUNTERS);
      hclk_shift_ps = 137;
    end
    clears_during_compute_reset();
    clear_after_compute_reset();
  endtask

  task automatic idle_check();
    port.stop();
    port.stall_policy = STALL_NONE;
    wait_clk(24);
    if (port.results_seen != port.drains_taken)
      fail($sformatf("%0d drains never gave a result", port.drains_taken - port.results_seen));
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS when idle");
    wait_clk(8);
    $display("%0d operations taken since the last rst_n, %0d results in the run, %0d held edges", port.taken_total,
             port.results_seen, port.held_total);
  endtask

  initial begin : main
    int total_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = int'(period_ns * 1000.0);
    clk_period_ps = total_ps;
    clk_high_ps = total_ps / 2;
    clk_low_ps = total_ps - clk_high_ps;
    reset_clk_cycles = (40000 + total_ps - 1) / total_ps;
    if (reset_clk_cycles < 40)
      reset_clk_cycles = 40;
    hclk_phase_ps = 373 + (seed * 617) % 1250;
    random_state = random_seed(seed, 1);
    port.random_state = random_seed(seed, 2);
    case (test_name)
      "reset_cross": watchdog_ns = 150000.0;
      "counter_clear": watchdog_ns = 150000.0;
      default: watchdog_ns = 50000.0;
    endcase
    $display("test %s, seed %0d, clk %0d ps, hclk phase %0d ps", test_name, seed, clk_period_ps, hclk_phase_ps);
    configured = 1'b1;

    startup_reset();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "extremes": test_extremes();
      "ahb": test_ahb();
      "reset_compute": test_reset_compute();
      "reset_fabric": test_reset_fabric();
      "reset_cross": test_reset_cross();
      "stall_ready": test_stall_ready();
      "clear": test_clear();
      "counter_clear": test_counter_clear();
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
