// Compute-domain configuration registers and event counters

module cbfp_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        access,
  input  logic        access_write,
  input  logic [3:0]  access_address,
  input  logic [1:0]  access_data,
  output logic [31:0] read_data,

  output logic        enable,
  output logic        clear_request,
  input  logic        clear_pending,
  input  logic        busy,
  input  logic        hold,

  input  logic        count_issue,
  input  logic        count_drain,
  input  logic        count_hazard,
  input  logic [5:0]  saturated_count
);

  // word addresses
  localparam logic [3:0] ADDRESS_CONTROL = 4'h1;
  localparam logic [3:0] ADDRESS_STATUS = 4'h2;
  localparam logic [3:0] ADDRESS_ISSUED = 4'h4;
  localparam logic [3:0] ADDRESS_DRAINS = 4'h5;
  localparam logic [3:0] ADDRESS_HAZARDS = 4'h6;
  localparam logic [3:0] ADDRESS_STALLS = 4'h7;
  localparam logic [3:0] ADDRESS_SATURATED = 4'h8;

  localparam int COUNTERS = 5;

  logic                control_write;
  logic                counter_clear;
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         increment [COUNTERS];
  logic [COUNTERS-1:0] counting;

  // control
  assign control_write = access && access_write && access_address == ADDRESS_CONTROL;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      if (control_write) begin
        enable <= access_data[0];
      end
      clear_request <= control_write && access_data[1];
    end
  end

  // counters
  // A write to any counter sets all five to 0 at the same edge, and an
  // event in that cycle is not counted.
  assign counter_clear = access && access_write
    && access_address >= ADDRESS_ISSUED && access_address <= ADDRESS_SATURATED;

  // Each counter clocks only when it counts. Its gate also opens in reset
  // and on a clear, because both are synchronous.
  assign increment[0] = 32'(count_issue);
  assign increment[1] = 32'(count_drain);
  assign increment[2] = 32'(count_hazard);
  assign increment[3] = 32'(hold);
  assign increment[4] = 32'(saturated_count);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count;

    assign counting[i] = |increment[i];

    cbfp_clock_gate counter_gate (
      .clock       (clk),
      .enable      (counting[i] || counter_clear || !reset_n),
      .test_enable (scan_en),
      .gated_clock (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!reset_n || counter_clear) begin
        count <= '0;
      end else begin
        count <= count + increment[i];
      end
    end

    assign counter[i] = count;
  end

  // read data
  always_comb begin
    case (access_address)
      ADDRESS_CONTROL:   read_data = {30'd0, clear_pending, enable};
      ADDRESS_STATUS:    read_data = {30'd0, hold, busy};
      ADDRESS_ISSUED:    read_data = counter[0];
      ADDRESS_DRAINS:    read_data = counter[1];
      ADDRESS_HAZARDS:   read_data = counter[2];
      ADDRESS_STALLS:    read_data = counter[3];
      ADDRESS_SATURATED: read_data = counter[4];
      default:           read_data = '0;
    endcase
  end

endmodule
