diff -ruN a/rtl/wfr_lane.sv b/rtl/wfr_lane.sv
--- a/rtl/wfr_lane.sv
+++ b/rtl/wfr_lane.sv
@@ -35,6 +35,7 @@
 
   // strobes into N1
   input  logic                 main_count,
+  input  logic                 q_count,
   input  logic                 x_count,
 
   // results
@@ -200,7 +201,7 @@
   logic signed [31:0] main_in;
 
   always_comb begin
-    if (use_resid) begin
+    if (use_resid || use_dot_q) begin
       main_in = a2_value[31:0];
     end else if (use_restrict) begin
       main_in = restrict_value;
@@ -254,7 +255,7 @@
     magnitude = main_in[31] ? 32'(-main_in) : 32'(main_in);
     if (track_clear) begin
       track <= '0;
-    end else if (main_count) begin
+    end else if (main_count || q_count) begin
       track <= track | {(magnitude[31:28] != 4'd0), magnitude[27:0]};
     end
   end
diff -ruN a/rtl/wfr_lanes.sv b/rtl/wfr_lanes.sv
--- a/rtl/wfr_lanes.sv
+++ b/rtl/wfr_lanes.sv
@@ -29,6 +29,7 @@
 
   // strobes
   input  logic [LANES-1:0]              main_count,
+  input  logic [LANES-1:0]              q_count,
   input  logic [LANES-1:0]              x_count,
   input  logic                          dot_clear,
   input  logic                          dot_take,
@@ -79,6 +80,7 @@
       .p_pick         (pb_pick),
       .restrict_value (restrict_value[k]),
       .main_count     (main_count[k]),
+      .q_count        (q_count[k]),
       .x_count        (x_count[k]),
       .main_out       (main_step[k]),
       .main_sat       (main_sat[k]),
diff -ruN a/rtl/wfr_scalar.sv b/rtl/wfr_scalar.sv
--- a/rtl/wfr_scalar.sv
+++ b/rtl/wfr_scalar.sv
@@ -24,6 +24,8 @@
   output logic [6:0]           shift_q,
   output logic [6:0]           shift_p,
   output logic                 coef_ready,
+  output logic                 alpha_zero,
+  output logic signed [5:0]    alpha_scale,
   output logic [16:0]          mean
 );
 
@@ -111,6 +113,24 @@
     end
   end
 
+  // F2's floor bounds the length of alpha q16 by that of q16 plus 17 bits of
+  // mantissa and the clamped scale shift, because the quotient itself comes
+  // only after F2 has started.
+  assign alpha_zero = zero;
+
+  always_ff @(posedge clk) begin
+    if (running && step == 4'd1) begin
+      logic signed [10:0] shift;
+      shift = 11'(num_len) - 11'(den_len) - 11'sd16 + 11'(shift_in) + 11'(p_shift_in) - 11'sd4;
+      if (shift > 11'sd8) begin
+        shift = 11'sd8;
+      end else if (shift < -11'sd40) begin
+        shift = -11'sd40;
+      end
+      alpha_scale <= 6'(shift + 11'sd17);
+    end
+  end
+
   // top 24 bits, then nine radix-4 steps
   logic [25:0] remainder;
   logic [23:0] divisor;
diff -ruN a/rtl/wfr_sequencer.sv b/rtl/wfr_sequencer.sv
--- a/rtl/wfr_sequencer.sv
+++ b/rtl/wfr_sequencer.sv
@@ -93,6 +93,7 @@
 
   // lane strobes
   output logic [LANES-1:0]              main_count,
+  output logic [LANES-1:0]              q_count,
   output logic [LANES-1:0]              x_count,
   output logic                          track_clear,
   output logic                          dot_clear,
@@ -111,7 +112,9 @@
   output logic                          start_mean,
   output logic [8:0]                    div_shift,
   output logic [3:0]                    p_shift,
-  input  logic                          coef_ready
+  input  logic                          coef_ready,
+  input  logic                          alpha_zero,
+  input  logic signed [5:0]             alpha_scale
 );
 
   localparam logic [2:0] V_X  = 3'd0;
@@ -179,6 +182,12 @@
   logic       site_on;
   logic [3:0] site_value;
   logic [4:0] lead_length;
+  logic [4:0] end_length;
+  logic [4:0] q_length;
+  logic [1:0] alpha_age;
+  logic signed [6:0] q_top;
+
+  assign q_top = (alpha_zero || q_length == '0) ? 7'sd0 : 7'(alpha_scale) + 7'(signed'({2'b00, q_length}));
 
   // pass settings held for the pass
   logic       coarse_pass;
@@ -869,10 +878,12 @@
 
   // lane strobes from the token at each stage
   logic [LANES-1:0] main_count_next;
+  logic [LANES-1:0] q_count_next;
   logic [LANES-1:0] x_count_next;
 
   always_comb begin
     main_count_next = '0;
+    q_count_next = '0;
     x_count_next = '0;
     dot_take = 1'b0;
     sum_take = 1'b0;
@@ -898,7 +909,10 @@
         dot_take = tok[15].valid && tok[15].has_out;
         sum_take = tok[13].valid && tok[13].has_out;
       end
-      PASS_F1:  dot_take = tok[10].valid && tok[10].has_out;
+      PASS_F1: begin
+        q_count_next = out_mask(tok[7].valid, tok[7].has_out, tok[7].out_row, tok[7].out_word, tok[7].out_sub, active);
+        dot_take = tok[10].valid && tok[10].has_out;
+      end
       PASS_F5:  main_count_next = out_mask(tok[7].valid, tok[7].has_out, tok[7].out_row, tok[7].out_word, tok[7].out_sub, active);
       PASS_OUT: main_count_next = out_mask(tok[4].valid, tok[4].has_out, tok[4].out_row, tok[4].out_word, tok[4].out_sub, active);
       default: begin
@@ -910,9 +924,11 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       main_count <= '0;
+      q_count <= '0;
       x_count <= '0;
     end else begin
       main_count <= main_count_next;
+      q_count <= q_count_next;
       x_count <= x_count_next;
     end
   end
@@ -1045,20 +1061,39 @@
   endfunction
 
   // Floor under a pass's exponent from the frame's lead, the bit length of
-  // b's largest 16 G and then of the newest residual (F0 or F2). F0's r is
-  // b less about the last frame's b, whose length b's used exponent bounds.
-  function automatic logic [3:0] lead_floor(input pass_t p, input logic [4:0] lead, input logic [3:0] b_used);
+  // b's largest 16 G and then of the newest residual (F0 or F2). F0's r is b
+  // less the last frame's b (its length is b's used exponent plus 11) plus
+  // the residual that frame ended with, so the floor is the length of
+  // 2^l + 2^(s_b + 11) + 2^e - 1, less 15. F2's r is the last residual less
+  // alpha q16, whose length is at most q_bound.
+  function automatic logic [3:0] lead_floor(input pass_t p, input logic [4:0] lead, input logic [3:0] b_used,
+                                            input logic [4:0] ended, input logic signed [6:0] q_bound);
     logic [5:0] top;
     logic [5:0] cut;
+    logic [5:0] b_top;
+    logic [1:0] ties;
     top = {1'b0, lead};
     case (p)
       PASS_F0: begin
-        if (6'(b_used) + 6'd11 > top) begin
-          top = 6'(b_used) + 6'd11;
+        b_top = 6'(b_used) + 6'd11;
+        if (b_top > top) begin
+          top = b_top;
+        end
+        if ({1'b0, ended} > top) begin
+          top = {1'b0, ended};
+        end
+        ties = 2'({1'b0, lead} == top) + 2'(b_top == top) + 2'({1'b0, ended} == top);
+        if (ties >= 2'd2) begin
+          top = top + 6'd1;
+        end
+        cut = 6'd14;
+      end
+      PASS_F2: begin
+        if (q_bound > 7'(signed'({1'b0, top}))) begin
+          top = 6'(q_bound);
         end
         cut = 6'd14;
       end
-      PASS_F2:  cut = 6'd14;
       PASS_F3:  cut = 6'd12;
       PASS_D32: cut = 6'd10;
       default:  cut = 6'd8;
@@ -1293,6 +1328,9 @@
       exp_ce32 <= '0;
       exp_rz <= '0;
       lead_length <= '0;
+      end_length <= '0;
+      q_length <= '0;
+      alpha_age <= 2'd3;
       level <= LVL_64;
       coarse_pass <= 1'b0;
       pointwise_pass <= 1'b0;
@@ -1306,7 +1344,14 @@
       if (state == ST_IDLE && (loaded || frame_loaded) && !clearing) begin
         exp_r <= exp_b;
         lead_length <= b_length;
+        end_length <= lead_length;
+      end
+
+      // every term of F1's q16 is past the lane's tracker when alpha starts
+      if (start_alpha) begin
+        q_length <= bit_length(track_all);
       end
+      alpha_age <= start_alpha ? 2'd0 : ((alpha_age == 2'd3) ? 2'd3 : alpha_age + 2'd1);
 
       // the residual just written leads the passes after it
       if (site_load && (pass == PASS_F0 || pass == PASS_F2)) begin
@@ -1331,7 +1376,7 @@
         end
         // The pass narrows at the larger of its site's exponent and the
         // floor from the lead, and the readers of its vector take that.
-        floor = lead_floor(pass, lead_length, exp_b);
+        floor = lead_floor(pass, lead_length, exp_b, end_length, q_top);
         e = (floor > held) ? floor : held;
         site_index <= site;
         site_value <= held;
@@ -1594,6 +1639,7 @@
                                        || pass == PASS_U32)) || !tokens_late);
       assert (!conflict);
       assert (!((pass == PASS_F2) && tok[8].valid && tok[8].has_out) || coef_ready);
+      assert (!(state == ST_START && pass == PASS_F2) || alpha_age == 2'd3);
       assert (!((pass == PASS_F5) && tok[4].valid) || coef_ready);
     end
   end
diff -ruN a/rtl/wfr_solver.sv b/rtl/wfr_solver.sv
--- a/rtl/wfr_solver.sv
+++ b/rtl/wfr_solver.sv
@@ -142,6 +142,9 @@
   logic             hold_take;
   logic             late_word;
   logic [LANES-1:0] main_count;
+  logic [LANES-1:0] q_count;
+  logic             alpha_zero;
+  logic signed [5:0] alpha_scale;
   logic [LANES-1:0] x_count;
   logic             track_clear;
   logic             dot_clear;
@@ -229,6 +232,7 @@
     .hold_take        (hold_take),
     .late_word        (late_word),
     .main_count       (main_count),
+    .q_count          (q_count),
     .x_count          (x_count),
     .track_clear      (track_clear),
     .dot_clear        (dot_clear),
@@ -245,7 +249,9 @@
     .start_mean       (start_mean),
     .div_shift        (div_shift),
     .p_shift          (p_shift),
-    .coef_ready       (coef_ready)
+    .coef_ready       (coef_ready),
+    .alpha_zero       (alpha_zero),
+    .alpha_scale      (alpha_scale)
   );
 
   // read captures
@@ -379,6 +385,8 @@
     .shift_q     (shift_q),
     .shift_p     (shift_p),
     .coef_ready  (coef_ready),
+    .alpha_zero  (alpha_zero),
+    .alpha_scale (alpha_scale),
     .mean        (mean)
   );
 
@@ -408,6 +416,7 @@
     .pb_pick        (pb_pick),
     .restrict_value (restrict_value),
     .main_count     (main_count),
+    .q_count        (q_count),
     .x_count        (x_count),
     .dot_clear      (dot_clear),
     .dot_take       (dot_take),
