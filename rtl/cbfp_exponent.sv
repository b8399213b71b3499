// Block-exponent file and the two top stages of the exponent loop. X1
// registers the smallest redundant sign count of each row, and X2 takes the
// smallest of the rows and writes E_k (held as E_k + 7) and s_k for the
// update that left L. The entry register reads the file for the tracking
// pipeline, with the entry that X2 writes at the same edge bypassed in, and
// one copy of its tile fields for each column drives that column's stage R.

module cbfp_exponent #(
  parameter  int ACCUMULATORS = 16,
  localparam int INDEX_BITS = $clog2(ACCUMULATORS)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic [95:0]           lane_count,

  input  logic                  m1_valid,
  input  logic [INDEX_BITS-1:0] m1_acc,
  input  logic                  m2_valid,
  input  logic                  m2_drain,
  input  logic [INDEX_BITS-1:0] m2_acc,
  input  logic                  l_valid,
  input  logic [INDEX_BITS-1:0] l_acc,
  input  logic [4:0]            l_frame,
  input  logic                  clear_done,

  output logic                  x1_valid,
  output logic                  entry_empty,
  output logic [5:0]            entry_exp,
  output logic [3:0]            entry_result_exp,

  // stage R inputs of the tiles, one copy for each column
  output logic [3:0]            column_empty,
  output logic [3:0][6:0]       column_shift,
  output logic [3:0][3:0]       column_result_exp
);

  // biased codes of E_k = -7, 8 and 31
  localparam logic [5:0] EXP_LOW = 6'd0;
  localparam logic [5:0] EXP_RESULT_HIGH = 6'd15;
  localparam logic [5:0] EXP_HIGH = 6'd38;

  // One-hot pick of the smallest of four counts, the lower row on a tie.
  // All six compares run side by side, so the pick is one compare deep.
  function automatic logic [3:0] smallest(input logic [3:0][5:0] value);
    logic at_most_01;
    logic at_most_02;
    logic at_most_03;
    logic at_most_12;
    logic at_most_13;
    logic at_most_23;
    at_most_01 = value[0] <= value[1];
    at_most_02 = value[0] <= value[2];
    at_most_03 = value[0] <= value[3];
    at_most_12 = value[1] <= value[2];
    at_most_13 = value[1] <= value[3];
    at_most_23 = value[2] <= value[3];
    smallest[0] = at_most_01 && at_most_02 && at_most_03;
    smallest[1] = !at_most_01 && at_most_12 && at_most_13;
    smallest[2] = !at_most_02 && !at_most_12 && at_most_23;
    smallest[3] = !at_most_03 && !at_most_13 && !at_most_23;
  endfunction

  // X1: row minima
  logic [3:0][5:0]       row_minimum;
  logic [3:0][5:0]       x1_row;
  logic [INDEX_BITS-1:0] x1_acc;
  logic [5:0]            x1_base;
  logic signed [6:0]     x1_low_shift;
  logic signed [6:0]     x1_high_shift;
  logic                  x1_clock;

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic [3:0][5:0] count;
    logic [3:0]      pick;

    for (genvar column = 0; column < 4; column++) begin : g_count
      assign count[column] = lane_count[6*(4*column+row) +: 6];
    end

    assign pick = smallest(count);

    always_comb begin
      row_minimum[row] = '0;
      for (int column = 0; column < 4; column++) begin
        row_minimum[row] |= pick[column] ? count[column] : 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      x1_valid <= 1'b0;
    end else if (advance) begin
      x1_valid <= l_valid;
    end
  end

  cbfp_clock_gate x1_gate (
    .clock       (clk),
    .enable      (advance && l_valid),
    .test_enable (scan_en),
    .gated_clock (x1_clock)
  );

  // The frame arrives early, so X1 also forms F' + 9 and the shifts that
  // go with the two clamps, taking them off the X2 path.
  always_ff @(posedge x1_clock) begin
    x1_row <= row_minimum;
    x1_acc <= l_acc;
    x1_base <= 6'(l_frame) + 6'd9;
    x1_low_shift <= 7'(l_frame) + 7'sd7;
    x1_high_shift <= 7'(l_frame) - 7'sd31;
  end

  // X2: new entry
  // Each row's candidate is worked out in parallel with the minimum, and
  // the row with the smallest count supplies the entry.
  logic [3:0]        row_pick;
  logic [5:0]        row_exp [4];
  logic signed [6:0] row_shift [4];
  logic [3:0]        row_result_exp [4];
  logic [5:0]        new_exp;
  logic signed [6:0] new_shift;
  logic [3:0]        new_result_exp;

  assign row_pick = smallest(x1_row);

  for (genvar row = 0; row < 4; row++) begin : g_candidate
    logic signed [6:0] difference;
    logic              below;
    logic              above;

    assign difference = signed'(7'(x1_base)) - signed'(7'(x1_row[row]));
    assign below = difference < 0;
    assign above = difference > 7'sd38;

    assign row_exp[row] = below ? EXP_LOW : above ? EXP_HIGH : difference[5:0];
    assign row_shift[row] = below ? x1_low_shift : above ? x1_high_shift : signed'(7'(x1_row[row])) - 7'sd2;
    assign row_result_exp[row] = below ? 4'd0 : difference > 7'sd15 ? 4'd15 : difference[3:0];
  end

  always_comb begin
    new_exp = '0;
    new_shift = '0;
    new_result_exp = '0;
    for (int row = 0; row < 4; row++) begin
      new_exp |= row_pick[row] ? row_exp[row] : 6'd0;
      new_shift |= row_pick[row] ? row_shift[row] : 7'sd0;
      new_result_exp |= row_pick[row] ? row_result_exp[row] : 4'd0;
    end
  end

  // exponent file
  logic [5:0]              file_exp [ACCUMULATORS];
  logic signed [6:0]       file_shift [ACCUMULATORS];
  logic [ACCUMULATORS-1:0] empty;

  for (genvar index = 0; index < ACCUMULATORS; index++) begin : g_entry
    logic              write_clock;
    logic [5:0]        stored_exp;
    logic signed [6:0] stored_shift;

    cbfp_clock_gate write_gate (
      .clock       (clk),
      .enable      (advance && x1_valid && x1_acc == INDEX_BITS'(index)),
      .test_enable (scan_en),
      .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock) begin
      stored_exp <= new_exp;
      stored_shift <= new_shift;
    end

    assign file_exp[index] = stored_exp;
    assign file_shift[index] = stored_shift;
  end

  // A drain marks its accumulator empty in R and an update clears the mark.
  always_ff @(posedge clk) begin
    if (!reset_n || clear_done) begin
      empty <= '1;
    end else if (advance && m2_valid) begin
      empty[m2_acc] <= m2_drain;
    end
  end

  // entry register for stage R
  logic              bypass;
  logic [5:0]        read_exp;
  logic [3:0]        read_result_exp;
  logic              load_entry;
  logic              next_empty;
  logic signed [6:0] next_shift;
  logic [3:0]        next_result_exp;

  assign bypass = x1_valid && x1_acc == m1_acc;
  assign read_exp = file_exp[m1_acc];
  assign read_result_exp = read_exp > EXP_RESULT_HIGH ? 4'd15 : read_exp[3:0];

  assign load_entry = advance && m1_valid;
  assign next_empty = empty[m1_acc];
  assign next_shift = bypass ? new_shift : file_shift[m1_acc];
  assign next_result_exp = next_empty ? 4'd0 : bypass ? new_result_exp : read_result_exp;

  // Enables rather than clock gates: the tiles take the entry late in their
  // cycle, and behind a gate it was clocked up to 140 ps after the top's
  // other registers.
  always_ff @(posedge clk) begin
    if (load_entry) begin
      entry_empty <= next_empty;
      entry_exp <= bypass ? new_exp : read_exp;
      entry_result_exp <= next_result_exp;
    end
  end

  // Column copies
  //
  // One register for all 16 tiles took 682 ps to reach the far tile's
  // ctl_shift in array-route-4, against the 300 ps budget of the tiles'
  // control inputs. Each column's copy takes the same value at the same
  // edge and drives the four tiles of its column only. The keep attribute
  // stops synthesis from merging the copies into one register.
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic              copy_empty;
    logic signed [6:0] copy_shift;
    logic [3:0]        copy_result_exp;

    (* keep *)
    always_ff @(posedge clk) begin
      if (load_entry) begin
        copy_empty <= next_empty;
        copy_shift <= next_shift;
        copy_result_exp <= next_result_exp;
      end
    end

    assign column_empty[column] = copy_empty;
    assign column_shift[column] = copy_shift;
    assign column_result_exp[column] = copy_result_exp;
  end

endmodule
