// AHB-Lite slave of the configuration registers. ID is answered at once in
// the fabric domain, and so are writes to ID and STATUS, which are dropped.
// Every other access, a write to a counter among them, crosses to the
// compute domain through the handshake, and gets ERROR while the compute
// domain is in reset as seen from here. The state register is the pair
// {hresp, hreadyout}.

module cbfp_ahb #(
  parameter int ACCUMULATORS = 16
) (
  input  logic        hclk,
  input  logic        reset_n,
  input  logic        compute_reset_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // SEQ is taken as NONSEQ, CONTROL has two bits and a counter write
  // carries no data
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        start,
  output logic        request_write,
  output logic [3:0]  request_address,
  output logic [1:0]  request_data,
  input  logic        fabric_idle,
  input  logic        fabric_done,
  input  logic [31:0] response_data
);

  localparam logic [31:0] IDENTIFICATION = {16'hCBF0, 8'h02, 8'(ACCUMULATORS)};

  typedef enum logic [1:0] {
    WAITING      = 2'b00,
    IDLE         = 2'b01,
    ERROR_FIRST  = 2'b10,
    ERROR_SECOND = 2'b11
  } state_t;

  state_t     state;
  state_t     next_state;
  state_t     from_idle;
  logic       accept;
  logic       taken;
  logic [3:0] word;
  logic       legal;
  logic       mapped;
  logic       identification;
  logic       crossing;

  // address decode
  assign accept = hsel && hready && htrans[1];
  assign word = haddr[5:2];
  assign identification = word == 4'h0;
  assign mapped = word <= 4'h2 || word >= 4'h4 && word <= 4'h8;
  assign legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && haddr[11:6] == 6'd0 && mapped;
  // A write crosses for CONTROL and for the five counters, which it clears.
  assign crossing = hwrite ? word == 4'h1 || word >= 4'h4 && word <= 4'h8 : !identification;

  assign taken = accept && hreadyout;

  // response to an address phase
  always_comb begin
    if (!taken) begin
      from_idle = IDLE;
    end else if (!legal) begin
      from_idle = ERROR_FIRST;
    end else if (!crossing) begin
      from_idle = IDLE;
    end else if (!compute_reset_n) begin
      from_idle = ERROR_FIRST;
    end else begin
      from_idle = WAITING;
    end
  end

  always_comb begin
    case (state)
      IDLE, ERROR_SECOND: begin
        next_state = from_idle;
      end
      WAITING: begin
        if (!compute_reset_n) begin
          next_state = ERROR_FIRST;
        end else if (fabric_done) begin
          next_state = IDLE;
        end else begin
          next_state = WAITING;
        end
      end
      ERROR_FIRST: begin
        next_state = ERROR_SECOND;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  assign hreadyout = state[0];
  assign hresp = state[1];

  // access held for the crossing
  always_ff @(posedge hclk) begin
    if (taken) begin
      request_write <= hwrite;
      request_address <= word;
    end
  end

  assign start = state == WAITING && fabric_idle;
  assign request_data = hwdata[1:0];

  // read data
  always_ff @(posedge hclk) begin
    if (taken && identification && !hwrite) begin
      hrdata <= IDENTIFICATION;
    end else if (fabric_done && !request_write) begin
      hrdata <= response_data;
    end else if (!reset_n) begin
      hrdata <= '0;
    end
  end

endmodule
