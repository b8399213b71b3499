// Constants and helpers shared by the cbfp_array testbench

package cbfp_bench_pkg;

  localparam int ACCUMULATORS = 16;
  localparam int INDEX_BITS = $clog2(ACCUMULATORS);
  localparam int LANES = 16;

  // Operation codes
  localparam logic [2:0] CODE_MULTIPLY_ADD = 3'b000;
  localparam logic [2:0] CODE_DRAIN = 3'b010;
  localparam logic [2:0] CODE_NOP = 3'b011;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ISSUED = 12'h010;
  localparam logic [11:0] ADDRESS_DRAINS = 12'h014;
  localparam logic [11:0] ADDRESS_HAZARDS = 12'h018;
  localparam logic [11:0] ADDRESS_STALLS = 12'h01C;
  localparam logic [11:0] ADDRESS_SATURATED = 12'h020;
  localparam logic [7:0] REVISION = 8'h02;
  localparam logic [31:0] ID_VALUE = {16'hCBF0, REVISION, 8'(ACCUMULATORS)};

  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_CLEAR = 32'h2;

  // Counters, in register order from ISSUED
  localparam int COUNTERS = 5;
  localparam int COUNTER_ISSUED = 0;
  localparam int COUNTER_DRAINS = 1;
  localparam int COUNTER_HAZARDS = 2;
  localparam int COUNTER_STALLS = 3;
  localparam int COUNTER_SATURATED = 4;

  // AHB-Lite transfer types and sizes
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALFWORD = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [2:0] SIZE_DOUBLEWORD = 3'd3;

  // How the port agent drives op_valid and core_stall
  localparam int VALID_ALWAYS = 0;
  localparam int VALID_GAPS = 1;
  localparam int VALID_SCRIPT = 2;
  localparam int STALL_NONE = 0;
  localparam int STALL_BURSTS = 1;
  localparam int STALL_SCRIPT = 2;
  localparam int STALL_LEVEL = 3;

  // Events that the port agent tallies. The first four share the index of the counter that counts them.
  localparam int EVENT_ISSUED = COUNTER_ISSUED;
  localparam int EVENT_DRAIN = COUNTER_DRAINS;
  localparam int EVENT_HAZARD = COUNTER_HAZARDS;
  localparam int EVENT_HELD = COUNTER_STALLS;
  localparam int EVENT_SATURATED_ISSUED = 4;
  localparam int EVENT_SATURATED_RESULT = 5;
  localparam int EVENT_HAZARD_HELD = 6;
  localparam int EVENT_TAKEN = 7;
  localparam int EVENT_KINDS = 8;

  // Tables of the port agent, with cases from 0 and hand-built sequences above them
  localparam int OPERATION_SLOTS = 4096;
  localparam int RESULT_SLOTS = 512;
  localparam int SCRATCH_OPERATIONS = 3584;
  localparam int SCRATCH_RESULTS = 384;

  // Vector file records
  localparam int OPERATION_BITS = 1040;
  localparam int RESULT_BITS = 528;

  typedef struct packed {
    logic [3:0] code;
    logic [3:0] accumulator;
    logic [3:0] a_exponent;
    logic [3:0] b_exponent;
    logic [511:0] a_data;
    logic [511:0] b_data;
  } operation_t;

  typedef struct packed {
    logic [7:0] saturated;
    logic [7:0] exponent;
    logic [511:0] data;
  } result_t;

  // xorshift64, so that every run draws the same numbers on every simulator
  function automatic logic [63:0] random_step(input logic [63:0] state);
    logic [63:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [63:0] random_seed(input int seed, input int stream);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(stream);
    for (int i = 0; i < 8; i++)
      state = random_step(state);
    return state;
  endfunction

  function automatic logic [511:0] repeat_element(input logic [31:0] element);
    return {LANES{element}};
  endfunction

endpackage
