// Reset synchronizer, asserting and releasing on the clock edge

module cbfp_reset_sync (
  input  logic clock,
  input  logic raw_reset_n,
  output logic reset_n
);

  logic first_stage;

  always_ff @(posedge clock) begin
    first_stage <= raw_reset_n;
    reset_n <= first_stage;
  end

endmodule
