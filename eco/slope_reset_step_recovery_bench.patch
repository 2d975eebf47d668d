diff -ruN a/design.json.base b/design.json.base
--- a/design.json.base
+++ b/design.json.base
@@ -62,7 +62,13 @@
       "+test=tilt",
       "+test=tiny",
       "+test=small_tilt",
-      "+test=steps"
+      "+test=steps",
+      "+test=slope_reset",
+      "+test=power_up_flush",
+      "+test=recovery",
+      "+test=recovery_8",
+      "+test=recovery +stall +seed=2",
+      "+test=recovery_8 +stall +seed=1 +watchdog=500000"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,8 +23,9 @@
 -------
 
 The runs start from the project root. ``+period_ns`` sets the clock period
-(0.909 if absent), ``+seed`` seeds the stalls and source gaps, ``+cases``
-reads the case files from another folder than ``tests/cases``, and
+(0.909 if absent), ``+seed`` seeds the stalls and source gaps, ``+stall``
+turns random stalls on in the recovery runs, ``+cases`` reads the case files
+from another folder than ``tests/cases``, and
 ``+report_all`` lets a run go on past frames whose phase words differ, for
 diagnosis only (the run still fails). For example::
 
@@ -36,7 +37,8 @@
 because Verilator warns about the clock's delays, which are read from
 ``+period_ns``. A run ends with
 ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the first
-failure and stops with ``$error``. A watchdog ends any run after 400,000 cycles.
+failure and stops with ``$error``. A watchdog ends any run after 400,000 cycles,
+or after the number of cycles that ``+watchdog`` gives.
 
 Runs
 ----
@@ -117,6 +119,39 @@
                                       then exactly 16 times its slopes twice at 4 and twice
                                       at 8. Prints ``SAT_COUNT`` of every frame beside the
                                       model's, and the frames it takes to return to 0.
+``+test=slope_reset``    workload 0-2 A core reset that falls in the cycle in which beat
+                                      1,798 of a frame is offered and is held for six
+                                      cycles, with ``s_axis_tvalid`` high throughout.
+                                      Beats 1,798 and 1,799 must be taken at edges 1 and
+                                      2 after the fall, and ``s_axis_tready`` must be low
+                                      from edge 3 to the release, so beat 1,800 stays
+                                      offered. Taken after the release, it ends the
+                                      discard, and workload frames 0 and 1 that follow
+                                      must match the model from a reset. Then the same
+                                      with STATUS.framing set and AXI4-Lite reads and
+                                      CONTROL writes across the reset, after which
+                                      CONTROL keeps its value and the core registers read
+                                      0. Prints the ready and the beat at every edge.
+``+test=power_up_flush`` workload 0-1 The flush beat offered during the power-up reset
+                                      from the cycle that ends at edge 3, the first edge
+                                      at which the reset acts. ``s_axis_tready`` must be
+                                      a known 0 at every edge from there to the release.
+                                      The flush beat taken after it must end the
+                                      discard, so that frame 0 is solved and not dropped.
+``+test=recovery``       recovery 0-4 A cosine phase twice at 4 iterations, then 16 times
+                                      its slopes three times. SAT_COUNT must equal the
+                                      model's in every frame, and the run first checks
+                                      that the model saturates in the step frame only.
+                                      STATUS.saturated is cleared after the step frame
+                                      and must stay clear. The run is made again as
+                                      ``+test=recovery +stall +seed=2``, with random
+                                      stalls, more of them long, and every frame must
+                                      then see a stall.
+``+test=recovery_8``     recovery_8   The same at 8 iterations with a step of 12, and
+                         0-4          with mostly short stalls as ``+test=recovery_8
+                                      +stall +seed=1 +watchdog=500000``. That run takes
+                                      about 356,000 cycles, too close to the default
+                                      limit.
 ======================== ============ ========================================================
 
 Port rules in every run
@@ -131,8 +166,9 @@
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
@@ -162,6 +198,12 @@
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
 
@@ -252,6 +294,18 @@
   therefore tested in the model tests only.
 * A ``SAT_COUNT`` that differs from the model stops a run at once, even with
   ``+report_all``. TURNAROUND is only checked to be above 0.
