--- a/rtl/xbar_quadrant.sv
+++ b/rtl/xbar_quadrant.sv
@@ -64,11 +64,9 @@
   logic                                read_sop;
   logic [QUADRANT_PORTS-1:0]           lane_selected;
   logic                                realign;
-  // keep the slot flags for B0
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic [QUADRANT_PORTS-1:0] lane_scheduled;
   (* keep *) logic [QUADRANT_PORTS-1:0] lane_read;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic                                late_cell;
   logic [QUADRANT_PORTS-1:0]           overflow;
   logic [QUADRANT_PORTS-1:0]           lost_event;
   logic [QUADRANT_PORTS-1:0]           misroute;
@@ -207,6 +205,10 @@
   // collect lane faults
   assign lane_fault = (|lost_event) | (|misroute);
 
+  // A scheduled lane whose cell is not present makes a late slot. Both flags hold for
+  // the whole slot.
+  assign late_cell = |(lane_scheduled & ~lane_read);
+
   // ring node
   xbar_ring_stage u_ring (
     .ring_clk         (ring_clk),
@@ -244,6 +246,7 @@
     .access_done      (access_done),
     .access_read_data (access_read_data),
     .overflow         (overflow),
+    .late_cell        (late_cell),
     .lane_fault       (lane_fault)
   );
 
--- a/rtl/xbar_quadrant_registers.sv
+++ b/rtl/xbar_quadrant_registers.sv
@@ -21,6 +21,7 @@
 
   // status events
   input  logic [QUADRANT_PORTS-1:0]    overflow,
+  input  logic                         late_cell,
   input  logic                         lane_fault
 );
 
@@ -43,10 +44,8 @@
   logic                      fault_clear;
   logic                      fault_flag;
   logic [STATUS_BITS-1:0]    status_synced;
-  (* keep *) logic           late_flag;
-  /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *) logic           late_clear;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic                      late_flag;
+  logic                      late_clear;
 
   // show the core reset to the ring
   always_ff @(posedge core_clk) begin
@@ -86,7 +85,6 @@
 
   assign overflow_clear = {QUADRANT_PORTS{clear_load}} & clear_mask[QUADRANT_PORTS-1:0];
 
-  // B0 clears its late flag with this net, so it is kept without a load in A0
   assign late_clear = clear_load & clear_mask[LATE_BIT];
 
   // Hold the overflow flags. A flag set in the cycle of its clear stays set, so that no
@@ -110,8 +108,14 @@
     end
   end
 
-  // tie off the late flag until B0
-  assign late_flag = 1'b0;
+  // hold the late-cell flag, set winning over clear
+  always_ff @(posedge core_clk) begin
+    if (!reset_n) begin
+      late_flag <= 1'b0;
+    end else begin
+      late_flag <= (late_flag & ~late_clear) | late_cell;
+    end
+  end
 
   // synchronize the status bits
   for (genvar b = 0; b < QUADRANT_PORTS; b++) begin : g_overflow_sync
--- a/rtl/xbar_read_controller.sv
+++ b/rtl/xbar_read_controller.sv
@@ -70,13 +70,12 @@
   assign read_enable = lane_read;
   assign read_address = {read_base, read_beat};
 
-  // B0 moves this input from lane_scheduled to lane_read in metal, so it must stay a plain
-  // copy of lane_scheduled with nothing but the reset in front of it.
+  // A slot whose cell is not present goes out with valid low.
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
       read_valid <= 1'b0;
     end else begin
-      read_valid <= lane_scheduled;
+      read_valid <= lane_read;
     end
   end
 
