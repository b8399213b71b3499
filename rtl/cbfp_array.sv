// The Orpine-CBFP lane array: 16 tiles in four columns of four, and the top
// control. Lane 4c + r is the tile in column c and row r, row 0 to the south.
// Operands enter the row-0 tiles and climb each column through the tiles'
// feedthroughs, and results come down the same way into the result register.
// The top sequences the operations, closes the block-exponent loop over the
// tiles' redundant sign counts and holds the AHB-Lite registers.

module cbfp_array #(
  parameter  int ACCUMULATORS = 16,
  localparam int INDEX_BITS = $clog2(ACCUMULATORS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  input  logic                  op_valid,
  output logic                  op_ready,
  input  logic                  core_stall,
  input  logic [2:0]            op_code,
  input  logic [INDEX_BITS-1:0] op_acc,
  input  logic [3:0]            op_a_exp,
  input  logic [3:0]            op_b_exp,
  input  logic [511:0]          op_a_data,
  input  logic [511:0]          op_b_data,

  output logic                  res_valid,
  output logic [3:0]            res_exp,
  output logic [511:0]          res_data,

  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,

  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains 16 to 20 run through the top's own flops, stitched in the layout
  input  logic [20:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]           scan_out
);

  // resets
  logic compute_reset_n;
  logic compute_reset_seen_n;

  cbfp_reset_sync compute_reset (
    .clock       (clk),
    .raw_reset_n (rst_n),
    .reset_n     (compute_reset_n)
  );

  cbfp_reset_sync compute_reset_fabric (
    .clock       (hclk),
    .raw_reset_n (rst_n),
    .reset_n     (compute_reset_seen_n)
  );

  // sequencer and port register P
  logic                  enable;
  logic                  clear_request;
  logic                  clear_pending;
  logic                  clear_done;
  logic                  pipeline_busy;
  logic                  stall_first;
  logic                  hold;
  logic                  advance;
  logic                  port_valid;
  logic                  issue_valid;
  logic [2:0]            issue_code;
  logic [INDEX_BITS-1:0] issue_acc;
  logic [4:0]            issue_exp;
  logic [511:0]          issue_a_data;
  logic [511:0]          issue_b_data;
  logic                  count_issue;
  logic                  count_drain;
  logic                  count_hazard;

  cbfp_sequencer #(
    .ACCUMULATORS (ACCUMULATORS)
  ) sequencer (
    .clk           (clk),
    .reset_n       (compute_reset_n),
    .scan_en       (scan_en),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .core_stall    (core_stall),
    .op_code       (op_code),
    .op_acc        (op_acc),
    .op_a_exp      (op_a_exp),
    .op_b_exp      (op_b_exp),
    .op_a_data     (op_a_data),
    .op_b_data     (op_b_data),
    .enable        (enable),
    .clear_request (clear_request),
    .pipeline_busy (pipeline_busy),
    .clear_pending (clear_pending),
    .clear_done    (clear_done),
    .stall_first   (stall_first),
    .hold          (hold),
    .port_valid    (port_valid),
    .issue_valid   (issue_valid),
    .issue_code    (issue_code),
    .issue_acc     (issue_acc),
    .issue_exp     (issue_exp),
    .issue_a_data  (issue_a_data),
    .issue_b_data  (issue_b_data),
    .count_issue   (count_issue),
    .count_drain   (count_drain),
    .count_hazard  (count_hazard)
  );

  assign advance = !hold;

  // tile pipeline copy
  logic                  entry_empty;
  logic [5:0]            entry_exp;
  logic [3:0]            entry_result_exp;
  logic [3:0]            column_empty;
  logic [3:0][6:0]       column_shift;
  logic [3:0][3:0]       column_result_exp;
  logic                  m1_valid;
  logic [INDEX_BITS-1:0] m1_acc;
  logic                  m2_valid;
  logic                  m2_drain;
  logic [INDEX_BITS-1:0] m2_acc;
  logic                  drain_valid;
  logic [3:0]            drain_result_exp;
  logic                  l_valid;
  logic [INDEX_BITS-1:0] l_acc;
  logic [4:0]            l_frame;
  logic                  tracking_busy;
  logic                  x1_valid;

  cbfp_tracking #(
    .ACCUMULATORS (ACCUMULATORS)
  ) tracking (
    .clk              (clk),
    .reset_n          (compute_reset_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .issue_valid      (issue_valid),
    .issue_code       (issue_code),
    .issue_acc        (issue_acc),
    .issue_exp        (issue_exp),
    .entry_empty      (entry_empty),
    .entry_exp        (entry_exp),
    .entry_result_exp (entry_result_exp),
    .m1_valid         (m1_valid),
    .m1_acc           (m1_acc),
    .m2_valid         (m2_valid),
    .m2_drain         (m2_drain),
    .m2_acc           (m2_acc),
    .drain_valid      (drain_valid),
    .drain_result_exp (drain_result_exp),
    .l_valid          (l_valid),
    .l_acc            (l_acc),
    .l_frame          (l_frame),
    .busy             (tracking_busy)
  );

  assign pipeline_busy = tracking_busy || x1_valid;

  // block-exponent loop
  logic [95:0] lane_count;

  cbfp_exponent #(
    .ACCUMULATORS (ACCUMULATORS)
  ) exponent (
    .clk               (clk),
    .reset_n           (compute_reset_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .lane_count        (lane_count),
    .m1_valid          (m1_valid),
    .m1_acc            (m1_acc),
    .m2_valid          (m2_valid),
    .m2_drain          (m2_drain),
    .m2_acc            (m2_acc),
    .l_valid           (l_valid),
    .l_acc             (l_acc),
    .l_frame           (l_frame),
    .clear_done        (clear_done),
    .x1_valid          (x1_valid),
    .entry_empty       (entry_empty),
    .entry_exp         (entry_exp),
    .entry_result_exp  (entry_result_exp),
    .column_empty      (column_empty),
    .column_shift      (column_shift),
    .column_result_exp (column_result_exp)
  );

  // tile array
  logic [31:0]  lane_saturated;
  logic [511:0] lane_result;

  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar row = 0; row < 4; row++) begin : g_row
      localparam int LANE = 4 * column + row;

      logic [127:0] south_a;
      logic [127:0] south_b;
      logic [95:0]  north_res;
      /* verilator lint_off UNUSEDSIGNAL */
      // outputs left open at the edges of the array
      logic [127:0] south_res;
      logic [95:0]  north_a;
      logic [95:0]  north_b;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [3:0]   tile_scan_in;
      logic [3:0]   tile_scan_out;

      // feedthrough slots
      // Slot 3 above row 0 and the north row's results have no lane behind them.
      if (row == 0) begin : g_south
        assign south_a = issue_a_data[128*column +: 128];
        assign south_b = issue_b_data[128*column +: 128];
        assign tile_scan_in = scan_in[4*column +: 4];
      end else begin : g_above
        assign south_a = {32'd0, g_row[row-1].north_a};
        assign south_b = {32'd0, g_row[row-1].north_b};
        assign tile_scan_in = g_row[row-1].tile_scan_out;
      end

      if (row == 3) begin : g_north
        assign north_res = '0;
      end else begin : g_below
        assign north_res = g_row[row+1].south_res[95:0];
      end

      // The tile is hardened at its own default, which equals ACCUMULATORS.
      cbfp_tile tile (
        .clk            (clk),
        .rst_n          (compute_reset_n),
        .ctl_valid      (issue_valid),
        .ctl_code       (issue_code),
        .ctl_acc        (issue_acc),
        .ctl_exp        (issue_exp),
        .ctl_stall      (stall_first),
        .ctl_empty      (column_empty[column]),
        .ctl_shift      (column_shift[column]),
        .ctl_result_exp (column_result_exp[column]),
        .lane_count     (lane_count[6*LANE +: 6]),
        .lane_sat       (lane_saturated[2*LANE +: 2]),
        .south_a        (south_a),
        .south_b        (south_b),
        .south_res      (south_res),
        .north_a        (north_a),
        .north_b        (north_b),
        .north_res      (north_res),
        .scan_en        (scan_en),
        .scan_in        (tile_scan_in),
        .scan_out       (tile_scan_out)
      );
    end

    assign lane_result[128*column +: 128] = g_row[0].south_res;
    assign scan_out[4*column +: 4] = g_row[3].tile_scan_out;
  end

  assign scan_out[20:16] = '0;

  // result port register Q
  logic [5:0] saturated_count;

  cbfp_result result (
    .clk              (clk),
    .reset_n          (compute_reset_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .drain_valid      (drain_valid),
    .drain_result_exp (drain_result_exp),
    .lane_result      (lane_result),
    .lane_saturated   (lane_saturated),
    .res_valid        (res_valid),
    .res_exp          (res_exp),
    .res_data         (res_data),
    .saturated_count  (saturated_count)
  );

  // configuration registers
  logic        access;
  logic        access_write;
  logic [3:0]  access_address;
  logic [1:0]  access_data;
  logic [31:0] read_data;
  logic        busy;

  assign busy = port_valid || pipeline_busy || res_valid;

  cbfp_registers registers (
    .clk             (clk),
    .reset_n         (compute_reset_n),
    .scan_en         (scan_en),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_data),
    .enable          (enable),
    .clear_request   (clear_request),
    .clear_pending   (clear_pending),
    .busy            (busy),
    .hold            (hold),
    .count_issue     (count_issue),
    .count_drain     (count_drain),
    .count_hazard    (count_hazard),
    .saturated_count (saturated_count)
  );

  // clock crossing
  logic        start;
  logic        request_write;
  logic [3:0]  request_address;
  logic [1:0]  request_data;
  logic        fabric_idle;
  logic        fabric_done;
  logic [31:0] response_data;

  cbfp_handshake handshake (
    .hclk            (hclk),
    .fabric_reset_n  (hresetn),
    .cancel          (!compute_reset_seen_n),
    .start           (start),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .fabric_idle     (fabric_idle),
    .fabric_done     (fabric_done),
    .response_data   (response_data),
    .clk             (clk),
    .compute_reset_n (compute_reset_n),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_data)
  );

  // AHB-Lite slave
  cbfp_ahb #(
    .ACCUMULATORS (ACCUMULATORS)
  ) ahb (
    .hclk            (hclk),
    .reset_n         (hresetn),
    .compute_reset_n (compute_reset_seen_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .start           (start),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .fabric_idle     (fabric_idle),
    .fabric_done     (fabric_done),
    .response_data   (response_data)
  );

endmodule
