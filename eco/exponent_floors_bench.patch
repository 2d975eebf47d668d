diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -25,8 +25,9 @@
 The runs start from the project root. ``+period_ns`` sets the clock period
 (0.909 if absent), ``+seed`` seeds the stalls and source gaps, ``+cases``
 reads the case files from another folder than ``tests/cases``, and
-``+report_all`` lets a run go on past frames whose phase words differ, for
-diagnosis only (the run still fails). For example::
+``+report_all`` lets a run go on past phase words, SAT_COUNT and
+STATUS.saturated that differ from the model, for diagnosis only (the run still
+fails). For example::
 
     verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module huntsman_wfr_tb \
         -Mdir build/tb/obj -o sim RTL_FILES tb/huntsman_wfr_tb.sv tb/models/*
@@ -37,8 +38,8 @@
 ``+period_ns``. A run ends with
 ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the first
 failure and stops with ``$error``. A watchdog ends a run after 400,000 cycles,
-or after 700,000 in ``stalls``, ``steps``, ``recovery`` and ``recovery_8``.
-``+watchdog`` sets another limit.
+or after 700,000 in ``stalls``, ``steps`` and the recovery tests. ``+watchdog``
+sets another limit.
 
 Runs
 ----
@@ -55,14 +56,15 @@
                                       ``FIGURE turnaround_cycles`` (largest TURNAROUND).
                                       Gives the activity for power.
 ``+test=stalls +seed=1`` workload 0-1 The frames unstalled, then after a core reset again
-                                      with random stalls, mostly short. Each stalled frame
-                                      must give the same words and take exactly as many
+                         recovery_mix with random stalls, mostly short. Each stalled frame
+                         0-4          must give the same words and take exactly as many
                                       more cycles as ready was low. Stalls must fall in
-                                      intake, solve and output.
+                                      intake, solve and output. Then the recovery_mix
+                                      sequence without stalls (see Step recovery).
 ``+test=stalls +seed=2`` workload 0-1 The same with more long stalls (20 to 300 cycles).
                          recovery 0-4 Then the recovery sequence under these stalls (see
-                                      Step recovery), in which every frame must see a
-                                      stall.
+                         recovery_6   Step recovery), in which every frame must see a
+                         0-4          stall, and the recovery_6 sequence without them.
 ``+test=core_reset``     iters 0-1    The flush beat is offered during the power-up reset
                          workload 0-2 from the cycle that ends at edge 3, the first edge
                                       at which the reset acts. ``s_axis_tready`` must be
@@ -129,9 +131,10 @@
 ``+test=steps``          steps 0-5    A still screen of about 300 LSB twice at 8 iterations,
                          recovery_8   then exactly 16 times its slopes twice at 4 and twice
                          0-4          at 8. Prints ``SAT_COUNT`` of every frame beside the
-                                      model's, and the frames it takes to return to 0.
-                                      Then the recovery_8 sequence without stalls (see
-                                      Step recovery).
+                         recovery_2   model's, and the frames it takes to return to 0.
+                         0-4          SAT_COUNT must be 0 in frame 3, after the step. Then
+                                      the recovery_8 and recovery_2 sequences without
+                                      stalls (see Step recovery).
 ======================== ============ ========================================================
 
 Slope resets
@@ -152,31 +155,58 @@
 Step recovery
 ~~~~~~~~~~~~~
 
-The recovery sequence is a cosine phase twice at 4 iterations, then 16 times
-its slopes three times. The recovery_8 sequence is the same at 8 iterations
-with a step of 12. Before it plays a sequence, the bench checks that the model
-saturates in the step frame only, with two frames after it. Where the run has
-played frames before, a core reset comes first, and the stalls start only
-after it, because a long stall at the release could hold the flush beat past
-its 64 cycles. SAT_COUNT must equal the model's in every frame, and the phase
-must match it bit for bit. STATUS.saturated is cleared after the step frame
-and must stay clear.
-
-``stalls +seed=2`` plays the recovery sequence with its long stalls, and
-``steps`` plays recovery_8 unstalled. The two runs take about 350,000 and
-570,000 cycles, which is why their watchdog is longer.
+A recovery sequence is a cosine phase along x twice, then a whole multiple of
+its slopes three times, with a core reset before the first frame and the
+count written into CONTROL before each frame:
+
+============== ========= ======== ==== ================ =====================
+sequence       amplitude half     step iterations       run
+                         period
+============== ========= ======== ==== ================ =====================
+recovery       1,400     30       16   4                ``stalls +seed=2``,
+                                                        stalled
+recovery_8     1,400     30       12   8                ``steps``
+recovery_6     1,086     12       13   6                ``stalls +seed=2``
+recovery_mix   1,793     8        15   8, 8, 4, 8, 4    ``stalls +seed=1``
+recovery_2     1,535     11       16   2                ``steps``
+============== ========= ======== ==== ================ =====================
+
+Release 1.6 widened every site's exponent by three after a saturation. Under
+that rule the last three sequences saturate 5, 37 and 55 times in the frame
+after the step.
+
+The bench finds the step itself, as the first frame whose slopes differ from
+those of the frame before it, and fails a sequence whose step has a slope
+larger than 16 times the largest of that frame. The exponent floors
+(Huntsman-WFR arithmetic, section Write sites and exponents) leave room for
+such a step, so the register checks fail the run if SAT_COUNT is above 0 in
+the frame after the step, whatever the case files hold. The test also fails if
+that SAT_COUNT was never read. The same check covers frame 3 of the steps
+sequence. Before it plays a sequence, the bench checks that the model does not
+saturate after the step.
+
+Where the run has played frames before, a core reset comes first, and the
+stalls start only after it, because a long stall at the release could hold
+the flush beat past its 64 cycles. SAT_COUNT must equal the model's in every
+frame, and the phase must match it bit for bit. STATUS.saturated is cleared
+after the step frame and must stay clear.
+
+The sequences make three runs long. ``stalls +seed=1`` takes 361,484 cycles,
+``stalls +seed=2`` 567,190 and ``steps`` 648,694, which is why their watchdog
+is longer. Together the twelve runs take about 3.0 million cycles.
 
 Diagnostic runs
 ~~~~~~~~~~~~~~~
 
-Four more tests run parts of the listed runs alone and are not in the
+Seven more tests run parts of the listed runs alone and are not in the
 sign-off's list. ``+test=power_up_flush`` holds the flush beat through the
 power-up reset as ``core_reset`` does, then plays workload frames 0 and 1.
 ``+test=slope_reset`` makes the two slope resets of ``core_reset``.
-``+test=recovery`` and ``+test=recovery_8`` play one recovery sequence, and
-``+stall`` adds random stalls with the mix that ``+seed`` chooses. They share
-their code with the listed runs, so a failure can be repeated in a shorter
-run. ``+test=recovery_8 +stall +seed=1`` takes about 360,000 cycles.
+``+test=recovery``, ``recovery_8``, ``recovery_6``, ``recovery_mix`` and
+``recovery_2`` play one recovery sequence, and ``+stall`` adds random stalls
+with the mix that ``+seed`` chooses. They share their code with the listed
+runs, so a failure can be repeated in a shorter run.
+``+test=recovery_8 +stall +seed=1`` takes 356,278 cycles.
 
 Port rules in every run
 -----------------------
@@ -316,14 +346,18 @@
 * A case sequence holds at most six frames, because the model test limits the
   case files to that. Exponents drifting over a long run of frames are
   therefore tested in the model tests only.
-* A ``SAT_COUNT`` that differs from the model stops a run at once, even with
-  ``+report_all``. TURNAROUND is only checked to be above 0.
+* TURNAROUND is only checked to be above 0.
 * The recovery sequences are compared with the model bit for bit. The bound of
   32 LSB against the same solve without the clamp (Huntsman-WFR arithmetic,
   section Write sites and exponents) is checked by the model test
   ``test_step_recovery`` only, because the bench has no unclamped solve.
-* In the listed runs only the recovery sequence meets random stalls. recovery_8
-  meets them only in the diagnostic run ``+test=recovery_8 +stall +seed=1``.
+* In the listed runs only the recovery sequence meets random stalls. The other
+  four recovery sequences meet them only in the diagnostic runs with ``+stall``.
+* With the exponent floors no frame of the recovery and steps sequences
+  saturates in the model, the step frames included. A frame that follows a
+  saturating frame is played only as extremes frame 5, which saturates itself.
+* The bench's own SAT_COUNT check covers only the frame right after each step.
+  The frames after it are held to the model alone.
 * In the slope resets the reset falls during the intake, where
   ``m_axis_tvalid`` is low in any case, so its check there cannot fail. A fall
   during the output pass is covered by the mid-output reset of ``core_reset``
diff -ruN a/tb/huntsman_wfr_tb.sv b/tb/huntsman_wfr_tb.sv
--- a/tb/huntsman_wfr_tb.sv
+++ b/tb/huntsman_wfr_tb.sv
@@ -6,7 +6,7 @@
   localparam int BEATS_IN = 1800;
   localparam int BEATS_OUT = 488;
   localparam int MAX_FRAMES = 16;
-  localparam int SEQUENCES = 9;
+  localparam int SEQUENCES = 12;
   localparam logic [31:0] ID_VALUE = 32'h5746_5231;
 
   localparam logic [7:0] REG_ID = 8'h00;
@@ -29,6 +29,9 @@
   localparam int SEQ_STEPS = 6;
   localparam int SEQ_RECOVERY = 7;
   localparam int SEQ_RECOVERY_8 = 8;
+  localparam int SEQ_RECOVERY_6 = 9;
+  localparam int SEQ_RECOVERY_MIX = 10;
+  localparam int SEQ_RECOVERY_2 = 11;
 
   localparam int KIND_GOOD = 0;
   localparam int KIND_EARLY_LAST = 1;
@@ -144,7 +147,10 @@
       SEQ_SMALL_TILT: return "small_tilt";
       SEQ_STEPS: return "steps";
       SEQ_RECOVERY: return "recovery";
-      default: return "recovery_8";
+      SEQ_RECOVERY_8: return "recovery_8";
+      SEQ_RECOVERY_6: return "recovery_6";
+      SEQ_RECOVERY_MIX: return "recovery_mix";
+      default: return "recovery_2";
     endcase
   endfunction
 
@@ -327,12 +333,24 @@
   int flush_delay = 0;
   int frame_mismatches = 0;
   string first_mismatch;
-  int bad_frames = 0;
+  int model_misses = 0;
   bit report_all = 0;
-  string first_bad_frame;
+  string first_model_miss;
   bit checker_busy = 0;
   int max_turnaround = 0;
   int max_latency = 0;
+  bit after_step [SEQUENCES * MAX_FRAMES];
+  bit after_step_read [SEQUENCES * MAX_FRAMES];
+
+  // A result that differs from the model, which +report_all lets the run go on past
+  task automatic model_miss(input string summary);
+    if (!report_all)
+      fail(summary);
+    $display("MISMATCH %s", summary);
+    if (model_misses == 0)
+      first_model_miss = summary;
+    model_misses++;
+  endtask
 
   function automatic bit inflight_saturates();
     if (src_busy && src_kind == KIND_GOOD && frame_saturations(src_seq, src_frame) > 0)
@@ -568,12 +586,7 @@
             summary = $sformatf("%s frame %0d: %0d of %0d phase beats differ from the model, %s",
                                 sequence_name(head.seq), head.frame, frame_mismatches, BEATS_OUT, first_mismatch);
             frame_mismatches = 0;
-            if (!report_all)
-              fail(summary);
-            $display("MISMATCH %s", summary);
-            if (bad_frames == 0)
-              first_bad_frame = summary;
-            bad_frames++;
+            model_miss(summary);
           end
         end
       end
@@ -619,10 +632,9 @@
     string name;
     if (!$value$plusargs("test=%s", name))
       name = "workload";
-    // stalls and steps also play a recovery sequence, and steps then takes about 570,000 cycles
+    // stalls and steps also play recovery sequences, and steps then takes about 650,000 cycles
     if (!$value$plusargs("watchdog=%d", watchdog_cycles))
-      watchdog_cycles = name == "stalls" || name == "steps" || name == "recovery" || name == "recovery_8" ?
-                        700000 : 400000;
+      watchdog_cycles = name == "stalls" || name == "steps" || name.substr(0, 7) == "recovery" ? 700000 : 400000;
     forever begin
       @(negedge clk);
       if (cycle > watchdog_cycles)
@@ -918,9 +930,15 @@
       if (entry.epoch == core_epoch) begin
         read_register(REG_SAT_COUNT, data);
         $display("frame %s %0d: SAT_COUNT %0d, model %0d", sequence_name(entry.seq), entry.frame, data, entry.sat);
+        if (after_step[entry.seq * MAX_FRAMES + entry.frame]) begin
+          after_step_read[entry.seq * MAX_FRAMES + entry.frame] = 1;
+          if (data != 0)
+            fail($sformatf("%s frame %0d: SAT_COUNT %0d in the frame after the step, want 0",
+                           sequence_name(entry.seq), entry.frame, data));
+        end
         if (data != entry.sat)
-          fail($sformatf("%s frame %0d: SAT_COUNT %0d, model %0d", sequence_name(entry.seq), entry.frame,
-                         data, entry.sat));
+          model_miss($sformatf("%s frame %0d: SAT_COUNT %0d, model %0d", sequence_name(entry.seq), entry.frame,
+                               data, entry.sat));
         read_register(REG_LATENCY, data);
         if (data != entry.latency)
           fail($sformatf("%s frame %0d: LATENCY %0d, measured at the ports %0d", sequence_name(entry.seq),
@@ -935,11 +953,11 @@
           fail($sformatf("FRAMES %0d, want %0d", data, entry.frames_expected));
         read_register(REG_STATUS, data);
         if (entry.sat_sticky != 0 && !data[2])
-          fail($sformatf("%s frame %0d: STATUS.saturated clear after a frame with saturations",
-                         sequence_name(entry.seq), entry.frame));
+          model_miss($sformatf("%s frame %0d: STATUS.saturated clear after a frame with saturations",
+                               sequence_name(entry.seq), entry.frame));
         if (entry.sat_sticky == 0 && data[2] && !inflight_saturates())
-          fail($sformatf("%s frame %0d: STATUS.saturated set with no saturation since it was cleared",
-                         sequence_name(entry.seq), entry.frame));
+          model_miss($sformatf("%s frame %0d: STATUS.saturated set with no saturation since it was cleared",
+                               sequence_name(entry.seq), entry.frame));
         if (data[0] != framing_expected)
           fail($sformatf("STATUS.framing is %0d, want %0d", data[0], framing_expected));
       end
@@ -1702,10 +1720,14 @@
   // A 16 times larger input and a change of count; the log shows how many frames SAT_COUNT needs to return to 0
   task automatic test_steps();
     int seq;
+    int step;
     int jump;
     int recovered;
     seq = SEQ_STEPS;
+    load_sequence(seq);
+    mark_step(seq, step);
     test_sequence(seq);
+    expect_step_read(seq, step);
     jump = -1;
     recovered = -1;
     foreach (finished[i]) begin
@@ -1884,20 +1906,61 @@
       fail($sformatf("%0d frames finished, want 2", finished.size()));
   endtask
 
-  // A step of up to 16 times the slopes that the exponents learned from. The frames
-  // after the step must not saturate, so STATUS.saturated is cleared after the step
-  // frame and must stay clear.
+  function automatic int largest_slope(input int seq, input int f);
+    int largest;
+    largest = 0;
+    for (int b = 0; b < BEATS_IN; b++)
+      for (int k = 0; k < 4; k++) begin
+        int value;
+        value = int'($signed(slope_mem[(seq * MAX_FRAMES + f) * BEATS_IN + b][16 * k +: 16]));
+        if (value < 0)
+          value = -value;
+        if (value > largest)
+          largest = value;
+      end
+    return largest;
+  endfunction
+
+  // The step is the first frame whose slopes differ from the frame before it. The
+  // register checks then want SAT_COUNT 0 in the frame after the step, whatever the
+  // case files hold, because the exponent floors leave room for 16 times the slopes.
+  task automatic mark_step(input int seq, output int step);
+    int base;
+    int peak;
+    step = -1;
+    for (int f = 1; f < frame_total[seq] && step < 0; f++)
+      for (int b = 0; b < BEATS_IN && step < 0; b++)
+        if (slope_mem[(seq * MAX_FRAMES + f) * BEATS_IN + b] != slope_mem[(seq * MAX_FRAMES + f - 1) * BEATS_IN + b])
+          step = f;
+    if (step < 0 || step + 1 >= frame_total[seq])
+      fail($sformatf("%s has no step with a frame after it", sequence_name(seq)));
+    base = largest_slope(seq, step - 1);
+    peak = largest_slope(seq, step);
+    if (peak > 16 * base)
+      fail($sformatf("%s frame %0d: largest slope %0d, more than 16 times the %0d of the frame before",
+                     sequence_name(seq), step, peak, base));
+    after_step[seq * MAX_FRAMES + step + 1] = 1;
+    $display("%s: step at frame %0d, largest slope %0d before it and %0d in it (%.2f times)", sequence_name(seq),
+             step, base, peak, real'(peak) / real'(base));
+  endtask
+
+  task automatic expect_step_read(input int seq, input int step);
+    if (!after_step_read[seq * MAX_FRAMES + step + 1])
+      fail($sformatf("SAT_COUNT of %s frame %0d, the frame after the step, was not read", sequence_name(seq),
+                     step + 1));
+    $display("%s frame %0d: SAT_COUNT 0 in the frame after the step", sequence_name(seq), step + 1);
+  endtask
+
+  // A step of up to 16 times the slopes that the exponents learned from. STATUS.saturated
+  // is cleared after the step frame and must stay clear.
   task automatic test_recovery(input int seq, input bit stalled);
     int step;
     int first;
     logic [31:0] data;
     load_sequence(seq);
-    step = -1;
-    for (int f = 0; f < frame_total[seq] && step < 0; f++)
-      if (frame_saturations(seq, f) > 0)
-        step = f;
-    if (step < 1 || step + 2 >= frame_total[seq])
-      fail($sformatf("%s needs a saturating step with two frames after it", sequence_name(seq)));
+    mark_step(seq, step);
+    if (step + 2 >= frame_total[seq])
+      fail($sformatf("%s needs two frames after the step", sequence_name(seq)));
     for (int f = step + 1; f < frame_total[seq]; f++)
       if (frame_saturations(seq, f) != 0)
         fail($sformatf("%s frame %0d: the model saturates %0d times after the step", sequence_name(seq), f,
@@ -1926,6 +1989,7 @@
     play(seq, step + 1, frame_total[seq] - 1);
     wait_quiet();
     stall_mode = 0;
+    expect_step_read(seq, step);
 
     if (finished.size() - first != frame_total[seq])
       fail($sformatf("%0d %s frames finished, want %0d", finished.size() - first, sequence_name(seq),
@@ -1936,7 +2000,7 @@
       if (stalled && finished[i].stalls == 0)
         fail($sformatf("%s frame %0d saw no stall", sequence_name(seq), finished[i].frame));
     end
-    $display("%s: step at frame %0d, no saturation from frame %0d on", sequence_name(seq), step, step + 1);
+    $display("%s: no saturation from frame %0d on", sequence_name(seq), step + 1);
   endtask
 
   // Main
@@ -1990,6 +2054,8 @@
         // even seeds go on to the recovery sequence under their long stalls
         if (seed % 2 == 0)
           test_recovery(SEQ_RECOVERY, 1);
+        // and every seed to one more step without stalls
+        test_recovery(seed % 2 == 0 ? SEQ_RECOVERY_6 : SEQ_RECOVERY_MIX, 0);
       end
       "core_reset": begin
         test_core_reset();
@@ -2005,19 +2071,23 @@
       "steps": begin
         test_steps();
         test_recovery(SEQ_RECOVERY_8, 0);
+        test_recovery(SEQ_RECOVERY_2, 0);
       end
       "slope_reset": test_slope_reset();
       "power_up_flush": test_power_up_flush();
       "recovery": test_recovery(SEQ_RECOVERY, $test$plusargs("stall"));
       "recovery_8": test_recovery(SEQ_RECOVERY_8, $test$plusargs("stall"));
+      "recovery_6": test_recovery(SEQ_RECOVERY_6, $test$plusargs("stall"));
+      "recovery_mix": test_recovery(SEQ_RECOVERY_MIX, $test$plusargs("stall"));
+      "recovery_2": test_recovery(SEQ_RECOVERY_2, $test$plusargs("stall"));
       default: fail({"unknown test ", test_name});
     endcase
 
     wait_quiet();
     wait_cycles(20);
     $display("%0d frames checked, %0d cycles", finished.size(), cycle);
-    if (bad_frames > 0)
-      fail($sformatf("%0d frames differ from the model; %s", bad_frames, first_bad_frame));
+    if (model_misses > 0)
+      fail($sformatf("%0d results differ from the model, the first: %s", model_misses, first_model_miss));
     $display("BENCH PASS");
     $finish;
   end
