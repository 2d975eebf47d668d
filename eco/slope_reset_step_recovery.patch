--- a/rtl/huntsman_wfr.sv
+++ b/rtl/huntsman_wfr.sv
@@ -63,6 +63,7 @@
   logic [127:0]       b_data;
   logic [3:0]         b_saturations;
   logic [3:0]         b_exponent;
+  logic               b_widen;
   logic               out_valid;
   logic [127:0]       out_data;
   logic               out_last;
@@ -155,6 +156,7 @@
     .s_axis_tdata  (s_axis_tdata),
     .s_axis_tlast  (s_axis_tlast),
     .iterations    (iterations),
+    .b_widen       (b_widen),
     .frame_start   (frame_start),
     .frame_iterations (frame_iterations),
     .frame_loaded  (frame_loaded),
@@ -201,6 +203,7 @@
     .b_data         (b_data),
     .b_saturations  (b_saturations),
     .b_exponent     (b_exponent),
+    .b_widen        (b_widen),
     .out_valid      (out_valid),
     .out_data       (out_data),
     .out_last       (out_last),
--- a/rtl/wfr_intake.sv
+++ b/rtl/wfr_intake.sv
@@ -4,7 +4,8 @@
 // eight to a word and written into the r banks as each word completes. After
 // the last beat, row 60 is flushed and rows 61 to 63 are written as zeros.
 // The intake is b's write site: it narrows at b_exponent and learns the next
