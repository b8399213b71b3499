`timescale 1ns / 1ps

// Directed tests of the multipliers' operand hold and the rotation path, one test per run

module cbfp_operand_hold_tb;
  import cbfp_bench_pkg::*;

  localparam real DRIVE_DELAY = 0.1;
  localparam int RESET_HCLK_CYCLES = 20;
  localparam int HCLK_PERIOD_PS = 2000;

  localparam logic [2:0] CODE_ROTATE_PLUS_ONE = 3'b100;

  // Case layouts, as model/make_cases.py writes them
  localparam int PATTERNS = 5;
  localparam int VALUE_SETS = 6;
  localparam int STALL_OPERATIONS = 9;
  localparam int STALL_RESULTS = 3;
  localparam int RESET_SEGMENTS = 8;
  localparam int RESET_OPERATIONS = 11;
  localparam int RESET_RESULTS = 5;

  // Stall sweep
  localparam int LEAD_CYCLES = 3;
  localparam int SCRIPT_CYCLES = 64;
  localparam int FIRST_OFFSET = -3;
  localparam int LAST_OFFSET = 8;
  localparam int LONGEST_STALL = 3;
  localparam int LONGEST_GAP = 3;
  localparam int HELD_POSITIONS = 16;

  // Reset sweep
  localparam int RUN_OPERATIONS = 20;
  localparam int RESET_OFFSETS = 10;
  localparam int HELD_RESETS = 4;

  // Run settings
  string test_name = "rotate";
  int seed = 1;
  real period_ns = 1.017;
  real watchdog_ns = 50000.0;
  logic configured = 1'b0;
  logic [63:0] random_state = 64'h1;
  int failures = 0;

  // Clocks and resets
  int clk_period_ps = 1017;
  int clk_high_ps = 508;
  int clk_low_ps = 509;
  int hclk_phase_ps = 373;
  int reset_clk_cycles = 40;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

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

  initial begin : fabric_clock
    wait (configured);
    #(real'(hclk_phase_ps) / 1000.0);
    forever begin
      hclk = 1'b1;
      #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
      hclk = 1'b0;
      #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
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

  // Held edges and the first op_ready, sampled as the port agent samples them
  logic stall_sampled [2];
  logic watching = 1'b0;
  realtime first_held_time = -1.0;
  realtime first_ready_time = -1.0;

  initial begin
    stall_sampled[0] = 1'b0;
    stall_sampled[1] = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stall_sampled[0] = 1'b0;
      stall_sampled[1] = 1'b0;
    end else begin
      if (watching && stall_sampled[1] && first_held_time < 0.0)
        first_held_time = $realtime;
      if (watching && op_ready && first_ready_time < 0.0)
        first_ready_time = $realtime;
      stall_sampled[1] = stall_sampled[0];
      stall_sampled[0] = core_stall;
    end
  end

  task automatic watch();
    first_held_time = -1.0;
    first_ready_time = -1.0;
    watching = 1'b1;
  endtask

  // Bus accesses
  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input string name);
    int index;
    bus.push(1'b1, address, TRANS_NONSEQ, 1'b1, SIZE_WORD, data, 0, 0.0, index);
    bus.wait_done(index);
    if (bus.error_of(index) || bus.dropped_of(index))
      fail($sformatf("write of %s got %s", name, bus.error_of(index) ? "ERROR" : "no response"));
  endtask

  task automatic enable_array();
    port.expect_ready_low = 1'b0;
    write_expect(ADDRESS_CONTROL, CONTROL_ENABLE, "CONTROL");
    wait_clk(4);
    port.model_start();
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

  task automatic compute_reset_pulse();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    repeat (reset_clk_cycles)
      @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic load_segments(input string name, input int segments, input int operations, input int results);
    int operation_count;
    int result_count;
    port.load_case(name, operation_count, result_count);
    if (operation_count != segments * operations || result_count != segments * results)
      fail($sformatf("case %s has %0d operations and %0d results, expected %0d segments of %0d and %0d", name,
                     operation_count, result_count, segments, operations, results));
  endtask

  // Every rotation of full-scale, unit and zero components, and multiply-adds around rotate-adds

  task automatic test_rotate();
    int operation_count;
    int result_count;
    longint span;

    port.load_case("hold_rotate", operation_count, result_count);
    enable_array();

    // Back to back, so that the operations meet in the pipeline as the case lists them
    port.valid_policy = VALID_ALWAYS;
    port.play(0, operation_count, 0, 1'b1);
    port.wait_played(4 * operation_count);
    span = port.last_take_edge - port.first_take_edge + 1;
    if (port.taken_total != operation_count || span != operation_count)
      fail($sformatf("took %0d of %0d operations in %0d cycles, expected one per cycle", port.taken_total,
                     operation_count, span));
    if (port.hazard_cycles != 0)
      fail($sformatf("the case met %0d hazard cycles", port.hazard_cycles));

    // Again with gaps, noise on the idle fields and short stalls
    port.valid_policy = VALID_GAPS;
    port.gap_percent = 25;
    port.stall_policy = STALL_BURSTS;
    port.stall_percent = 8;
    port.stall_longest = LONGEST_STALL;
    port.play(0, operation_count, 0, 1'b1);
    port.wait_played(12 * operation_count);
    port.stall_policy = STALL_NONE;
    wait_clk(4);
    if (port.taken_total != 2 * operation_count)
      fail($sformatf("took %0d operations in two passes of %0d", port.taken_total, operation_count));
    $display("case hold_rotate passed back to back and with gaps and stalls, %0d held edges", port.held_total);
  endtask

  // core_stall for 1 to 3 cycles at every offset, and op_valid gaps, within three updates

  int segment_plays = 0;

  // Plays one segment of hold_stall. Offers begin LEAD_CYCLES cycles into the scripts, and core_stall is
  // sampled high from offset edges after the first one is taken, for length edges.
  task automatic play_segment(input int pattern, input int offset, input int length, input int first_gap,
                              input int second_gap, output int held_position);
    int segment;
    int first;
    int cycle;
    int offers;

    segment = pattern + PATTERNS * (segment_plays % VALUE_SETS);
    segment_plays++;
    first = segment * STALL_OPERATIONS;
    cycle = 0;
    offers = 0;
    for (int i = 0; i < SCRIPT_CYCLES; i++) begin
      port.stall_script[i] = i >= LEAD_CYCLES + offset && i < LEAD_CYCLES + offset + length;
      port.valid_script[i] = 1'b0;
    end
    for (int i = LEAD_CYCLES; i < SCRIPT_CYCLES; i++) begin
      if (offers == 1 && cycle < first_gap || offers == 2 && cycle < second_gap) begin
        cycle++;
      end else begin
        port.valid_script[i] = 1'b1;
        offers++;
        cycle = 0;
      end
    end

    port.valid_policy = VALID_SCRIPT;
    port.stall_policy = STALL_SCRIPT;
    port.start_script(SCRIPT_CYCLES);
    watch();
    port.play(first, first + STALL_OPERATIONS, segment * STALL_RESULTS, 1'b1);
    port.wait_played(SCRIPT_CYCLES);
    watching = 1'b0;
    port.stall_policy = STALL_NONE;
    port.valid_policy = VALID_ALWAYS;
    wait_clk(2);

    held_position = -HELD_POSITIONS;
    if (first_held_time >= 0.0)
      held_position = int'((first_held_time - port.take_time[first]) * 1000.0) / clk_period_ps;
  endtask

  task automatic test_stall();
    logic [HELD_POSITIONS-1:0] reached;
    int held_position;

    load_segments("hold_stall", PATTERNS * VALUE_SETS, STALL_OPERATIONS, STALL_RESULTS);
    enable_array();

    // The first held edge is counted from the edge that takes the first update. Positions 1 to 8 hold
    // the three updates in every stage from P to R.
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      for (int length = 1; length <= LONGEST_STALL; length++) begin
        reached = '0;
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
          play_segment(pattern, offset, length, 0, 0, held_position);
          if (held_position >= 0 && held_position < HELD_POSITIONS)
            reached[held_position] = 1'b1;
        end
        if (reached[8:1] != 8'hFF)
          fail($sformatf("pattern %0d, %0d held edges: first held edge reached positions %b, expected 1 to 8", pattern,
                         length, reached));
        $display("pattern %0d, %0d held edges: first held edge at positions %b after the take", pattern, length,
                 reached);
      end

    // Bubbles between the updates
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      for (int first_gap = 0; first_gap <= LONGEST_GAP; first_gap++)
        for (int second_gap = 0; second_gap <= LONGEST_GAP; second_gap++)
          play_segment(pattern, SCRIPT_CYCLES, 0, first_gap, second_gap, held_position);
    $display("case hold_stall: %0d segments played, %0d held edges", segment_plays, port.held_total);
  endtask

  // rst_n at its minimum length during a run of rotate-adds, then a multiply-add in the first cycle taken

  task automatic put_rotate_run(input int base);
    logic [31:0] element;
    for (int i = 0; i < RUN_OPERATIONS; i++) begin
      element = {16'(draw(1 << 16)), 16'(draw(1 << 16))};
      if (i % 3 == 0)
        element[15:0] = 16'h8000;
      if (i == 0)
        port.put_operation(base, CODE_MULTIPLY_ADD, 8, draw(9), draw(9), element, {16'h8000, 16'(draw(1 << 16))});
      else
        port.put_operation(base + i, CODE_ROTATE_PLUS_ONE + 3'(i % 4), 9 + i % 6, draw(16), draw(16), element,
                           {16'(draw(1 << 16)), 16'(draw(1 << 16))});
    end
  endtask

  task automatic test_reset();
    int base;
    int first;
    int segment;

    load_segments("hold_reset", RESET_SEGMENTS, RESET_OPERATIONS, RESET_RESULTS);
    base = SCRATCH_OPERATIONS;
    enable_array();

    // The last runs are held by core_stall from their first take until the reset
    for (int offset = 0; offset < RESET_OFFSETS + HELD_RESETS; offset++) begin
      put_rotate_run(base);
      port.valid_policy = VALID_ALWAYS;
      port.play(base, base + RUN_OPERATIONS, SCRATCH_RESULTS, 1'b0);
      while (port.next_operation == base)
        @(negedge clk);
      if (offset >= RESET_OFFSETS) begin
        port.stall_policy = STALL_LEVEL;
        port.stall_level = 1'b1;
      end
      wait_clk(offset % RESET_OFFSETS);
      fork
        compute_reset_pulse();
        begin
          wait (rst_n == 1'b0);
          port.stall_policy = STALL_NONE;
        end
      join
      if (port.next_operation >= base + RUN_OPERATIONS)
        fail($sformatf("offset %0d: the run of rotate-adds ended before rst_n fell", offset));

      // The enable is written once the fabric takes accesses again, with the multiply-add already offered
      port.expect_ready_low = 1'b1;
      wait_hclk(8);
      segment = offset % RESET_SEGMENTS;
      first = segment * RESET_OPERATIONS;
      port.play(first, first + RESET_OPERATIONS, segment * RESET_RESULTS, 1'b1);
      watch();
      port.expect_ready_low = 1'b0;
      write_expect(ADDRESS_CONTROL, CONTROL_ENABLE, "CONTROL");
      port.wait_played(200);
      watching = 1'b0;
      if (first_ready_time < 0.0 || port.take_time[first] != first_ready_time)
        fail($sformatf("offset %0d: the multiply-add after rst_n was taken at %0.3f ns, op_ready first high at %0.3f ns",
                       offset, port.take_time[first], first_ready_time));
    end
    $display("case hold_reset: rst_n at %0d offsets into a run of rotate-adds, %0d of them held", RESET_OFFSETS + HELD_RESETS,
             HELD_RESETS);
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
    random_state = random_seed(seed, 3);
    port.random_state = random_seed(seed, 4);
    $display("test %s, seed %0d, clk %0d ps, hclk phase %0d ps", test_name, seed, clk_period_ps, hclk_phase_ps);
    configured = 1'b1;

    startup_reset();
    case (test_name)
      "rotate": test_rotate();
      "stall": test_stall();
      "reset": test_reset();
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
