diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -36,7 +36,9 @@
 because Verilator warns about the clock's delays, which are read from
 ``+period_ns``. A run ends with
 ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the first
-failure and stops with ``$error``. A watchdog ends any run after 400,000 cycles.
+failure and stops with ``$error``. A watchdog ends a run after 400,000 cycles,
+or after 700,000 in ``stalls``, ``steps``, ``recovery`` and ``recovery_8``.
+``+watchdog`` sets another limit.
 
 Runs
 ----
@@ -58,13 +60,24 @@
                                       more cycles as ready was low. Stalls must fall in
                                       intake, solve and output.
 ``+test=stalls +seed=2`` workload 0-1 The same with more long stalls (20 to 300 cycles).
-``+test=core_reset``     iters 0-1    Core resets alone in mid-solve, in mid-intake and in
-                                      mid-output, each followed by the flush beat (offered
-                                      before the reset ends) and iters frame 0, which must
-                                      match the model from x = 0. AXI4-Lite reads and
-                                      writes go on across the reset, CONTROL keeps its
-                                      value, the core registers read 0, and the phase frame
-                                      cut in mid-output ends without ``m_axis_tlast``.
+                         recovery 0-4 Then the recovery sequence under these stalls (see
+                                      Step recovery), in which every frame must see a
+                                      stall.
+``+test=core_reset``     iters 0-1    The flush beat is offered during the power-up reset
+                         workload 0-2 from the cycle that ends at edge 3, the first edge
+                                      at which the reset acts. ``s_axis_tready`` must be
+                                      a known 0 at every edge from there to the release,
+                                      and the flush beat taken after it must end the
+                                      discard, so that iters frame 0 reaches its solve.
+                                      Then core resets alone in mid-solve, in mid-intake
+                                      and in mid-output, each followed by the flush beat
+                                      (offered before the reset ends) and iters frame 0,
+                                      which must match the model from x = 0. AXI4-Lite
+                                      reads and writes go on across the reset, CONTROL
+                                      keeps its value, the core registers read 0, and the
+                                      phase frame cut in mid-output ends without
+                                      ``m_axis_tlast``. The run ends with the two slope
+                                      resets (see Slope resets).
 ``+test=lite_reset``     iters 0-1    AXI4-Lite resets alone with a write response and a
                                       read response pending, in mid-solve and in
                                       mid-output. The frames keep their copied counts (1
@@ -114,11 +127,57 @@
                                       of its own ideal, which is 60 times the slope. Prints
                                       every frame's ramps.
 ``+test=steps``          steps 0-5    A still screen of about 300 LSB twice at 8 iterations,
-                                      then exactly 16 times its slopes twice at 4 and twice
-                                      at 8. Prints ``SAT_COUNT`` of every frame beside the
+                         recovery_8   then exactly 16 times its slopes twice at 4 and twice
+                         0-4          at 8. Prints ``SAT_COUNT`` of every frame beside the
                                       model's, and the frames it takes to return to 0.
+                                      Then the recovery_8 sequence without stalls (see
+                                      Step recovery).
 ======================== ============ ========================================================
 
+Slope resets
+~~~~~~~~~~~~
+
+In the first slope reset, ``rst_n`` falls in the cycle in which beat 1,798 of
+workload frame 1 is offered and is held for six cycles, with ``s_axis_tvalid``
+high throughout. Beats 1,798 and 1,799 must be taken at edges 1 and 2 after the
+fall, and ``s_axis_tready`` must be low from edge 3 to the release, so beat
+1,800 stays offered. Taken after the release, it ends the discard, and
+workload frames 0 and 1 that follow must match the model from a reset. The
+second slope reset cuts workload frame 2 in the same way, but STATUS.framing
+is set first (an early ``s_axis_tlast`` at beat 900 and a flush beat), and
+AXI4-Lite reads and CONTROL writes go on across the reset. CONTROL must keep
+its value, the core registers must read 0, and workload frames 0 and 1 follow
+again. The log shows the ready and the beat at every edge of both resets.
+
+Step recovery
+~~~~~~~~~~~~~
+
+The recovery sequence is a cosine phase twice at 4 iterations, then 16 times
+its slopes three times. The recovery_8 sequence is the same at 8 iterations
+with a step of 12. Before it plays a sequence, the bench checks that the model
+saturates in the step frame only, with two frames after it. Where the run has
+played frames before, a core reset comes first, and the stalls start only
+after it, because a long stall at the release could hold the flush beat past
+its 64 cycles. SAT_COUNT must equal the model's in every frame, and the phase
+must match it bit for bit. STATUS.saturated is cleared after the step frame
+and must stay clear.
+
+``stalls +seed=2`` plays the recovery sequence with its long stalls, and
+``steps`` plays recovery_8 unstalled. The two runs take about 350,000 and
+570,000 cycles, which is why their watchdog is longer.
+
+Diagnostic runs
+~~~~~~~~~~~~~~~
+
+Four more tests run parts of the listed runs alone and are not in the
+sign-off's list. ``+test=power_up_flush`` holds the flush beat through the
+power-up reset as ``core_reset`` does, then plays workload frames 0 and 1.
+``+test=slope_reset`` makes the two slope resets of ``core_reset``.
+``+test=recovery`` and ``+test=recovery_8`` play one recovery sequence, and
+``+stall`` adds random stalls with the mix that ``+seed`` chooses. They share
+their code with the listed runs, so a failure can be repeated in a shorter
+run. ``+test=recovery_8 +stall +seed=1`` takes about 360,000 cycles.
+
 Port rules in every run
 -----------------------
 
@@ -131,8 +190,9 @@
   before the beat is taken;
 * ``s_axis_tready`` high in the cycle after ``m_axis_tready`` was sampled low,
   or between the last slope beat of a frame and its last phase beat;
-* ``s_axis_tready`` or ``m_axis_tvalid`` high from the fourth cycle of a held
-  core reset, or the flush beat not taken within 64 cycles of its release;
+* ``s_axis_tready`` high from the third cycle of a held core reset or
+  ``m_axis_tvalid`` high from the fourth, or the flush beat not taken within 64
+  cycles of its release;
 * ``lite_phase`` or any AXI4-Lite ready or valid output high from the fourth
   cycle of a held AXI4-Lite reset (in the copy that the ECO of release 1.1
   patches, the readies and valids from the sixth), ``lite_phase`` not toggling within 8 cycles
@@ -162,6 +222,12 @@
 when the read address and the last of the write address and data are taken at
 the same lite edge.
 
+The edges of a core reset are counted from the fall of ``rst_n``, so edge 1 is
+the first rising edge of ``clk`` after it. The bench changes ``rst_n`` at a
+falling edge, never close to a rising one, so the reset acts at edge 3, and no
+slope beat may be taken from there to the release. At power-up, where
+``rst_n`` is low from the start, edge 1 is the first rising edge of the run.
+
 The ramp bound of ``small_tilt``
 --------------------------------
 
@@ -252,6 +318,21 @@
   therefore tested in the model tests only.
 * A ``SAT_COUNT`` that differs from the model stops a run at once, even with
   ``+report_all``. TURNAROUND is only checked to be above 0.
+* The recovery sequences are compared with the model bit for bit. The bound of
+  32 LSB against the same solve without the clamp (Huntsman-WFR arithmetic,
+  section Write sites and exponents) is checked by the model test
+  ``test_step_recovery`` only, because the bench has no unclamped solve.
+* In the listed runs only the recovery sequence meets random stalls. recovery_8
+  meets them only in the diagnostic run ``+test=recovery_8 +stall +seed=1``.
+* In the slope resets the reset falls during the intake, where
+  ``m_axis_tvalid`` is low in any case, so its check there cannot fail. A fall
+  during the output pass is covered by the mid-output reset of ``core_reset``
+  under the port rule above.
+* A fall that lands within the setup time of an edge, after which the reset
+  acts at edge 4, is never simulated, because every run is at zero delay. At
+  power-up the port is unknown until the reset acts, so edges 1 and 2 are not
+  checked and the flush beat is offered only from the cycle that ends at
+  edge 3.
 
 Release 1.1
 -----------
diff -ruN a/tb/huntsman_wfr_tb.sv b/tb/huntsman_wfr_tb.sv
--- a/tb/huntsman_wfr_tb.sv
+++ b/tb/huntsman_wfr_tb.sv
@@ -6,7 +6,7 @@
   localparam int BEATS_IN = 1800;
   localparam int BEATS_OUT = 488;
   localparam int MAX_FRAMES = 16;
-  localparam int SEQUENCES = 7;
+  localparam int SEQUENCES = 9;
   localparam logic [31:0] ID_VALUE = 32'h5746_5231;
 
   localparam logic [7:0] REG_ID = 8'h00;
@@ -27,6 +27,8 @@
   localparam int SEQ_TINY = 4;
   localparam int SEQ_SMALL_TILT = 5;
   localparam int SEQ_STEPS = 6;
+  localparam int SEQ_RECOVERY = 7;
+  localparam int SEQ_RECOVERY_8 = 8;
 
   localparam int KIND_GOOD = 0;
   localparam int KIND_EARLY_LAST = 1;
@@ -39,6 +41,7 @@
   int seed;
   real period_ns;
   int watchdog_cycles;
+  bit flush_at_power_up;
 
   // Clock and sampling points
   logic clk = 1'b0;
@@ -139,7 +142,9 @@
       SEQ_TILT: return "tilt";
       SEQ_TINY: return "tiny";
       SEQ_SMALL_TILT: return "small_tilt";
-      default: return "steps";
+      SEQ_STEPS: return "steps";
+      SEQ_RECOVERY: return "recovery";
+      default: return "recovery_8";
     endcase
   endfunction
 
@@ -243,6 +248,8 @@
 
   bit s_take_q = 0;
   bit m_take_q = 0;
+  logic s_ready_q;
+  logic m_valid_q;
   bit lite_edge_q = 0;
   bit aw_take_q = 0;
   bit w_take_q = 0;
@@ -377,13 +384,11 @@
       if (s_axil_rvalid && $isunknown({s_axil_rdata, s_axil_rresp}))
         fail("s_axil_rdata or s_axil_rresp unknown while s_axil_rvalid is high");
 
-      // Core reset at the ports
-      if (core_low >= 4) begin
-        if (s_axis_tready)
-          fail("s_axis_tready high while the core reset is held");
-        if (m_axis_tvalid)
-          fail("m_axis_tvalid high while the core reset is held");
-      end
+      // Core reset at the ports, which acts at edge 3 after the fall
+      if (core_low >= 3 && s_axis_tready)
+        fail("s_axis_tready high while the core reset is held");
+      if (core_low >= 4 && m_axis_tvalid)
+        fail("m_axis_tvalid high while the core reset is held");
 
       // Lite reset at the ports
       if (lite_low >= 4) begin
@@ -469,6 +474,8 @@
     // Handshakes at the coming edge
     s_take_q = s_axis_tvalid && s_axis_tready;
     m_take_q = m_axis_tvalid && m_axis_tready;
+    s_ready_q = s_axis_tready;
+    m_valid_q = m_axis_tvalid;
     lite_edge_q = lite_phase;
     aw_take_q = lite_phase && s_axil_awvalid && s_axil_awready;
     w_take_q = lite_phase && s_axil_wvalid && s_axil_wready;
@@ -609,8 +616,13 @@
 
   // Watchdog
   initial begin
+    string name;
+    if (!$value$plusargs("test=%s", name))
+      name = "workload";
+    // stalls and steps also play a recovery sequence, and steps then takes about 570,000 cycles
     if (!$value$plusargs("watchdog=%d", watchdog_cycles))
-      watchdog_cycles = 400000;
+      watchdog_cycles = name == "stalls" || name == "steps" || name == "recovery" || name == "recovery_8" ?
+                        700000 : 400000;
     forever begin
       @(negedge clk);
       if (cycle > watchdog_cycles)
@@ -1725,6 +1737,208 @@
       fail($sformatf("%0d frames finished, want %0d", finished.size(), frame_total[seq]));
   endtask
 
+  // Core reset falling in the cycle in which beat 1,798 of a frame is offered, with
+  // s_axis_tvalid high throughout and edges counted from the fall. The last beat stays
+  // offered through the reset, and once taken after it, it ends the discard.
+  task automatic reset_at_last_beats(input int seq, input int f, input int hold);
+    int beat;
+    int rise_edge;
+    bit taken;
+    fresh = 0;
+    src_seq = seq;
+    src_frame = f;
+    src_kind = KIND_GOOD;
+    src_last_index = BEATS_IN - 1;
+    src_busy = 1;
+    for (int b = 0; b < BEATS_IN - 3; b++) begin
+      src_beat = b;
+      offer_beat(slope_mem[(seq * MAX_FRAMES + f) * BEATS_IN + b], 1'b0, taken);
+    end
+
+    // the fall, in the cycle that offers beat 1,798
+    core_epoch++;
+    rst_n = 1'b0;
+    beat = BEATS_IN - 3;
+    src_beat = beat;
+    s_axis_tvalid = 1'b1;
+    s_axis_tdata = slope_mem[(seq * MAX_FRAMES + f) * BEATS_IN + beat];
+    s_axis_tlast = 1'b0;
+    rise_edge = 0;
+
+    // edge by edge up to the take after the release
+    for (int edge_number = 1; ; edge_number++) begin
+      @(negedge clk);
+      $display("core reset edge %0d: rst_n %b, s_axis_tready %b, m_axis_tvalid %b, beat %0d %s", edge_number,
+               rst_n, s_ready_q, m_valid_q, beat + 1, s_take_q ? "taken" : "held");
+      if (edge_number <= 2 && !s_take_q)
+        fail($sformatf("beat %0d not taken at edge %0d after the core reset fell", beat + 1, edge_number));
+      if (edge_number >= 3 && rise_edge == 0 && s_ready_q !== 1'b0)
+        fail($sformatf("s_axis_tready %b at edge %0d of the core reset, want 0 (beat %0d offered)", s_ready_q,
+                       edge_number, beat + 1));
+      if (edge_number >= 4 && rise_edge == 0 && m_valid_q !== 1'b0)
+        fail($sformatf("m_axis_tvalid %b at edge %0d of the core reset, want 0", m_valid_q, edge_number));
+      if (rise_edge > 0 && s_take_q)
+        break;
+      if (rise_edge > 0 && edge_number - rise_edge > 64)
+        fail($sformatf("beat %0d not taken within 64 cycles of the core reset release", beat + 1));
+
+      if (edge_number <= 2) begin
+        beat++;
+        src_beat = beat;
+        s_axis_tdata = slope_mem[(seq * MAX_FRAMES + f) * BEATS_IN + beat];
+        s_axis_tlast = beat == BEATS_IN - 1;
+      end
+      // from edge 3 the held beat is the one that ends the discard
+      if (edge_number == 3) begin
+        src_kind = KIND_FLUSH;
+        src_beat = 0;
+      end
+      if (edge_number == hold) begin
+        rst_n = 1'b1;
+        rise_edge = edge_number;
+      end
+    end
+    s_axis_tvalid = 1'b0;
+    src_busy = 0;
+    fresh = 1;
+    $display("beat %0d held through the core reset of %0d cycles, taken %0d cycles after the release", beat + 1,
+             hold, flush_delay);
+  endtask
+
+  task automatic test_slope_reset();
+    int seq;
+    int first;
+    seq = SEQ_WORKLOAD;
+    load_sequence(seq);
+    if (frame_total[seq] < 3)
+      fail("the slope reset needs three workload frames");
+    set_iterations(frame_iterations(seq, 1));
+    first = finished.size();
+
+    // frame 1's slopes cut by the reset, then frames 0 and 1 as after a core reset
+    reset_at_last_beats(seq, 1, 6);
+    play(seq, 0, 1);
+    wait_quiet();
+    if (finished.size() - first != 2)
+      fail($sformatf("%0d frames finished after the first slope reset, want 2", finished.size() - first));
+
+    // again with STATUS.framing set and AXI4-Lite traffic across the reset
+    send_frame(seq, 2, KIND_EARLY_LAST, 900);
+    send_flush();
+    wait_cycles(4);
+    expect_framing(1);
+    keep_reading = 1;
+    reads_across = 0;
+    fork
+      reset_at_last_beats(seq, 2, 6);
+      begin
+        while (!src_busy || src_beat < BEATS_IN - 60)
+          @(negedge clk);
+        fork
+          read_id_loop();
+        join_none
+        while (src_beat < BEATS_IN - 20)
+          @(negedge clk);
+        write_register(REG_CONTROL, 7, OKAY);
+        expect_register(REG_CONTROL, 7);
+        write_register(REG_CONTROL, 32'(control_shadow), OKAY);
+      end
+    join
+    wait_cycles(12);
+    keep_reading = 0;
+    while (read_busy)
+      @(negedge clk);
+    if (reads_across < 4)
+      fail("too few AXI4-Lite reads across the core reset");
+    expect_register(REG_CONTROL, 32'(control_shadow));
+    expect_core_registers_clear();
+    play(seq, 0, 1);
+    wait_quiet();
+    if (finished.size() - first != 4)
+      fail($sformatf("%0d frames finished after the second slope reset, want 4", finished.size() - first));
+  endtask
+
+  // Power-up with the flush beat offered from the cycle that ends at edge 3, the first
+  // edge at which the core reset acts. The port is unknown before that edge.
+  task automatic hold_flush_at_power_up(input int edge_number);
+    if (edge_number >= 3) begin
+      $display("power-up edge %0d: s_axis_tready %b, flush beat %s", edge_number, s_ready_q,
+               s_take_q ? "taken" : "held");
+      if (s_ready_q !== 1'b0)
+        fail($sformatf("s_axis_tready %b at edge %0d of the power-up reset, want 0 (flush beat offered)",
+                       s_ready_q, edge_number));
+    end
+    if (edge_number == 2) begin
+      src_kind = KIND_FLUSH;
+      src_beat = 0;
+      s_axis_tvalid = 1'b1;
+      s_axis_tdata = 64'd0;
+      s_axis_tlast = 1'b1;
+    end
+  endtask
+
+  task automatic test_power_up_flush();
+    play(SEQ_WORKLOAD, 0, 1);
+    wait_quiet();
+    if (finished.size() != 2)
+      fail($sformatf("%0d frames finished, want 2", finished.size()));
+  endtask
+
+  // A step of up to 16 times the slopes that the exponents learned from. The frames
+  // after the step must not saturate, so STATUS.saturated is cleared after the step
+  // frame and must stay clear.
+  task automatic test_recovery(input int seq, input bit stalled);
+    int step;
+    int first;
+    logic [31:0] data;
+    load_sequence(seq);
+    step = -1;
+    for (int f = 0; f < frame_total[seq] && step < 0; f++)
+      if (frame_saturations(seq, f) > 0)
+        step = f;
+    if (step < 1 || step + 2 >= frame_total[seq])
+      fail($sformatf("%s needs a saturating step with two frames after it", sequence_name(seq)));
+    for (int f = step + 1; f < frame_total[seq]; f++)
+      if (frame_saturations(seq, f) != 0)
+        fail($sformatf("%s frame %0d: the model saturates %0d times after the step", sequence_name(seq), f,
+                       frame_saturations(seq, f)));
+
+    // Reset before the stalls start, because a long stall at the release would hold the
+    // flush beat past its 64 cycles.
+    if (!fresh) begin
+      wait_quiet();
+      core_reset(8);
+    end
+    first = finished.size();
+    if (stalled) begin
+      stall_mode = 1;
+      stall_permille = seed % 2 == 1 ? 60 : 15;
+      long_percent = seed % 2 == 1 ? 1 : 15;
+    end
+    play(seq, 0, step);
+    wait_quiet();
+
+    write_register(REG_STATUS, 32'h4, OKAY);
+    read_register(REG_STATUS, data);
+    if (data[2])
+      fail("STATUS.saturated not cleared by writing 1");
+    sat_sticky = 0;
+    play(seq, step + 1, frame_total[seq] - 1);
+    wait_quiet();
+    stall_mode = 0;
+
+    if (finished.size() - first != frame_total[seq])
+      fail($sformatf("%0d %s frames finished, want %0d", finished.size() - first, sequence_name(seq),
+                     frame_total[seq]));
+    for (int i = first; i < finished.size(); i++) begin
+      $display("%s frame %0d: %0d cycles, stalled %0d", sequence_name(seq), finished[i].frame,
+               finished[i].duration, finished[i].stalls);
+      if (stalled && finished[i].stalls == 0)
+        fail($sformatf("%s frame %0d saw no stall", sequence_name(seq), finished[i].frame));
+    end
+    $display("%s: step at frame %0d, no saturation from frame %0d on", sequence_name(seq), step, step + 1);
+  endtask
+
   // Main
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1734,6 +1948,7 @@
     if (!$value$plusargs("cases=%s", case_folder))
       case_folder = "tests/cases";
     report_all = $test$plusargs("report_all");
+    flush_at_power_up = test_name == "core_reset" || test_name == "power_up_flush";
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
     void'(next_random());
 
@@ -1741,9 +1956,13 @@
     rst_n = 1'b0;
     lite_rst_n = 1'b0;
     m_axis_tready = 1'b1;
-    repeat (8) @(negedge clk);
-    started = 1;
-    repeat (4) @(negedge clk);
+    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
+      @(negedge clk);
+      if (edge_number == 8)
+        started = 1;
+      if (flush_at_power_up)
+        hold_flush_at_power_up(edge_number);
+    end
     rst_n = 1'b1;
     lite_rst_n = 1'b1;
     fork
@@ -1751,6 +1970,8 @@
         send_flush();
         if (flush_delay > 64)
           fail("flush beat not taken within 64 cycles of the reset release");
+        if (flush_at_power_up)
+          $display("flush beat held through the power-up reset, taken %0d cycles after the release", flush_delay);
         fresh = 1;
       end
       begin
@@ -1764,8 +1985,16 @@
 
     case (test_name)
       "workload": test_workload();
-      "stalls": test_stalls();
-      "core_reset": test_core_reset();
+      "stalls": begin
+        test_stalls();
+        // even seeds go on to the recovery sequence under their long stalls
+        if (seed % 2 == 0)
+          test_recovery(SEQ_RECOVERY, 1);
+      end
+      "core_reset": begin
+        test_core_reset();
+        test_slope_reset();
+      end
       "lite_reset": test_lite_reset();
       "iterations": test_iterations();
       "framing": test_framing();
@@ -1773,7 +2002,14 @@
       "tilt": test_sequence(SEQ_TILT);
       "tiny": test_sequence(SEQ_TINY);
       "small_tilt": test_small_tilt();
-      "steps": test_steps();
+      "steps": begin
+        test_steps();
+        test_recovery(SEQ_RECOVERY_8, 0);
+      end
+      "slope_reset": test_slope_reset();
+      "power_up_flush": test_power_up_flush();
+      "recovery": test_recovery(SEQ_RECOVERY, $test$plusargs("stall"));
+      "recovery_8": test_recovery(SEQ_RECOVERY_8, $test$plusargs("stall"));
       default: fail({"unknown test ", test_name});
     endcase
 
