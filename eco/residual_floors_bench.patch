diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -58,13 +58,16 @@
 ``+test=stalls +seed=1`` workload 0-1 The frames unstalled, then after a core reset again
                          recovery_mix with random stalls, mostly short. Each stalled frame
                          0-4          must give the same words and take exactly as many
-                                      more cycles as ready was low. Stalls must fall in
-                                      intake, solve and output. Then the recovery_mix
-                                      sequence without stalls (see Step recovery).
+                         recovery_1   more cycles as ready was low. Stalls must fall in
+                         0-8          intake, solve and output. Then the recovery_mix and
+                                      recovery_1 sequences without stalls (see Step
+                                      recovery).
 ``+test=stalls +seed=2`` workload 0-1 The same with more long stalls (20 to 300 cycles).
                          recovery 0-4 Then the recovery sequence under these stalls (see
                          recovery_6   Step recovery), in which every frame must see a
-                         0-4          stall, and the recovery_6 sequence without them.
+                         0-4          stall, and the recovery_6 and recovery_1y sequences
+                         recovery_1y  without them.
+                         0-4
 ``+test=core_reset``     iters 0-1    The flush beat is offered during the power-up reset
                          workload 0-2 from the cycle that ends at edge 3, the first edge
                                       at which the reset acts. ``s_axis_tready`` must be
@@ -155,25 +158,37 @@
 Step recovery
 ~~~~~~~~~~~~~
 
-A recovery sequence is a cosine phase along x twice, then a whole multiple of
-its slopes three times, with a core reset before the first frame and the
-count written into CONTROL before each frame:
-
-============== ========= ======== ==== ================ =====================
-sequence       amplitude half     step iterations       run
-                         period
-============== ========= ======== ==== ================ =====================
-recovery       1,400     30       16   4                ``stalls +seed=2``,
-                                                        stalled
-recovery_8     1,400     30       12   8                ``steps``
-recovery_6     1,086     12       13   6                ``stalls +seed=2``
-recovery_mix   1,793     8        15   8, 8, 4, 8, 4    ``stalls +seed=1``
-recovery_2     1,535     11       16   2                ``steps``
-============== ========= ======== ==== ================ =====================
+A recovery sequence is a cosine phase held for a few frames, then a whole
+multiple of its slopes for three frames, with a core reset before the first
+frame and the count written into CONTROL before each frame:
+
+============== ==== ========= ======== ====== ==== ================ =====================
+sequence       axis amplitude half     frames step iterations       run
+                              period   before
+============== ==== ========= ======== ====== ==== ================ =====================
+recovery       x    1,400     30       2      16   4                ``stalls +seed=2``,
+                                                                    stalled
+recovery_8     x    1,400     30       2      12   8                ``steps``
+recovery_6     x    1,086     12       2      13   6                ``stalls +seed=2``
+recovery_mix   x    1,793     8        2      15   8, 8, 4, 8, 4    ``stalls +seed=1``
+recovery_2     x    1,535     11       2      16   2                ``steps``
+recovery_1     x    1,790     31       6      16   1                ``stalls +seed=1``
+recovery_1y    y    1,812     31       2      16   1                ``stalls +seed=2``
+============== ==== ========= ======== ====== ==== ================ =====================
+
+Along x the cosine runs across the columns, with sy = 0 and every row the
+same. recovery_1y is the first case along y. Its sx is 0, and its sy holds the
+same differences transposed, so they run down the rows and every column is
+the same.
 
 Release 1.6 widened every site's exponent by three after a saturation. Under
-that rule the last three sequences saturate 5, 37 and 55 times in the frame
-after the step.
+that rule recovery_6, recovery_mix and recovery_2 saturate 5, 37 and 55 times
+in the frame after the step. Release 1.7's floors left F0.r and F2.r room for
+only twice the lead. At one iteration the residual of a cosine that spans the
+pupil grows to 2.6 times the lead, so on release 1.7's function recovery_1
+and recovery_1y saturate twice in the step frame and twice again in the frame
+after it. The floors of these two sites now come from bounds on their own
+values (Huntsman-WFR arithmetic, section Write sites and exponents).
 
 The bench finds the step itself, as the first frame whose slopes differ from
 those of the frame before it, and fails a sequence whose step has a slope
@@ -191,21 +206,25 @@
 frame, and the phase must match it bit for bit. STATUS.saturated is cleared
 after the step frame and must stay clear.
 
-The sequences make three runs long. ``stalls +seed=1`` takes 361,484 cycles,
-``stalls +seed=2`` 567,190 and ``steps`` 648,694, which is why their watchdog
-is longer. Together the twelve runs take about 3.0 million cycles.
+The sequences make three runs long. ``stalls +seed=1`` takes 446,814 cycles,
+``stalls +seed=2`` 614,188 and ``steps`` 648,694, which is why their watchdog
+is longer. Together the twelve runs take about 3.1 million cycles. recovery_1
+and recovery_1y (85,396 and 47,064 cycles alone) went into the two stalls
+runs, because the sign-off's bench check takes no more than twelve runs and
+``steps`` has no room left under its watchdog.
 
 Diagnostic runs
 ~~~~~~~~~~~~~~~
 
