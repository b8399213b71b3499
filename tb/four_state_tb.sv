`timescale 1ns / 1ps

// Four-state reset check of cbfp_array

module four_state_tb;

  localparam realtime CLK_LOW = 0.509;
  localparam realtime CLK_HIGH = 0.508;
  localparam realtime HCLK_HALF = 1.0;
  localparam realtime RESET_LENGTH = 40.0;
  localparam realtime RESET_GAP = 60.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int IDLE_CYCLES = 300;

  localparam logic [2:0] CODE_MULTIPLY_ADD = 3'b000;
  localparam logic [2:0] CODE_DRAIN = 3'b010;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h00C;
  localparam logic [11:0] ADDRESS_ISSUED = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'hCBF0_0210;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always #HCLK_HALF hclk = !hclk;

  // design
  logic         op_valid = 1'b0;
  logic         op_ready;
  logic         core_stall = 1'b0;
  logic [2:0]   op_code = '0;
  logic [3:0]   op_acc = '0;
  logic [3:0]   op_a_exp = '0;
  logic [3:0]   op_b_exp = '0;
  logic [511:0] op_a_data = '0;
  logic [511:0] op_b_data = '0;
  logic         res_valid;
  logic [3:0]   res_exp;
  logic [511:0] res_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  cbfp_array dut (.*);

  // bus ready
  // The slave drives hready only in its own data phase, as the interconnect
  // would, so hready stays defined while hreadyout is still X.
  logic data_phase = 1'b0;

  assign hready = data_phase ? hreadyout : 1'b1;

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
    end else if (hready) begin
      data_phase <= hsel && htrans[1];
    end
  end

  // checked outputs
  // op_ready and res_valid from the third clk edge after rst_n falls,
  // hreadyout and hresp from the third hclk edge after hresetn falls, at
  // every change and every falling edge. res_data, res_exp and hrdata are
  // data and may hold X until written. scan_out is not checked.
  int compute_edges = 0;
  int fabric_edges = 0;
  logic compute_armed;
  logic fabric_armed;

  always @(posedge clk) begin
    if (!rst_n && compute_edges < 3) begin
      compute_edges <= compute_edges + 1;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn && fabric_edges < 3) begin
      fabric_edges <= fabric_edges + 1;
    end
  end

  assign compute_armed = compute_edges == 3;
  assign fabric_armed = fabric_edges == 3;

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("FOUR STATE FAIL: %s %s at %0.3f ns", name, value === 1'bz ? "Z" : "X", $realtime);
      $fatal(1);
    end
  endtask

  always @(op_ready) if (compute_armed) check("op_ready", op_ready);
  always @(res_valid) if (compute_armed) check("res_valid", res_valid);
  always @(hreadyout) if (fabric_armed) check("hreadyout", hreadyout);
  always @(hresp) if (fabric_armed) check("hresp", hresp);

  always @(negedge clk) begin
    if (compute_armed) begin
      check("op_ready", op_ready);
      check("res_valid", res_valid);
    end
  end

  always @(negedge hclk) begin
    if (fabric_armed) begin
      check("hreadyout", hreadyout);
      check("hresp", hresp);
    end
  end

  // control conditions
  // Icarus takes the else branch of an if whose condition is X, matches no
  // case item on X and skips a write to an X index, so an X that should
  // reach a control register can vanish before the outputs. The conditions,
  // selectors and indices of those statements are checked themselves, with
  // the control registers, whenever their domain is out of reset. The checks
  // start at the third edge of each clock whatever the resets do, so that a
  // reset that never came is caught too.
  int compute_clock_edges = 0;
  int fabric_clock_edges = 0;

  always @(posedge clk) begin
    if (compute_clock_edges < 3) begin
      compute_clock_edges <= compute_clock_edges + 1;
    end
  end

  always @(posedge hclk) begin
    if (fabric_clock_edges < 3) begin
      fabric_clock_edges <= fabric_clock_edges + 1;
    end
  end

  task automatic check_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      $display("FOUR STATE FAIL: %s unknown (%b) at %0.3f ns", name, value, $realtime);
      $fatal(1);
    end
  endtask

  always @(negedge clk) begin
    if (compute_clock_edges == 3) begin
      check("compute reset", dut.compute_reset_n);
    end
    if (compute_clock_edges == 3 && dut.compute_reset_n) begin
      // sequencer
      check("sequencer advance", !dut.sequencer.hold);
      check("sequencer first stall", dut.sequencer.stall_first);
      check_known("sequencer port state", {dut.sequencer.port_valid, dut.sequencer.port_issue,
                                           dut.sequencer.issue_valid, dut.sequencer.hazard,
                                           dut.sequencer.clear_pending});
      check_known("sequencer history", dut.sequencer.history_valid);

      // pipeline copy
      check_known("tracking stage valid bits", {dut.tracking.t1_valid, dut.tracking.m1_valid,
                                                dut.tracking.m2_valid, dut.tracking.r_valid,
                                                dut.tracking.s_valid, dut.tracking.d_valid,
                                                dut.tracking.l_valid});
      check("tracking drain", dut.tracking.drain_valid);

      // exponent file
      check("exponent x1 valid", dut.exponent.x1_valid);
      check("exponent clear", dut.exponent.clear_done);
      check_known("exponent empty flags", dut.exponent.empty);
      if (dut.exponent.advance && dut.exponent.m2_valid) begin
        check_known("exponent empty write index", dut.exponent.m2_acc);
      end
      if (dut.exponent.advance && dut.exponent.m1_valid) begin
        check_known("exponent entry read index", dut.exponent.m1_acc);
      end
      if (dut.exponent.advance && dut.exponent.x1_valid) begin
        check_known("exponent write index", dut.exponent.x1_acc);
      end

      // registers and compute side of the crossing
      check_known("registers control", {dut.registers.enable, dut.registers.clear_request});
      check("registers control write", dut.registers.control_write);
      check_known("registers counter enables", dut.registers.counting);
      check_known("handshake compute side", {dut.handshake.request_seen, dut.handshake.acknowledge,
                                             dut.handshake.access});
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar row = 0; row < 4; row++) begin : g_row
      always @(negedge clk) begin
        if (compute_clock_edges == 3 && dut.compute_reset_n) begin
          check_known($sformatf("tile (%0d, %0d) stall and stage valid bits", column, row),
                      {dut.g_column[column].g_row[row].tile.hold,
                       dut.g_column[column].g_row[row].tile.t1_update,
                       dut.g_column[column].g_row[row].tile.t1_drain,
                       dut.g_column[column].g_row[row].tile.m1_update,
                       dut.g_column[column].g_row[row].tile.m1_drain,
                       dut.g_column[column].g_row[row].tile.m2_update,
                       dut.g_column[column].g_row[row].tile.m2_drain,
                       dut.g_column[column].g_row[row].tile.r_update,
                       dut.g_column[column].g_row[row].tile.r_drain,
                       dut.g_column[column].g_row[row].tile.s_update,
                       dut.g_column[column].g_row[row].tile.d_update});
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_clock_edges == 3 && hresetn) begin
      // fabric side of the crossing
      check_known("handshake fabric side", {dut.handshake.request, dut.handshake.cancel,
                                            dut.handshake.start, dut.handshake.fabric_done,
                                            dut.handshake.acknowledge_seen});

      // slave state and its next-state conditions
      check_known("slave state", dut.ahb.state);
      check("slave taken", dut.ahb.taken);
      check("slave compute reset", dut.ahb.compute_reset_n);
      if (dut.ahb.taken) begin
        check_known("slave decode", {dut.ahb.legal, dut.ahb.crossing});
      end
      check_known("slave read data loads", {dut.ahb.taken && dut.ahb.identification && !dut.ahb.hwrite,
                                            dut.ahb.fabric_done && !dut.ahb.request_write});
    end
  end

  task automatic fail(input string message);
    $display("FOUR STATE FAIL: %s at %0.3f ns", message, $realtime);
    $fatal(1);
  endtask

  // AHB-Lite master, one transfer at a time
  task automatic bus_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    @(posedge hclk);
    #DRIVE_DELAY;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;

    do @(posedge hclk); while (hready !== 1'b1);
    #DRIVE_DELAY;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write_data;

    do @(posedge hclk); while (hready !== 1'b1);
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;

    bus_access(1'b1, address, data, unused, error);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    bus_access(1'b0, address, '0, data, error);
  endtask

  // operand port
  task automatic operate(input logic [2:0] code, input logic [3:0] acc);
    @(posedge clk);
    #DRIVE_DELAY;
    op_valid = 1'b1;
    op_code = code;
    op_acc = acc;
    op_a_exp = 4'd3;
    op_b_exp = 4'd5;
    for (int lane = 0; lane < 16; lane++) begin
      op_a_data[32*lane +: 32] = {16'(1000 * lane + 77), 16'(-300 * lane - 5)};
      op_b_data[32*lane +: 32] = {16'(-20 * lane + 4000), 16'(150 * lane + 9)};
    end

    do @(posedge clk); while (op_ready !== 1'b1);
    #DRIVE_DELAY;
    op_valid = 1'b0;
  endtask

  task automatic operate_disabled();
    @(posedge clk);
    #DRIVE_DELAY;
    op_valid = 1'b1;
    op_code = CODE_MULTIPLY_ADD;
    @(posedge clk);
    if (op_ready !== 1'b0) begin
      fail("op_ready high while disabled");
    end
    #DRIVE_DELAY;
    op_valid = 1'b0;
  endtask

  // results
  int results = 0;

  always @(posedge clk) begin
    if (res_valid === 1'b1) begin
      results <= results + 1;
    end
  end

  // release order
  string order = "together";
  realtime compute_release;
  realtime fabric_release;

  initial begin
    void'($value$plusargs("release=%s", order));
    compute_release = RESET_LENGTH;
    fabric_release = RESET_LENGTH;
    if (order == "fabric") begin
      compute_release = RESET_LENGTH + RESET_GAP;
    end else if (order == "compute") begin
      fabric_release = RESET_LENGTH + RESET_GAP;
    end else if (order != "together") begin
      fail($sformatf("unknown release order %s", order));
    end
    $display("release %s: rst_n at %0.1f ns, hresetn at %0.1f ns", order, compute_release, fabric_release);

    fork
      begin
        #compute_release;
        rst_n = 1'b1;
      end
      begin
        #fabric_release;
        hresetn = 1'b1;
      end
    join_none
  end

  // sequence
  logic [31:0] data;
  logic        error;
  int          error_responses = 0;

  initial begin
    #2000;
    fail("timeout");
  end

  initial begin
    #(RESET_LENGTH + 1.0);

    // one side still in reset
    if (order == "fabric") begin
      bus_read(ADDRESS_ID, data, error);
      bus_write(ADDRESS_CONTROL, 32'h1, error);
      error_responses += error;
    end
    if (order == "compute") begin
      repeat (8) operate_disabled();
    end
    wait (rst_n && hresetn);
    repeat (8) @(posedge hclk);

    // registers
    bus_read(ADDRESS_ID, data, error);
    if (data !== ID_VALUE || error) begin
      fail($sformatf("ID read %h", data));
    end
    bus_write(ADDRESS_CONTROL, 32'h1, error);
    if (error) begin
      fail("enable write ERROR");
    end
    bus_read(ADDRESS_CONTROL, data, error);
    if (data !== 32'h1) begin
      fail($sformatf("CONTROL read %h", data));
    end
    bus_read(ADDRESS_UNMAPPED, data, error);
    error_responses += error;

    // operations
    operate(CODE_MULTIPLY_ADD, 4'd0);
    operate(CODE_MULTIPLY_ADD, 4'd1);
    operate(CODE_DRAIN, 4'd0);
    @(posedge clk);
    #DRIVE_DELAY;
    core_stall = 1'b1;
    repeat (3) @(posedge clk);
    #DRIVE_DELAY;
    core_stall = 1'b0;
    repeat (40) @(posedge clk);
    if (results != 1) begin
      fail($sformatf("%0d results after one drain", results));
    end

    bus_read(ADDRESS_STATUS, data, error);
    bus_read(ADDRESS_ISSUED, data, error);
    if (data !== 32'd3) begin
      fail($sformatf("ISSUED read %h", data));
    end
    if (error_responses == 0) begin
      fail("no ERROR response seen");
    end

    repeat (IDLE_CYCLES) @(posedge clk);
    $display("FOUR STATE PASS");
    $finish(0);
  end

endmodule
