// Two-flop synchronizer for one level signal

module cbfp_sync (
  input  logic clock,
  input  logic data,
  output logic data_synchronized
);

  logic first_stage;

  always_ff @(posedge clock) begin
    first_stage <= data;
    data_synchronized <= first_stage;
  end

endmodule
