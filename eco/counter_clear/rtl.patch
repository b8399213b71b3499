--- a/rtl/cbfp_ahb.sv
+++ b/rtl/cbfp_ahb.sv
@@ -1,8 +1,9 @@
 // AHB-Lite slave of the configuration registers. ID is answered at once in
-// the fabric domain, and so are writes to read-only registers, which are
-// dropped. Every other access crosses to the compute domain through the
-// handshake, and gets ERROR while the compute domain is in reset as seen
-// from here. The state register is the pair {hresp, hreadyout}.
+// the fabric domain, and so are writes to ID and STATUS, which are dropped.
+// Every other access, a write to a counter among them, crosses to the
+// compute domain through the handshake, and gets ERROR while the compute
+// domain is in reset as seen from here. The state register is the pair
+// {hresp, hreadyout}.
 
 module cbfp_ahb #(
   parameter int ACCUMULATORS = 16
@@ -14,7 +15,8 @@
   input  logic        hsel,
   input  logic [11:0] haddr,
   /* verilator lint_off UNUSEDSIGNAL */
-  // SEQ is taken as NONSEQ, and CONTROL has two bits
+  // SEQ is taken as NONSEQ, CONTROL has two bits and a counter write
+  // carries no data
   input  logic [1:0]  htrans,
   input  logic        hwrite,
   input  logic [2:0]  hsize,
@@ -34,7 +36,7 @@
   input  logic [31:0] response_data
 );
 
-  localparam logic [31:0] IDENTIFICATION = {16'hCBF0, 8'h01, 8'(ACCUMULATORS)};
+  localparam logic [31:0] IDENTIFICATION = {16'hCBF0, 8'h02, 8'(ACCUMULATORS)};
 
   typedef enum logic [1:0] {
     WAITING      = 2'b00,
@@ -60,7 +62,8 @@
   assign identification = word == 4'h0;
   assign mapped = word <= 4'h2 || word >= 4'h4 && word <= 4'h8;
   assign legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && haddr[11:6] == 6'd0 && mapped;
-  assign crossing = hwrite ? word == 4'h1 : !identification;
+  // A write crosses for CONTROL and for the five counters, which it clears.
+  assign crossing = hwrite ? word == 4'h1 || word >= 4'h4 && word <= 4'h8 : !identification;
 
   assign taken = accept && hreadyout;
 
--- a/rtl/cbfp_registers.sv
+++ b/rtl/cbfp_registers.sv
@@ -35,6 +35,7 @@
   localparam int COUNTERS = 5;
 
   logic                control_write;
+  logic                counter_clear;
   logic [31:0]         counter [COUNTERS];
   logic [31:0]         increment [COUNTERS];
   logic [COUNTERS-1:0] counting;
@@ -55,8 +56,13 @@
   end
 
   // counters
-  // Each counter clocks only when it counts. Its gate also opens in reset,
-  // because the reset is synchronous.
+  // A write to any counter sets all five to 0 at the same edge, so that they
+  // count over one window, and an event in that cycle is not counted.
+  assign counter_clear = access && access_write
+    && access_address >= ADDRESS_ISSUED && access_address <= ADDRESS_SATURATED;
+
+  // Each counter clocks only when it counts. Its gate also opens in reset
+  // and on a clear, because both are synchronous.
   assign increment[0] = 32'(count_issue);
   assign increment[1] = 32'(count_drain);
   assign increment[2] = 32'(count_hazard);
@@ -71,13 +77,13 @@
 
     cbfp_clock_gate counter_gate (
       .clock       (clk),
-      .enable      (counting[i] || !reset_n),
+      .enable      (counting[i] || counter_clear || !reset_n),
       .test_enable (scan_en),
       .gated_clock (counter_clock)
     );
 
     always_ff @(posedge counter_clock) begin
-      if (!reset_n) begin
+      if (!reset_n || counter_clear) begin
         count <= '0;
       end else begin
         count <= count + increment[i];