+* The recovery runs compare the phase with the model bit for bit. The bound of
+  32 LSB against the same solve without the clamp (Huntsman-WFR arithmetic,
+  section Write sites and exponents) is checked by the model test
+  ``test_step_recovery`` only, because the bench has no unclamped solve.
+* In ``slope_reset`` the reset falls during the intake, where ``m_axis_tvalid``
+  is low in any case, so its check there cannot fail. A fall during the output
+  pass is covered by ``core_reset`` under the port rule above.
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
@@ -139,7 +141,9 @@
       SEQ_TILT: return "tilt";
       SEQ_TINY: return "tiny";
       SEQ_SMALL_TILT: return "small_tilt";
-      default: return "steps";
+      SEQ_STEPS: return "steps";
+      SEQ_RECOVERY: return "recovery";
+      default: return "recovery_8";
     endcase
   endfunction
 
@@ -243,6 +247,8 @@
 
   bit s_take_q = 0;
   bit m_take_q = 0;
+  logic s_ready_q;
+  logic m_valid_q;
   bit lite_edge_q = 0;
   bit aw_take_q = 0;
   bit w_take_q = 0;
@@ -377,13 +383,11 @@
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
@@ -469,6 +473,8 @@
     // Handshakes at the coming edge
     s_take_q = s_axis_tvalid && s_axis_tready;
     m_take_q = m_axis_tvalid && m_axis_tready;
+    s_ready_q = s_axis_tready;
+    m_valid_q = m_axis_tvalid;
     lite_edge_q = lite_phase;
     aw_take_q = lite_phase && s_axil_awvalid && s_axil_awready;
     w_take_q = lite_phase && s_axil_wvalid && s_axil_wready;
@@ -1725,6 +1731,201 @@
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
+    seq = SEQ_WORKLOAD;
+    load_sequence(seq);
+    if (frame_total[seq] < 3)
+      fail("the slope reset run needs three workload frames");
+
+    // frame 1's slopes cut by the reset, then frames 0 and 1 as after a core reset
+    reset_at_last_beats(seq, 1, 6);
+    send_frame(seq, 0, KIND_GOOD, 0);
+    send_frame(seq, 1, KIND_GOOD, 0);
+    wait_quiet();
+    if (finished.size() != 2)
+      fail($sformatf("%0d frames finished, want 2", finished.size()));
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
+    send_frame(seq, 0, KIND_GOOD, 0);
+    send_frame(seq, 1, KIND_GOOD, 0);
+    wait_quiet();
+    if (finished.size() != 4)
+      fail($sformatf("%0d frames finished, want 4", finished.size()));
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
+    $display("flush beat held through the power-up reset, taken %0d cycles after the release", flush_delay);
+    play(SEQ_WORKLOAD, 0, 1);
+    wait_quiet();
+    if (finished.size() != 2)
+      fail($sformatf("%0d frames finished, want 2", finished.size()));
+  endtask
+
+  // A step of up to 16 times the slopes that the exponents learned from. The frames
+  // after the step must not saturate, so STATUS.saturated is cleared after the step
+  // frame and must stay clear.
+  task automatic test_recovery(input int seq);
+    int step;
+    bit stalled;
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
+    stalled = $test$plusargs("stall");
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
+    if (finished.size() != frame_total[seq])
+      fail($sformatf("%0d frames finished, want %0d", finished.size(), frame_total[seq]));
+    foreach (finished[i]) begin
+      $display("%s frame %0d: %0d cycles, stalled %0d", sequence_name(seq), i, finished[i].duration,
+               finished[i].stalls);
+      if (stalled && finished[i].stalls == 0)
+        fail($sformatf("%s frame %0d saw no stall", sequence_name(seq), i));
+    end
+    $display("%s: step at frame %0d, no saturation from frame %0d on", sequence_name(seq), step, step + 1);
+  endtask
+
   // Main
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1741,9 +1942,13 @@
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
+      if (test_name == "power_up_flush")
+        hold_flush_at_power_up(edge_number);
+    end
     rst_n = 1'b1;
     lite_rst_n = 1'b1;
     fork
@@ -1774,6 +1979,10 @@
       "tiny": test_sequence(SEQ_TINY);
       "small_tilt": test_small_tilt();
       "steps": test_steps();
+      "slope_reset": test_slope_reset();
+      "power_up_flush": test_power_up_flush();
+      "recovery": test_recovery(SEQ_RECOVERY);
+      "recovery_8": test_recovery(SEQ_RECOVERY_8);
       default: fail({"unknown test ", test_name});
     endcase
 