-// frame's exponent from the largest |G| of each frame it completes.
+// frame's exponent from the largest |G| of each frame it completes, widened by
+// three when the sequencer reports that the frame saturated.
 module wfr_intake (
   input  logic         clk,
   input  logic         rst,
@@ -16,6 +17,7 @@
   input  logic [63:0]  s_axis_tdata,
   input  logic         s_axis_tlast,
   input  logic [3:0]   iterations,
+  input  logic         b_widen,
   output logic         frame_start,
   output logic [3:0]   frame_iterations,
   output logic         frame_loaded,
@@ -103,6 +105,7 @@
   logic [16:0]  narrow_edge;
   logic [19:0]  largest;
   logic [4:0]   largest_length;
+  logic         b_learned;
   logic [95:0]  word_q;
   logic [3:0]   word_saturations;
   logic [3:0]   pair_saturations;
@@ -141,7 +144,9 @@
   endfunction
 
   // framing
-  assign s_axis_tready = accept_q & ready_west;
+  // Ready is also gated by the reset itself, because accept_q clears only at
+  // the first edge that takes the reset, and a beat taken there would be lost.
+  assign s_axis_tready = accept_q & ready_west & ~rst;
   assign beat_taken = s_axis_tvalid & s_axis_tready;
   assign frame_beat = beat_taken && (state == ST_RECEIVE);
   assign last_position = (col == LAST_COL) && (row == LAST_ROW);
@@ -419,6 +424,7 @@
   end
 
   // b's exponent for the next frame: bitlen(16 G) - 14, kept when G is all zero
+  // and three higher once a frame in which it learned has saturated
   always_comb begin
     largest_length = '0;
     for (int b = 0; b < 20; b++) begin
@@ -428,12 +434,21 @@
     end
   end
 
+  // b_widen comes one edge after the solve ends, so the exponent changes
+  // before the next frame's first beat can be taken.
   always_ff @(posedge clk) begin
     if (rst) begin
       b_exponent <= 4'd7;
+      b_learned <= 1'b0;
     end
-    else if ((state == ST_LOADED) && (largest != '0)) begin
-      b_exponent <= (largest_length > 5'd10) ? 4'(largest_length - 5'd10) : 4'd0;
+    else if (state == ST_LOADED) begin
+      b_learned <= (largest != '0);
+      if (largest != '0) begin
+        b_exponent <= (largest_length > 5'd10) ? 4'(largest_length - 5'd10) : 4'd0;
+      end
+    end
+    else if (b_widen && b_learned) begin
+      b_exponent <= wfr_pkg::widened(b_exponent);
     end
   end
 
--- a/rtl/wfr_pkg.sv
+++ b/rtl/wfr_pkg.sv
@@ -105,4 +105,9 @@
   // iteration 8, which ends the frame
   localparam int SITES = 128;
 
+  // a site exponent three higher, at most 15
+  function automatic logic [3:0] widened(input logic [3:0] exponent);
+    widened = (exponent > 4'd12) ? 4'd15 : exponent + 4'd3;
+  endfunction
+
 endpackage
--- a/rtl/wfr_sequencer.sv
+++ b/rtl/wfr_sequencer.sv
@@ -23,6 +23,7 @@
   input  logic                          b_we,
   input  logic [3:0]                    b_saturations,
   input  logic [3:0]                    b_exponent,
+  output logic                          b_widen,
 
   // status
   output logic                          busy,
@@ -177,7 +178,9 @@
   logic [7:0] site_index;
   logic       site_on;
   logic [3:0] site_value;
-  logic       saturated_before;
+  logic       site_enable;
+  logic       site_widen;
+  logic [SITES-1:0] site_learned;
 
   // pass settings held for the pass
   logic       coarse_pass;
@@ -1034,27 +1037,23 @@
     endcase
   end
 
-  // exponent of the site from its largest magnitude, with three more bits of
-  // headroom once the frame has saturated
-  function automatic logic [3:0] site_update(input logic [28:0] largest, input logic [3:0] old,
-                                             input logic saturated);
+  // exponent of the site from its largest magnitude, 14 bits of headroom
+  function automatic logic [3:0] site_update(input logic [28:0] largest, input logic [3:0] old);
     logic [4:0] length;
-    logic [4:0] headroom;
     length = '0;
     for (int b = 0; b < 28; b++) begin
       if (largest[b]) begin
         length = 5'(b + 1);
       end
     end
-    headroom = saturated ? 5'd11 : 5'd14;
     if (largest == '0) begin
       site_update = old;
-    end else if (largest[28] || (length > headroom + 5'd15)) begin
+    end else if (largest[28]) begin
       site_update = 4'd15;
-    end else if (length <= headroom) begin
+    end else if (length <= 5'd14) begin
       site_update = 4'd0;
     end else begin
-      site_update = 4'(length - headroom);
+      site_update = 4'(length - 5'd14);
     end
   endfunction
 
@@ -1070,6 +1069,13 @@
   // frame saturation count
   logic [31:0] sat_frame;
 
+  // end of a wait, and of the frame after the output pass
+  logic wait_done;
+  logic frame_close;
+
+  assign wait_done = (state == ST_WAIT) && (drain >= wait_len) && (!site_on || drain > SITE_AT);
+  assign frame_close = wait_done && frame_end;
+
   // main state machine
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -1188,7 +1194,7 @@
 
         ST_WAIT: begin
           drain <= drain + 6'd1;
-          if (drain >= wait_len && (!site_on || drain > SITE_AT)) begin
+          if (wait_done) begin
             if (frame_end) begin
               state <= ST_IDLE;
               busy <= 1'b0;
@@ -1209,13 +1215,18 @@
 
   // site exponents
   //
-  // One site is updated in a wait of some passes, so the table takes a clock
-  // only then, and in every cycle of a core reset, which sets it to 7.
+  // One site is updated in a wait of some passes and marked if it learned.
+  // At the end of a frame the marks are cleared, and if the frame saturated
+  // every marked site is widened by three in the same cycle. The table takes
+  // a clock only in these cycles, and in every cycle of a core reset, which
+  // sets it to 7.
   assign site_load = (state == ST_WAIT) && (drain == SITE_AT) && site_on;
+  assign site_widen = frame_close && (sat_count != '0);
+  assign site_enable = site_load | frame_close;
 
   wfr_clock_gate u_site_gate (
     .clk         (clk),
-    .enable      (site_load),
+    .enable      (site_enable),
     .reset       (rst),
     .test_enable (scan_en),
     .gclk        (site_clk)
@@ -1223,17 +1234,27 @@
 
   always_ff @(posedge site_clk) begin
     if (!scan_en) begin
-      assert ((site_load | rst) !== 1'b0);
+      assert ((site_enable | rst) !== 1'b0);
     end
     if (rst) begin
       for (int s = 0; s < SITES; s++) begin
         site_exp[s] <= 4'd7;
+        site_learned[s] <= 1'b0;
+      end
+    end
+    else if (frame_close) begin
+      for (int t = 0; t < SITES; t++) begin
+        if (site_widen && site_learned[t]) begin
+          site_exp[t] <= widened(site_exp[t]);
+        end
+        site_learned[t] <= 1'b0;
       end
     end
     else begin
       for (int t = 0; t < SITES; t++) begin
         if (site_index == 8'(t)) begin
-          site_exp[t] <= site_update(track_all, site_value, saturated_before);
+          site_exp[t] <= site_update(track_all, site_value);
+          site_learned[t] <= (track_all != '0);
         end
       end
     end
@@ -1272,20 +1293,23 @@
 
       if (state == ST_START) begin
         logic [7:0] site;
+        logic [3:0] held;
         logic [3:0] e;
         site = site_of(pass, iteration, sweep);
-        e = 4'd7;
+        held = 4'd7;
         for (int t = 0; t < SITES; t++) begin
           if (site == 8'(t)) begin
-            e = site_exp[t];
+            held = site_exp[t];
           end
         end
-        site_index <= site;
-        site_value <= e;
-        site_on <= (pass != PASS_F1) && (pass != PASS_OUT);
         // Every saturation of the passes before has reached sat_frame by now,
         // because their tokens are past the narrowing (see the token checks).
-        saturated_before <= (sat_frame != '0);
+        // Once the frame has saturated, the pass narrows three higher than
+        // the site holds, and the readers of its vector take that exponent.
+        e = (sat_frame != '0) ? widened(held) : held;
+        site_index <= site;
+        site_value <= held;
+        site_on <= (pass != PASS_F1) && (pass != PASS_OUT);
 
         level <= LVL_64;
         coarse_pass <= 1'b0;
@@ -1466,6 +1490,7 @@
       out_valid <= 1'b0;
       out_last <= 1'b0;
       frame_done <= 1'b0;
+      b_widen <= 1'b0;
       sat_frame <= '0;
       sat_count <= '0;
       turnaround_max <= '0;
@@ -1477,6 +1502,7 @@
       out_valid <= (pass == PASS_OUT) && tok[8].valid && (tok[8].out_sub == LAST_SUB);
       out_last <= (pass == PASS_OUT) && tok[8].valid && tok[8].last;
       frame_done <= (pass == PASS_OUT) && tok[8].valid && tok[8].last;
+      b_widen <= site_widen;
 
       // A frame's count starts with its first beat, so the intake events of a
       // frame dropped for its framing are never counted.
--- a/rtl/wfr_solver.sv
+++ b/rtl/wfr_solver.sv
@@ -20,6 +20,7 @@
   input  logic [127:0]        b_data,
   input  logic [3:0]          b_saturations,
   input  logic [3:0]          b_exponent,
+  output logic                b_widen,
 
   // phase words
   output logic                out_valid,
@@ -170,6 +171,7 @@
     .b_we             (b_we),
     .b_saturations    (b_saturations),
     .b_exponent       (b_exponent),
+    .b_widen          (b_widen),
     .busy             (busy),
     .sat_count        (sat_count),
     .turnaround_max   (turnaround_max),
