// Request and acknowledge crossing between hclk and clk. The fabric side
// holds the access in registers and raises request; the compute side acts
// once on the synchronized request, holds the read data and raises
// acknowledge, and both return to low in turn (four phases). Held data
// registers take no reset, so that a reset of one side never changes data
// the other side may be sampling.

module cbfp_handshake (
  input  logic        hclk,
  input  logic        fabric_reset_n,
  input  logic        cancel,
  input  logic        start,
  input  logic        request_write,
  input  logic [3:0]  request_address,
  input  logic [1:0]  request_data,
  output logic        fabric_idle,
  output logic        fabric_done,
  output logic [31:0] response_data,

  input  logic        clk,
  input  logic        compute_reset_n,
  output logic        access,
  output logic        access_write,
  output logic [3:0]  access_address,
  output logic [1:0]  access_data,
  input  logic [31:0] read_data
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  // fabric side
  // After either reset the fabric starts nothing until it sees acknowledge
  // low, which ends any handshake the compute side is still finishing.
  assign fabric_idle = !request && !acknowledge_seen;
  assign fabric_done = request && acknowledge_seen;

  always_ff @(posedge hclk) begin
    if (!fabric_reset_n || cancel) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (fabric_done) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  cbfp_sync acknowledge_sync (
    .clock             (hclk),
    .data              (acknowledge),
    .data_synchronized (acknowledge_seen)
  );

  // compute side
  cbfp_sync request_sync (
    .clock             (clk),
    .data              (request),
    .data_synchronized (request_seen)
  );

  // A compute reset clears acknowledge while the fabric, which sees the
  // reset two hclk edges later, may still hold request and load hrdata from
  // response_data. No access starts in reset, so the data stays held until
  // the fabric has dropped the request.
  assign access = request_seen && !acknowledge && compute_reset_n;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      response_data <= read_data;
    end
  end

endmodule
