diff -u a/rtl/wfr_clocks.sv b/rtl/wfr_clocks.sv
--- a/rtl/wfr_clocks.sv
+++ b/rtl/wfr_clocks.sv
@@ -75,9 +75,12 @@
   // The toggle stops one cycle after the synchronized reset, after at most
   // one more lite edge. The divider gate is held open only from the cycle
   // after that, so every lite edge up to then is one that lite_phase shows.
+  // When that last edge comes in the first cycle of lite_hold, the hold of
+  // the gate waits one more cycle, so that the next lite edge still comes a
+  // whole lite period after it.
   always_ff @(posedge clk) begin
     lite_hold <= lite_rst_sync;
-    lite_gate_hold <= lite_hold;
+    lite_gate_hold <= lite_hold & ~lite_toggle;
   end
 
   assign toggle_next = ~lite_toggle & ~lite_hold;
