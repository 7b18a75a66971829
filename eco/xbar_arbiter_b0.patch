--- a/rtl/xbar_match_engine.sv
+++ b/rtl/xbar_match_engine.sv
@@ -30,10 +30,7 @@
 
   logic [BEAT_INDEX_BITS-1:0]      phase;
   (* keep *) logic                 accept_phase;
-  // B0 is the only reader of first_iteration.
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic                 first_iteration;
-  /* verilator lint_on UNUSEDSIGNAL */
   (* keep *) logic                 pointer_advance;
 
   logic [HOLDOFF_BITS-1:0]         holdoff_count;
@@ -96,9 +93,9 @@
     end
   end
 
-  // Every pointer update takes this one enable. B0 drives it from accept_phase and
-  // first_iteration with spare gates, so both flags stay as named flops in A0.
-  assign pointer_advance = accept_phase;
+  // Every pointer update takes this one enable, which is high only in the accept phase
+  // of the first iteration.
+  assign pointer_advance = accept_phase & first_iteration;
 
   // hold off matching after reset
   always_ff @(posedge core_clk) begin
