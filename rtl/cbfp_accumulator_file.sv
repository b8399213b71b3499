// Accumulator mantissas and frames, one clock gate per entry

module cbfp_accumulator_file #(
  parameter int ENTRIES = 8,
  localparam int IB = $clog2(ENTRIES)
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          write_enable,
  input  logic [IB-1:0] write_index,
  input  logic [79:0]   write_mantissa,
  input  logic [4:0]    write_frame,
  input  logic [IB-1:0] mantissa_index,
  output logic [79:0]   mantissa,
  input  logic [IB-1:0] frame_index,
  output logic [4:0]    frame
);

  logic [79:0] selected_mantissa [ENTRIES];
  logic [4:0]  selected_frame [ENTRIES];

  for (genvar k = 0; k < ENTRIES; k++) begin : entry
    logic        entry_clock;
    logic [79:0] stored_mantissa;
    logic [4:0]  stored_frame;

    cbfp_clock_gate gate (
      .clock       (clk),
      .enable      (write_enable & (write_index == IB'(k))),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_mantissa <= write_mantissa;
      stored_frame <= write_frame;
    end

    assign selected_mantissa[k] = {80{mantissa_index == IB'(k)}} & stored_mantissa;
    assign selected_frame[k] = {5{frame_index == IB'(k)}} & stored_frame;
  end

  // Read ports
  always_comb begin
    mantissa = 80'd0;
    frame = 5'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      mantissa = mantissa | selected_mantissa[k];
      frame = frame | selected_frame[k];
    end
  end

endmodule
