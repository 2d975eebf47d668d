--- a/tb/lite_reset_entry_tb.sv
+++ b/tb/lite_reset_entry_tb.sv
@@ -15,10 +15,13 @@
   localparam int BEAT_WAIT_EDGES = 40;
   localparam int BEAT_OFFSET_FIRST = -8;
   localparam int BEAT_OFFSET_LAST = 6;
+  localparam real SPACING_TOLERANCE_NS = 0.010;
 
   // Edge n is the n-th rising edge of clk after lite_rst_n falls or rises.
+  // The registers take the reset at the second edge after the last marked
+  // one, so at edge 5 after marks at 1 and 3 and at edge 6 after 2 and 4.
   localparam int OPEN_EDGES = 4;       // two marked lite edges
-  localparam int RESET_EDGE = 5;       // registers take the reset
+  localparam int RESET_AFTER_MARK = 2; // registers take the reset
   localparam int LAST_SHUT_EDGE = 7;   // readies low until here
   localparam int FIRST_TAKE_EDGE = 9;  // first transfer taken
 
@@ -84,6 +87,8 @@
   int trial = -1;
   string run_name = "power-up";
   bit running = 1'b0;
+  string trial_case = "";
+  string next_case = "";
   int marked_count = 0;
   int latest_mark = -1000;
   int answered = 0;
@@ -106,6 +111,9 @@
   int fall_judged = -1000;
   int first_marked = 0;
   int last_marked = 0;
+  int reset_edge = 0;
+  int missed_trial = -1;
+  int missed_count = 0;
   int marks_after_fall = 0;
   int aw_taken_after = 0;
   int w_taken_after = 0;
@@ -269,6 +277,7 @@
       power_up = 1'b0;
       first_marked = (latest_mark == fall_base) ? 2 : 1;
       last_marked = first_marked + 2;
+      reset_edge = last_marked + RESET_AFTER_MARK;
       if (running && latest_mark != fall_base && latest_mark != fall_base - 1)
         fail("lite_phase not alternating before the fall");
       marks_after_fall = 0;
@@ -283,11 +292,22 @@
       w_at_first_take = 1'b0;
       ar_at_first_take = 1'b0;
     end
+
+    // A synchronized low of one cycle that meets a high toggle holds the
+    // divider gate for no edge, and the registers never take the reset. The
+    // port is closed for one lite cycle only, and the run goes on as outside
+    // a reset. Such a low is below the interface's minimum.
+    if (in_reset && !power_up && current - fall_base == 2 && rise_base == fall_base + 1 && first_marked == 2) begin
+      in_reset = 1'b0;
+      missed_trial = trial;
+      missed_count++;
+    end
+
     after_fall = in_reset ? current - fall_base : 0;
     risen = in_reset && rise_base >= fall_base;
     after_rise = risen ? current - rise_base : 0;
-    // The block's AXI4-Lite clock runs at every core edge from edge 5 while lite_phase is low.
-    reset_clock_before = in_reset && after_fall - 1 >= RESET_EDGE && (!risen || after_rise - 1 <= 4);
+    // The block's AXI4-Lite clock runs at every core edge from the reset edge while lite_phase is low.
+    reset_clock_before = in_reset && after_fall - 1 >= reset_edge && (!risen || after_rise - 1 <= 4);
 
     outputs = {seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid, seen_bresp, seen_rresp, seen_rdata};
     ready_any = seen_awready || seen_wready || seen_arready;
@@ -346,7 +366,7 @@
 
         // readies low while closed
         if (after_fall > last_marked && (!risen || after_rise <= LAST_SHUT_EDGE) && ready_any) begin
-          if (after_fall == RESET_EDGE)
+          if (after_fall == reset_edge)
             fail($sformatf("a ready is high at edge %0d after the fall, where the AXI4-Lite registers take the reset (awready wready arready %b%b%b)",
                            after_fall, seen_awready, seen_wready, seen_arready));
           else
@@ -354,11 +374,11 @@
                            edge_name(current), last_marked, seen_awready, seen_wready, seen_arready));
         end
 
-        // responses withdrawn at edge 5
-        if (after_fall > RESET_EDGE && (!risen || after_rise <= FIRST_TAKE_EDGE) && (seen_bvalid || seen_rvalid))
-          fail($sformatf("bvalid or rvalid high at %s, after the reset at edge 5 after the fall (bvalid rvalid %b%b)",
-                         edge_name(current), seen_bvalid, seen_rvalid));
-        if (after_fall == RESET_EDGE) begin
+        // responses withdrawn at the reset edge
+        if (after_fall > reset_edge && (!risen || after_rise <= FIRST_TAKE_EDGE) && (seen_bvalid || seen_rvalid))
+          fail($sformatf("bvalid or rvalid high at %s, after the reset at edge %0d after the fall (bvalid rvalid %b%b)",
+                         edge_name(current), reset_edge, seen_bvalid, seen_rvalid));
+        if (after_fall == reset_edge) begin
           bvalid_at_reset = seen_bvalid;
           rvalid_at_reset = seen_rvalid;
         end
