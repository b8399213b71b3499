`timescale 1ns / 1ps

// AHB-Lite master, with a second slave on the same bus that adds wait states

module cbfp_ahb_master
  import cbfp_bench_pkg::*;
#(
  parameter real DRIVE_DELAY = 0.2
) (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int SLOTS = 256;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_OURS,
    OWNER_OTHER
  } owner_t;

  // Transfers, kept in a ring
  logic        select [SLOTS];
  logic [11:0] address [SLOTS];
  logic [1:0]  trans [SLOTS];
  logic        write [SLOTS];
  logic [2:0]  size [SLOTS];
  logic [31:0] write_data [SLOTS];
  int          other_waits [SLOTS];
  realtime     not_before [SLOTS];
  logic        during_reset [SLOTS];

  // Outcomes
  logic [31:0] read_data [SLOTS];
  logic        error [SLOTS];
  logic        dropped [SLOTS];
  logic        done [SLOTS];
  int          waits [SLOTS];
  longint      start_edge [SLOTS];
  realtime     start_time [SLOTS];
  longint      end_edge [SLOTS];
  realtime     end_time [SLOTS];

  int pushed = 0;
  int started = 0;
  int finished = 0;
  longint edge_count = 0;
  int failures = 0;
  real hclk_period_ns = 2.0;

  owner_t data_owner = OWNER_NONE;
  int address_slot = -1;
  int data_slot = -1;
  int other_left = 0;
  logic error_first = 1'b0;
  int reset_edges = 0;
  event transfer_done;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hwdata = '0;
  end

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20)
      $display("ERROR at %0.3f ns, hclk edge %0d: %s", $realtime, edge_count, message);
  endfunction

  // Bus ready, from the slave that owns the data phase
  always_comb
    case (data_owner)
      OWNER_OURS: hready = hreadyout;
      OWNER_OTHER: hready = other_left == 0;
      default: hready = 1'b1;
    endcase

  function automatic void finish(input int index, input logic with_error, input logic [31:0] data, input logic lost);
    int slot;
    slot = index % SLOTS;
    read_data[slot] = data;
    error[slot] = with_error;
    dropped[slot] = lost;
    end_edge[slot] = edge_count;
    end_time[slot] = $realtime;
    done[slot] = 1'b1;
    finished++;
  endfunction

  always @(posedge hclk) begin : step
    logic ready_seen;
    logic readyout_seen;
    logic resp_seen;
    logic reset_seen;
    logic [31:0] rdata_seen;
    int next_data_slot;
    int next_address_slot;
    owner_t next_owner;
    int next_other_left;
    int slot;

    ready_seen = hready;
    readyout_seen = hreadyout;
    resp_seen = hresp;
    rdata_seen = hrdata;
    reset_seen = hresetn;
    edge_count++;
    reset_edges = reset_seen ? 0 : reset_edges + 1;
    next_data_slot = data_slot;
    next_address_slot = address_slot;
    next_owner = data_owner;
    next_other_left = other_left;

    // Slave idle in reset, from the third edge on
    if (reset_edges >= 4 && (!readyout_seen || resp_seen))
      fail($sformatf("hreadyout %b hresp %b at the edge %0d of hresetn low", readyout_seen, resp_seen, reset_edges));

    // Response shape
    if (data_owner == OWNER_OURS) begin
      if (resp_seen && !readyout_seen) begin
        if (error_first)
          fail("ERROR response repeats its first cycle");
        error_first = 1'b1;
      end else if (resp_seen) begin
        if (!error_first)
          fail("ERROR response without its first cycle (hreadyout low, hresp high)");
      end else if (error_first) begin
        fail("ERROR response without its second cycle (hreadyout high, hresp high)");
      end
    end

    // Data phase
    if (data_slot >= 0) begin
      if (ready_seen) begin
        finish(data_slot, data_owner == OWNER_OURS && resp_seen, rdata_seen, 1'b0);
        next_data_slot = -1;
        next_owner = OWNER_NONE;
        error_first = 1'b0;
      end else if (!reset_seen) begin
        finish(data_slot, 1'b0, 32'h0, 1'b1);
        next_data_slot = -1;
        next_owner = OWNER_NONE;
        error_first = 1'b0;
      end else begin
        slot = data_slot % SLOTS;
        waits[slot]++;
        if (data_owner == OWNER_OTHER && other_left > 0)
          next_other_left = other_left - 1;
      end
    end else if (ready_seen) begin
      next_owner = OWNER_NONE;
    end

    // Address phase
    if (address_slot >= 0 && !reset_seen) begin
      finish(address_slot, 1'b0, 32'h0, 1'b1);
      next_address_slot = -1;
    end else if (address_slot >= 0 && ready_seen) begin
      slot = address_slot % SLOTS;
      start_edge[slot] = edge_count;
      start_time[slot] = $realtime;
      next_data_slot = address_slot;
      next_address_slot = -1;
      if (select[slot])
        next_owner = OWNER_OURS;
      else if (trans[slot] == TRANS_NONSEQ)
        next_owner = OWNER_OTHER;
      else
        next_owner = OWNER_NONE;
      next_other_left = other_waits[slot];
      if (next_owner == OWNER_NONE) begin
        finish(address_slot, 1'b0, 32'h0, 1'b0);
        next_data_slot = -1;
      end
    end
    if (!reset_seen) begin
      next_data_slot = -1;
      next_owner = OWNER_NONE;
      error_first = 1'b0;
    end
    ->transfer_done;

    #(DRIVE_DELAY);
    if ((hresetn || during_reset[started % SLOTS]) && next_address_slot < 0 && started < pushed)
      if ($realtime - DRIVE_DELAY + hclk_period_ns > not_before[started % SLOTS]) begin
        next_address_slot = started;
        started++;
      end

    data_slot = next_data_slot;
    address_slot = next_address_slot;
    data_owner = next_owner;
    other_left = next_other_left;
    if (address_slot >= 0) begin
      slot = address_slot % SLOTS;
      hsel = select[slot];
      haddr = address[slot];
      htrans = trans[slot];
      hwrite = write[slot];
      hsize = size[slot];
    end else begin
      hsel = 1'b0;
      htrans = TRANS_IDLE;
      hwrite = 1'b0;
    end
    if (data_slot >= 0)
      hwdata = write_data[data_slot % SLOTS];
    else if (address_slot >= 0)
      hwdata = write_data[address_slot % SLOTS];
  end

  // Queue a transfer. With select low, NONSEQ goes to the other slave and IDLE is an idle cycle.
  task automatic push(input logic select_value, input logic [11:0] address_value, input logic [1:0] trans_value,
                      input logic write_value, input logic [2:0] size_value, input logic [31:0] data_value,
                      input int waits_value, input realtime not_before_value, output int index);
    int slot;
    if (pushed - finished >= SLOTS)
      fail("transfer ring overflow");
    index = pushed;
    slot = index % SLOTS;
    select[slot] = select_value;
    address[slot] = address_value;
    trans[slot] = trans_value;
    write[slot] = write_value;
    size[slot] = size_value;
    write_data[slot] = data_value;
    other_waits[slot] = waits_value;
    not_before[slot] = not_before_value;
    during_reset[slot] = 1'b0;
    read_data[slot] = '0;
    error[slot] = 1'b0;
    dropped[slot] = 1'b0;
    done[slot] = 1'b0;
    waits[slot] = 0;
    start_edge[slot] = -1;
    end_edge[slot] = -1;
    pushed++;
  endtask

  // A transfer that a master in reset would never drive, to show that the slave ignores it
  task automatic push_during_reset(input logic [11:0] address_value, input logic write_value,
                                   input logic [31:0] data_value, output int index);
    push(1'b1, address_value, TRANS_NONSEQ, write_value, SIZE_WORD, data_value, 0, 0.0, index);
    during_reset[index % SLOTS] = 1'b1;
  endtask

  task automatic wait_done(input int index);
    int limit;
    limit = 0;
    while (!done[index % SLOTS]) begin
      @(transfer_done);
      limit++;
      if (limit == 400) begin
        fail($sformatf("transfer %0d to 0x%03h did not end in 400 hclk cycles", index, address[index % SLOTS]));
        break;
      end
    end
  endtask

  task automatic wait_started(input int index);
    while (start_edge[index % SLOTS] < 0 && !done[index % SLOTS])
      @(transfer_done);
  endtask

  task automatic wait_all();
    while (finished < pushed)
      wait_done(finished);
  endtask

  function automatic logic [31:0] data_of(input int index);
    return read_data[index % SLOTS];
  endfunction

  function automatic logic error_of(input int index);
    return error[index % SLOTS];
  endfunction

  function automatic logic dropped_of(input int index);
    return dropped[index % SLOTS];
  endfunction

  function automatic int waits_of(input int index);
    return waits[index % SLOTS];
  endfunction

  function automatic longint start_edge_of(input int index);
    return start_edge[index % SLOTS];
  endfunction

  function automatic realtime start_time_of(input int index);
    return start_time[index % SLOTS];
  endfunction

  function automatic longint end_edge_of(input int index);
    return end_edge[index % SLOTS];
  endfunction

  function automatic realtime end_time_of(input int index);
    return end_time[index % SLOTS];
  endfunction

endmodule
