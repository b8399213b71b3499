// Result port register Q and the saturated-component count of each drain

module cbfp_result (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         drain_valid,
  input  logic [3:0]   drain_result_exp,
  input  logic [511:0] lane_result,
  input  logic [31:0]  lane_saturated,

  output logic         res_valid,
  output logic [3:0]   res_exp,
  output logic [511:0] res_data,
  output logic [5:0]   saturated_count
);

  logic        capture;
  logic [31:0] saturated;

  assign capture = advance && drain_valid;

  // A held edge clears res_valid, so each result shows for one cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= capture;
    end
  end

  // result data, loaded only by a drain
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic         column_clock;
    logic [127:0] data;
    logic [7:0]   column_saturated;

    cbfp_clock_gate data_gate (
      .clock       (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clock (column_clock)
    );

    always_ff @(posedge column_clock) begin
      data <= lane_result[128*column +: 128];
      column_saturated <= lane_saturated[8*column +: 8];
    end

    assign res_data[128*column +: 128] = data;
    assign saturated[8*column +: 8] = column_saturated;

    // res_exp leaves at the west end, beside column 0
    if (column == 0) begin : g_exp
      always_ff @(posedge column_clock) begin
        res_exp <= drain_result_exp;
      end
    end
  end

  // saturated components, one cycle behind Q
  logic [5:0] saturated_sum;

  always_comb begin
    saturated_sum = '0;
    for (int component = 0; component < 32; component++) begin
      saturated_sum += 6'(saturated[component]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !res_valid) begin
      saturated_count <= '0;
    end else begin
      saturated_count <= saturated_sum;
    end
  end

endmodule