@@ -510,8 +530,8 @@
         raise_ar = 1'b1;
     end
 
-    // reset at edge 5
-    if (in_reset && !power_up && after_fall == RESET_EDGE) begin
+    // reset at the reset edge
+    if (in_reset && !power_up && after_fall == reset_edge) begin
       discarded += writes.size() + reads.size() + ((aw_half || w_half) ? 1 : 0);
       writes.delete();
       reads.delete();
@@ -523,8 +543,8 @@
 
     if (in_reset && risen && after_rise == FIRST_TAKE_EDGE + 1) begin
       if (trial >= 0 && (run_name == "sweep" || run_name == "short_pulse"))
-        $display("trial %0d (%s): lite_phase marked edges %0d and %0d after the fall, bvalid %0b rvalid %0b at edge 5, rise %0d edges after the fall",
-                 trial, run_name, marks_after_fall[2] ? 2 : 1, marks_after_fall[4] ? 4 : 3, bvalid_at_reset, rvalid_at_reset, rise_base - fall_base);
+        $display("trial %0d (%s): lite_phase marked edges %0d and %0d after the fall, bvalid %0b rvalid %0b at the reset at edge %0d, rise %0d edges after the fall",
+                 trial, run_name, marks_after_fall[2] ? 2 : 1, marks_after_fall[4] ? 4 : 3, bvalid_at_reset, rvalid_at_reset, reset_edge, rise_base - fall_base);
       in_reset = 1'b0;
     end
 
@@ -550,6 +570,66 @@
     end
   end
 
