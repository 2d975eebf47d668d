diff -ruN a/rtl/huntsman_wfr.sv b/rtl/huntsman_wfr.sv
--- a/rtl/huntsman_wfr.sv
+++ b/rtl/huntsman_wfr.sv
@@ -63,7 +63,7 @@
   logic [127:0]       b_data;
   logic [3:0]         b_saturations;
   logic [3:0]         b_exponent;
-  logic               b_widen;
+  logic [4:0]         b_length;
   logic               out_valid;
   logic [127:0]       out_data;
   logic               out_last;
@@ -156,7 +156,6 @@
     .s_axis_tdata  (s_axis_tdata),
     .s_axis_tlast  (s_axis_tlast),
     .iterations    (iterations),
-    .b_widen       (b_widen),
     .frame_start   (frame_start),
     .frame_iterations (frame_iterations),
     .frame_loaded  (frame_loaded),
@@ -167,7 +166,8 @@
     .b_word        (b_word),
     .b_data        (b_data),
     .b_saturations (b_saturations),
-    .b_exponent    (b_exponent)
+    .b_exponent    (b_exponent),
+    .b_length      (b_length)
   );
 
   // phase output
@@ -203,7 +203,7 @@
     .b_data         (b_data),
     .b_saturations  (b_saturations),
     .b_exponent     (b_exponent),
-    .b_widen        (b_widen),
+    .b_length       (b_length),
     .out_valid      (out_valid),
     .out_data       (out_data),
     .out_last       (out_last),
diff -ruN a/rtl/wfr_intake.sv b/rtl/wfr_intake.sv
--- a/rtl/wfr_intake.sv
+++ b/rtl/wfr_intake.sv
@@ -4,8 +4,8 @@
 // eight to a word and written into the r banks as each word completes. After
 // the last beat, row 60 is flushed and rows 61 to 63 are written as zeros.
 // The intake is b's write site: it narrows at b_exponent and learns the next