-Seven more tests run parts of the listed runs alone and are not in the
+Nine more tests run parts of the listed runs alone and are not in the
 sign-off's list. ``+test=power_up_flush`` holds the flush beat through the
 power-up reset as ``core_reset`` does, then plays workload frames 0 and 1.
 ``+test=slope_reset`` makes the two slope resets of ``core_reset``.
-``+test=recovery``, ``recovery_8``, ``recovery_6``, ``recovery_mix`` and
-``recovery_2`` play one recovery sequence, and ``+stall`` adds random stalls
-with the mix that ``+seed`` chooses. They share their code with the listed
-runs, so a failure can be repeated in a shorter run.
+``+test=recovery``, ``recovery_8``, ``recovery_6``, ``recovery_mix``,
+``recovery_2``, ``recovery_1`` and ``recovery_1y`` play one recovery
+sequence, and ``+stall`` adds random stalls with the mix that ``+seed``
+chooses. They share their code with the listed runs, so a failure can be
+repeated in a shorter run.
 ``+test=recovery_8 +stall +seed=1`` takes 356,278 cycles.
 
 Port rules in every run
@@ -343,7 +362,7 @@
 * The ramp of ``small_tilt`` is measured from the edge rows and columns only,
   so it says nothing about the interior of the phase, which only the
   comparison with the model covers.
-* A case sequence holds at most six frames, because the model test limits the
+* A case sequence holds at most nine frames, because the model test limits the
   case files to that. Exponents drifting over a long run of frames are
   therefore tested in the model tests only.
 * TURNAROUND is only checked to be above 0.
@@ -352,7 +371,8 @@
   section Write sites and exponents) is checked by the model test
   ``test_step_recovery`` only, because the bench has no unclamped solve.
 * In the listed runs only the recovery sequence meets random stalls. The other
-  four recovery sequences meet them only in the diagnostic runs with ``+stall``.
+  six recovery sequences meet them only in the diagnostic runs with ``+stall``.
+* recovery_1y is the only step along y, and it runs at one iteration only.
 * With the exponent floors no frame of the recovery and steps sequences
   saturates in the model, the step frames included. A frame that follows a
   saturating frame is played only as extremes frame 5, which saturates itself.
diff -ruN a/tb/huntsman_wfr_tb.sv b/tb/huntsman_wfr_tb.sv
--- a/tb/huntsman_wfr_tb.sv
+++ b/tb/huntsman_wfr_tb.sv
@@ -6,7 +6,7 @@
   localparam int BEATS_IN = 1800;
   localparam int BEATS_OUT = 488;
   localparam int MAX_FRAMES = 16;
-  localparam int SEQUENCES = 12;
+  localparam int SEQUENCES = 14;
   localparam logic [31:0] ID_VALUE = 32'h5746_5231;
 
   localparam logic [7:0] REG_ID = 8'h00;
@@ -32,6 +32,8 @@
   localparam int SEQ_RECOVERY_6 = 9;
   localparam int SEQ_RECOVERY_MIX = 10;
   localparam int SEQ_RECOVERY_2 = 11;
+  localparam int SEQ_RECOVERY_1 = 12;
+  localparam int SEQ_RECOVERY_1Y = 13;
 
   localparam int KIND_GOOD = 0;
   localparam int KIND_EARLY_LAST = 1;
@@ -150,7 +152,9 @@
       SEQ_RECOVERY_8: return "recovery_8";
       SEQ_RECOVERY_6: return "recovery_6";
       SEQ_RECOVERY_MIX: return "recovery_mix";
-      default: return "recovery_2";
+      SEQ_RECOVERY_2: return "recovery_2";
+      SEQ_RECOVERY_1: return "recovery_1";
+      default: return "recovery_1y";
     endcase
   endfunction
 
@@ -2054,8 +2058,9 @@
         // even seeds go on to the recovery sequence under their long stalls
         if (seed % 2 == 0)
           test_recovery(SEQ_RECOVERY, 1);
-        // and every seed to one more step without stalls
+        // and every seed to two more steps without stalls
         test_recovery(seed % 2 == 0 ? SEQ_RECOVERY_6 : SEQ_RECOVERY_MIX, 0);
+        test_recovery(seed % 2 == 0 ? SEQ_RECOVERY_1Y : SEQ_RECOVERY_1, 0);
       end
       "core_reset": begin
         test_core_reset();
@@ -2080,6 +2085,8 @@
       "recovery_6": test_recovery(SEQ_RECOVERY_6, $test$plusargs("stall"));
       "recovery_mix": test_recovery(SEQ_RECOVERY_MIX, $test$plusargs("stall"));
       "recovery_2": test_recovery(SEQ_RECOVERY_2, $test$plusargs("stall"));
+      "recovery_1": test_recovery(SEQ_RECOVERY_1, $test$plusargs("stall"));
+      "recovery_1y": test_recovery(SEQ_RECOVERY_1Y, $test$plusargs("stall"));
       default: fail({"unknown test ", test_name});
     endcase
 