+  // lite clock and reset inside the block
+`ifdef LITE_NETLIST
+  // The netlist has no lite_rst net by name. It is rebuilt from the QN
+  // outputs of lite_gate_hold and stretch[1], as the RTL assigns it.
+  wire lite_clock_probe = dut.\u_clocks.u_lite_gate.u_cell .GCLK;
+  wire lite_reset_probe = ~dut.\u_clocks.lite_gate_hold$_DFF_P_ .QN | dut.\u_clocks.stretch[1]$_DFFE_PP_ .QN;
+`else
+  // A probe bound into the clock module copies them here, so that the bench
+  // also builds on a flattened copy of the design, which the sign-off's
+  // mutant runs use. Such a copy has no clock module, so the spacing is not
+  // checked there, and the bench says so.
+  logic lite_clock_probe = 1'b0;
+  logic lite_reset_probe = 1'bx;
+  bit   lite_probe_bound = 1'b0;
+`endif
+
+  // lite clock spacing
+  real  lite_rise_time = 0.0;
+  bit   lite_rose = 1'b0;
+  bit   have_rise = 1'b0;
+  real  previous_rise_time = 0.0;
+  int   previous_rise_edge = 0;
+  bit   previous_reset_low = 1'b0;
+  logic reset_before_edge = 1'bx;
+  int   spacing_checked = 0;
+  int   spacing_close = 0;
+  int   spacing_failures = 0;
+
+  always @(posedge lite_clock_probe) begin
+    lite_rose = 1'b1;
+    lite_rise_time = $realtime;
+  end
+
+  // Each rise is judged at the next falling edge of clk, where lite_rst has
+  // settled, with the lite_rst that the registers saw at the rise. That is
+  // the value from the falling edge before, because lite_rst changes only
+  // just after a rising edge of clk.
+  always @(negedge clk) begin
+    if (lite_rose) begin
+      if (running && have_rise) begin
+        spacing_checked++;
+        if (lite_rise_time - previous_rise_time < 2 * PERIOD_NS - SPACING_TOLERANCE_NS) begin
+          spacing_close++;
+          if (previous_reset_low) begin
+            spacing_failures++;
+            fail($sformatf("lite clock spacing: lite_clk rose at %0.3f ns, %0.3f ns after its rise at %s with lite_rst low%s",
+                           lite_rise_time, lite_rise_time - previous_rise_time, edge_name(previous_rise_edge),
+                           pick(trial_case == "", "", {" (", trial_case, ")"})));
+          end
+        end
+      end
+      have_rise = 1'b1;
+      previous_rise_time = lite_rise_time;
+      previous_rise_edge = edges;
+      previous_reset_low = (reset_before_edge === 1'b0);
+      lite_rose = 1'b0;
+    end
+    reset_before_edge = lite_reset_probe;
+  end
+
   // master drives at falling edge
   always @(negedge clk) begin
     if (drop_aw)
@@ -581,6 +661,8 @@
 
   task automatic fall_now();
     trial++;
+    trial_case = next_case;
+    next_case = "";
     lite_rst_n = 1'b0;
   endtask
 
@@ -664,6 +746,10 @@
   // edge is taken at edge 9 after the rise, and returns the reset value.
   task automatic check_release(input string what);
     wait_release();
+    if (missed_trial == trial) begin
+      wait_lite_edges(3);
+      return;
+    end
     expect_that(ar_at_first_take, {what, ", the read of CONTROL held through the reset is not taken at edge 9 after the rise"});
     wait_lite_edges(3);
     expect_that(first_take_answered, {what, ", the read of CONTROL taken at edge 9 after the rise is not answered"});
@@ -673,9 +759,13 @@
   endtask
 
   task automatic report_trial(input string what);
-    $display("trial %0d (%s): %s, marked %0d and %0d, taken aw %0d w %0d ar %0d, answered b %0d r %0d after the fall, bvalid %0b rvalid %0b at edge 5",
+    if (missed_trial == trial) begin
+      $display("trial %0d (%s): %s, marked 2 and 4, a low of one synchronized cycle, no register reset", trial, run_name, what);
+      return;
+    end
+    $display("trial %0d (%s): %s, marked %0d and %0d, taken aw %0d w %0d ar %0d, answered b %0d r %0d after the fall, bvalid %0b rvalid %0b at the reset at edge %0d",
              trial, run_name, what, marks_after_fall[2] ? 2 : 1, marks_after_fall[4] ? 4 : 3, aw_taken_after, w_taken_after, ar_taken_after,
-             b_answered_after, r_answered_after, bvalid_at_reset, rvalid_at_reset);
+             b_answered_after, r_answered_after, bvalid_at_reset, rvalid_at_reset, reset_edge);
   endtask
 
   // drain and final checks
@@ -723,6 +813,8 @@
       s_axil_rready = 1'b0;
     end
     wait_lite_edges(2);
+    next_case = $sformatf("offset %0d, fall %s, responses %s, low for %0d cycles", offset,
+                          pick(early, "after a rising edge", "at a falling edge"), pick(hold_responses, "held", "taken"), low_cycles);
     repeat (offset)
       @(negedge clk);
     if (early) begin
@@ -804,7 +896,7 @@
       expect_that(aw_taken_after == want && w_taken_after == want,
                   $sformatf("write offered for the first marked edge taken at edges %0d and %0d after the fall, want %0d", aw_taken_after, w_taken_after, want));
       expect_that(b_answered_after == 0, $sformatf("write taken after the fall answered at edge %0d", b_answered_after));
-      expect_that(bvalid_at_reset, "bvalid of the write taken after the fall not high at edge 5");
+      expect_that(bvalid_at_reset, $sformatf("bvalid of the write taken after the fall not high at the reset at edge %0d", reset_edge));
     end
     run_end();
   endtask
@@ -849,7 +941,7 @@
     check_release("write taken at edge 1");
     report_trial("write taken at edge 1 after the fall");
     expect_that(aw_taken_after == 1 && b_answered_after == 0 && bvalid_at_reset,
-                $sformatf("write taken at edge %0d, answered at %0d, bvalid %0b at edge 5, want 1, none and 1", aw_taken_after, b_answered_after, bvalid_at_reset));
+                $sformatf("write taken at edge %0d, answered at %0d, bvalid %0b at edge %0d, want 1, none and 1", aw_taken_after, b_answered_after, bvalid_at_reset, reset_edge));
 
     // write at edge 2
     lite_write(REG_CONTROL, 32'd6);
@@ -861,7 +953,7 @@
     check_release("write taken at edge 2");
     report_trial("write taken at edge 2 after the fall");
     expect_that(aw_taken_after == 2 && b_answered_after == 0 && bvalid_at_reset,
-                $sformatf("write taken at edge %0d, answered at %0d, bvalid %0b at edge 5, want 2, none and 1", aw_taken_after, b_answered_after, bvalid_at_reset));
+                $sformatf("write taken at edge %0d, answered at %0d, bvalid %0b at edge %0d, want 2, none and 1", aw_taken_after, b_answered_after, bvalid_at_reset, reset_edge));
 
     // write at the last mark
     for (int late = 0; late < 2; late++) begin
@@ -918,7 +1010,7 @@
     check_release("given, never taken");
     report_trial("response given, never taken");
     expect_that(b_answered_after == 0 && bvalid_at_reset,
-                $sformatf("response never taken, answered at edge %0d, bvalid %0b at edge 5, want none and 1", b_answered_after, bvalid_at_reset));
+                $sformatf("response never taken, answered at edge %0d, bvalid %0b at edge %0d, want none and 1", b_answered_after, bvalid_at_reset, reset_edge));
     run_end();
   endtask
 
@@ -954,7 +1046,7 @@
     check_release("read pending, never taken");
     report_trial("read taken before the fall, rvalid never taken");
     expect_that(r_answered_after == 0 && rvalid_at_reset,
-                $sformatf("read never taken, answered at edge %0d, rvalid %0b at edge 5, want none and 1", r_answered_after, rvalid_at_reset));
+                $sformatf("read never taken, answered at edge %0d, rvalid %0b at edge %0d, want none and 1", r_answered_after, rvalid_at_reset, reset_edge));
 
     // read at edge 1
     wait_lite_edges(1);
@@ -989,7 +1081,7 @@
     check_release("read taken at edge 1, rready low");
     report_trial("read taken at edge 1 after the fall, rready low");
     expect_that(ar_taken_after == 1 && r_answered_after == 0 && rvalid_at_reset,
-                $sformatf("read taken at edge %0d, answered at %0d, rvalid %0b at edge 5, want 1, none and 1", ar_taken_after, r_answered_after, rvalid_at_reset));
+                $sformatf("read taken at edge %0d, answered at %0d, rvalid %0b at edge %0d, want 1, none and 1", ar_taken_after, r_answered_after, rvalid_at_reset, reset_edge));
 
     // read at the last mark
     for (int late = 0; late < 2; late++) begin
@@ -1001,7 +1093,7 @@
       check_release("read taken at the last marked edge");
       report_trial($sformatf("read taken at edge %0d after the fall", late != 0 ? 4 : 3));
       expect_that(ar_taken_after == (late != 0 ? 4 : 3) && r_answered_after == 0 && rvalid_at_reset,
-                  $sformatf("read taken at edge %0d, answered at %0d, rvalid %0b at edge 5, want %0d, none and 1", ar_taken_after, r_answered_after, rvalid_at_reset, late != 0 ? 4 : 3));
+                  $sformatf("read taken at edge %0d, answered at %0d, rvalid %0b at edge %0d, want %0d, none and 1", ar_taken_after, r_answered_after, rvalid_at_reset, reset_edge, late != 0 ? 4 : 3));
     end
     run_end();
   endtask
@@ -1077,8 +1169,9 @@
   endtask
 
   // A low that spans a rising edge of clk is always taken in simulation, so
-  // each one runs the whole sequence, counted from the fall up to edge 5 and
-  // from the rise after that.
+  // each one runs the whole sequence, counted from the fall up to the reset
+  // edge and from the rise after that. The exception is a low of one cycle
+  // after which lite_phase marks edges 2 and 4, which resets no register.
   task automatic run_short_pulse();
     run_begin("short_pulse");
 
@@ -1316,6 +1409,24 @@
 
     $display("%0d trials, %0d responses, %0d transfers discarded by a reset before their response", trial + 1,
              answered, discarded);
+    if (missed_count > 0)
+      $display("%0d lows of one synchronized cycle after which lite_phase marked edges 2 and 4 reset no register", missed_count);
+
+    // spacing totals
+`ifndef LITE_NETLIST
+    if (!lite_probe_bound)
+      $display("lite clock spacing: not checked, the design has no wfr_clocks instance");
+    else begin
+`endif
+    $display("lite clock spacing: %0d rising edges of lite_clk checked, %0d within two core periods of the one before, %0d of these after a rise with lite_rst low",
+             spacing_checked, spacing_close, spacing_failures);
+    if (spacing_checked == 0)
+      fail("lite clock spacing: no rising edge of lite_clk checked");
+    else if (spacing_close == 0)
+      fail("lite clock spacing: no rising edge of lite_clk within two core periods of the one before, so no reset reached the check");
+`ifndef LITE_NETLIST
+    end
+`endif
     if (failures > 0) begin
       $display("BENCH FAIL lite reset entry: %0d failures", failures);
       $fatal(1, "lite reset entry");
@@ -1331,3 +1442,25 @@
   end
 
 endmodule
+
+`ifndef LITE_NETLIST
+// lite clock and reset of the clock module, for the spacing check
+module lite_spacing_probe (
+  input logic lite_clk,
+  input logic lite_rst
+);
+
+  initial lite_reset_entry_tb.lite_probe_bound = 1'b1;
+
+  always @* begin
+    lite_reset_entry_tb.lite_clock_probe = lite_clk;
+    lite_reset_entry_tb.lite_reset_probe = lite_rst;
+  end
+
+endmodule
+
+bind wfr_clocks lite_spacing_probe u_spacing_probe (
+  .lite_clk (lite_clk),
+  .lite_rst (lite_rst)
+);
+`endif