-// frame's exponent from the largest |G| of each frame it completes, widened by
-// three when the sequencer reports that the frame saturated.
+// frame's exponent from the largest |G| of each frame it completes. The bit
+// length of that largest 16 G goes to the sequencer as the frame's first lead.
 module wfr_intake (
   input  logic         clk,
   input  logic         rst,
@@ -17,7 +17,6 @@
   input  logic [63:0]  s_axis_tdata,
   input  logic         s_axis_tlast,
   input  logic [3:0]   iterations,
-  input  logic         b_widen,
   output logic         frame_start,
   output logic [3:0]   frame_iterations,
   output logic         frame_loaded,
@@ -28,7 +27,8 @@
   output logic [2:0]   b_word,
   output logic [127:0] b_data,
   output logic [3:0]   b_saturations,
-  output logic [3:0]   b_exponent
+  output logic [3:0]   b_exponent,
+  output logic [4:0]   b_length
 );
 
   typedef enum logic [2:0] {
@@ -105,7 +105,6 @@
   logic [16:0]  narrow_edge;
   logic [19:0]  largest;
   logic [4:0]   largest_length;
-  logic         b_learned;
   logic [95:0]  word_q;
   logic [3:0]   word_saturations;
   logic [3:0]   pair_saturations;
@@ -423,8 +422,8 @@
     end
   end
 
-  // b's exponent for the next frame: bitlen(16 G) - 14, kept when G is all zero
-  // and three higher once a frame in which it learned has saturated
+  // b's exponent for the next frame: bitlen(16 G) - 11, kept when G is all
+  // zero. The 11 bits leave room for exactly 16 times the frame.
   always_comb begin
     largest_length = '0;
     for (int b = 0; b < 20; b++) begin
@@ -434,22 +433,18 @@
     end
   end
 
-  // b_widen comes one edge after the solve ends, so the exponent changes
-  // before the next frame's first beat can be taken.
+  // both change in ST_LOADED, a cycle before frame_loaded starts the solve
   always_ff @(posedge clk) begin
     if (rst) begin
       b_exponent <= 4'd7;
-      b_learned <= 1'b0;
+      b_length <= '0;
     end
     else if (state == ST_LOADED) begin
-      b_learned <= (largest != '0);
+      b_length <= (largest != '0) ? largest_length + 5'd4 : 5'd0;
       if (largest != '0) begin
-        b_exponent <= (largest_length > 5'd10) ? 4'(largest_length - 5'd10) : 4'd0;
+        b_exponent <= (largest_length > 5'd7) ? 4'(largest_length - 5'd7) : 4'd0;
       end
     end
-    else if (b_widen && b_learned) begin
-      b_exponent <= wfr_pkg::widened(b_exponent);
-    end
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/wfr_pkg.sv b/rtl/wfr_pkg.sv
--- a/rtl/wfr_pkg.sv
+++ b/rtl/wfr_pkg.sv
@@ -105,9 +105,4 @@
   // iteration 8, which ends the frame
   localparam int SITES = 128;
 
-  // a site exponent three higher, at most 15
-  function automatic logic [3:0] widened(input logic [3:0] exponent);
-    widened = (exponent > 4'd12) ? 4'd15 : exponent + 4'd3;
-  endfunction
-
 endpackage
diff -ruN a/rtl/wfr_sequencer.sv b/rtl/wfr_sequencer.sv
--- a/rtl/wfr_sequencer.sv
+++ b/rtl/wfr_sequencer.sv
@@ -23,7 +23,7 @@
   input  logic                          b_we,
   input  logic [3:0]                    b_saturations,
   input  logic [3:0]                    b_exponent,
-  output logic                          b_widen,
+  input  logic [4:0]                    b_length,
 
   // status
   output logic                          busy,
@@ -178,9 +178,7 @@
   logic [7:0] site_index;
   logic       site_on;
   logic [3:0] site_value;
-  logic       site_enable;
-  logic       site_widen;
-  logic [SITES-1:0] site_learned;
+  logic [4:0] lead_length;
 
   // pass settings held for the pass
   logic       coarse_pass;
@@ -1037,6 +1035,43 @@
     endcase
   end
 
+  function automatic logic [4:0] bit_length(input logic [28:0] value);
+    bit_length = '0;
+    for (int b = 0; b < 29; b++) begin
+      if (value[b]) begin
+        bit_length = 5'(b + 1);
+      end
+    end
+  endfunction
+
+  // Floor under a pass's exponent from the frame's lead, the bit length of
+  // b's largest 16 G and then of the newest residual (F0 or F2). F0's r is
+  // b less about the last frame's b, whose length b's used exponent bounds.
+  function automatic logic [3:0] lead_floor(input pass_t p, input logic [4:0] lead, input logic [3:0] b_used);
+    logic [5:0] top;
+    logic [5:0] cut;
+    top = {1'b0, lead};
+    case (p)
+      PASS_F0: begin
+        if (6'(b_used) + 6'd11 > top) begin
+          top = 6'(b_used) + 6'd11;
+        end
+        cut = 6'd14;
+      end
+      PASS_F2:  cut = 6'd14;
+      PASS_F3:  cut = 6'd12;
+      PASS_D32: cut = 6'd10;
+      default:  cut = 6'd8;
+    endcase
+    if (top <= cut) begin
+      lead_floor = 4'd0;
+    end else if (top - cut > 6'd15) begin
+      lead_floor = 4'd15;
+    end else begin
+      lead_floor = 4'(top - cut);
+    end
+  endfunction
+
   // exponent of the site from its largest magnitude, 14 bits of headroom
   function automatic logic [3:0] site_update(input logic [28:0] largest, input logic [3:0] old);
     logic [4:0] length;
@@ -1069,12 +1104,10 @@
   // frame saturation count
   logic [31:0] sat_frame;
 
-  // end of a wait, and of the frame after the output pass
+  // end of a wait
   logic wait_done;
-  logic frame_close;
 
   assign wait_done = (state == ST_WAIT) && (drain >= wait_len) && (!site_on || drain > SITE_AT);
-  assign frame_close = wait_done && frame_end;
 
   // main state machine
   always_ff @(posedge clk) begin
@@ -1215,18 +1248,14 @@
 
   // site exponents
   //
-  // One site is updated in a wait of some passes and marked if it learned.
-  // At the end of a frame the marks are cleared, and if the frame saturated
-  // every marked site is widened by three in the same cycle. The table takes
-  // a clock only in these cycles, and in every cycle of a core reset, which
-  // sets it to 7.
+  // One site is updated in a wait of some passes. The table takes a clock
+  // only in these cycles, and in every cycle of a core reset, which sets it
+  // to 7.
   assign site_load = (state == ST_WAIT) && (drain == SITE_AT) && site_on;
-  assign site_widen = frame_close && (sat_count != '0);
-  assign site_enable = site_load | frame_close;
 
   wfr_clock_gate u_site_gate (
     .clk         (clk),
-    .enable      (site_enable),
+    .enable      (site_load),
     .reset       (rst),
     .test_enable (scan_en),
     .gclk        (site_clk)
@@ -1234,27 +1263,17 @@
 
   always_ff @(posedge site_clk) begin
     if (!scan_en) begin
-      assert ((site_enable | rst) !== 1'b0);
+      assert ((site_load | rst) !== 1'b0);
     end
     if (rst) begin
       for (int s = 0; s < SITES; s++) begin
         site_exp[s] <= 4'd7;
-        site_learned[s] <= 1'b0;
-      end
-    end
-    else if (frame_close) begin
-      for (int t = 0; t < SITES; t++) begin
-        if (site_widen && site_learned[t]) begin
-          site_exp[t] <= widened(site_exp[t]);
-        end
-        site_learned[t] <= 1'b0;
       end
     end
     else begin
       for (int t = 0; t < SITES; t++) begin
         if (site_index == 8'(t)) begin
           site_exp[t] <= site_update(track_all, site_value);
-          site_learned[t] <= (track_all != '0);
         end
       end
     end
@@ -1273,6 +1292,7 @@
       exp_ce16 <= '0;
       exp_ce32 <= '0;
       exp_rz <= '0;
+      lead_length <= '0;
       level <= LVL_64;
       coarse_pass <= 1'b0;
       pointwise_pass <= 1'b0;
@@ -1285,6 +1305,12 @@
     end else begin
       if (state == ST_IDLE && (loaded || frame_loaded) && !clearing) begin
         exp_r <= exp_b;
+        lead_length <= b_length;
+      end
+
+      // the residual just written leads the passes after it
+      if (site_load && (pass == PASS_F0 || pass == PASS_F2)) begin
+        lead_length <= bit_length(track_all);
       end
 
       if (store_rz || start_beta) begin
@@ -1294,6 +1320,7 @@
       if (state == ST_START) begin
         logic [7:0] site;
         logic [3:0] held;
+        logic [3:0] floor;
         logic [3:0] e;
         site = site_of(pass, iteration, sweep);
         held = 4'd7;
@@ -1302,11 +1329,10 @@
             held = site_exp[t];
           end
         end
-        // Every saturation of the passes before has reached sat_frame by now,
-        // because their tokens are past the narrowing (see the token checks).
-        // Once the frame has saturated, the pass narrows three higher than
-        // the site holds, and the readers of its vector take that exponent.
-        e = (sat_frame != '0) ? widened(held) : held;
+        // The pass narrows at the larger of its site's exponent and the
+        // floor from the lead, and the readers of its vector take that.
+        floor = lead_floor(pass, lead_length, exp_b);
+        e = (floor > held) ? floor : held;
         site_index <= site;
         site_value <= held;
         site_on <= (pass != PASS_F1) && (pass != PASS_OUT);
@@ -1490,7 +1516,6 @@
       out_valid <= 1'b0;
       out_last <= 1'b0;
       frame_done <= 1'b0;
-      b_widen <= 1'b0;
       sat_frame <= '0;
       sat_count <= '0;
       turnaround_max <= '0;
@@ -1502,7 +1527,6 @@
       out_valid <= (pass == PASS_OUT) && tok[8].valid && (tok[8].out_sub == LAST_SUB);
       out_last <= (pass == PASS_OUT) && tok[8].valid && tok[8].last;
       frame_done <= (pass == PASS_OUT) && tok[8].valid && tok[8].last;
-      b_widen <= site_widen;
 
       // A frame's count starts with its first beat, so the intake events of a
       // frame dropped for its framing are never counted.
diff -ruN a/rtl/wfr_solver.sv b/rtl/wfr_solver.sv
--- a/rtl/wfr_solver.sv
+++ b/rtl/wfr_solver.sv
@@ -20,7 +20,7 @@
   input  logic [127:0]        b_data,
   input  logic [3:0]          b_saturations,
   input  logic [3:0]          b_exponent,
-  output logic                b_widen,
+  input  logic [4:0]          b_length,
 
   // phase words
   output logic                out_valid,
@@ -171,7 +171,7 @@
     .b_we             (b_we),
     .b_saturations    (b_saturations),
     .b_exponent       (b_exponent),
-    .b_widen          (b_widen),
+    .b_length         (b_length),
     .busy             (busy),
     .sat_count        (sat_count),
     .turnaround_max   (turnaround_max),
