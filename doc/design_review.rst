Huntsman-WFR design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. A second
review followed the changes to the operator, the exponents and the lite
reset. Rows R1 to R13 are the findings of the first review and cases 1 to 3
those of the second. Rows L1 to L7 come from a reading of the documents and
RTL of the changed architecture, after the RTL was frozen, and each was
tested before anything was changed. Rows E1 to E6 come from the independent
review of the release 1.1 change to the AXI4-Lite reset, which got the
requirements, the interface's reset sections and the patch, and worked each
case through the patched RTL in simulation or by hand. Rows C1 to C10 come
from the independent review of the release 1.3 clock gating plan, which got
the requirements and the plan's section Clocking with the sections around
it, and worked the cases of a stall, a reset, scan, a long idle, back to
back accesses and late use of read data through the plan and the RTL of
release 1.2, partly in a small four-state simulation. Rows F1 to F11 come
from the independent review of the release 1.4 fix of row E6, which got the
requirements, the plan's sections on clocks and resets, the interface's
AXI4-Lite reset and the patch, and worked a reset entry at each toggle
phase, short pulses, a new reset in the release stretch, power-up, core
reset, scan, a stall and transfers in flight through the patched RTL, in
an exhaustive run of every 12-cycle ``lite_rst_n`` sequence and a random
run of its own. Rows P1 to P5 are faults of the 1,200 MHz grade's work
order that were found before it was filed, row N1 a finding of the release
1.4 review, and rows G1 to G5 come from the independent review of the
grade's plan, which got the requirements, the plan's sections on the
floorplan, clocking, clock tree and Vt mix and its section Speed grade of
1,200 MHz, and worked the budgets through the measured paths of the
grade's second attempt. Rows K1 and K2 are faults of release 1.4's function,
found in both grades after release 1.5 and mended in release 1.6, row K3
a fault of release 1.6's exponent rule, mended in release 1.7, and row K4 a
fault of release 1.7's floors, mended in release 1.8. Rows 1a,
1b, 2a and 2b are changes to the arithmetic
that followed from cases 1 and 2 when the model's tests ran. Each row gives
the failing case, its severity, what was done and what covers it. Runs of the
testbench are named by their ``+test=`` argument and model tests by their name
in tests/model/test_model.py. Every testbench run and model test named here
passes, and tb/lite_reset_entry_tb.sv is run by ``make lite-reset-entry``.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 29 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After a core reset in mid-solve the next frame skips F0 as if x were
       zero, but no reset clears a macro, so F2 and the output start from
       stale or unknown x and every phase word differs from the model.
     - serious
     - The sequencer writes zeros into both x banks during the first intake
       (256 cycles against at least 1,800) before F0 is skipped.
     - ``core_reset``, sign-off gatesim from random and all-ones starts
   * - R2
     - One exponent per stored vector saturates in normal operation. b is
       written at the last residual's small exponent, and the level-32
       correction, written pre-smoothed and then about 143 times larger,
       clips in every V-cycle. The model copied this, so a bit-exact test
       could not see it.
     - serious
     - Exponents per write site (kept per iteration too since case 2), b at the
       fixed exponent 7, pre-smoothed coarse corrections recomputed and never
       stored, the first F1 keeps z's exponent, a zero maximum keeps the old
       exponent and a zero divisor gives zero.
     - model test ``test_exponents`` (no saturation in the steady frames of
       a sequence of large, small and zero frames, and the residual falls in
       every iteration), ``tiny`` (a zero frame keeps every exponent for the
       large frame after it), SAT_COUNT against the model in every bench run
   * - R3
     - The sequencer idles at the first reset edge and closes the unit
       clock gates, so the intake, lanes, grid transfer and scalar unit
       never see their synchronous reset.
     - serious
     - ``wfr_clock_gate`` ORs its domain's synchronized reset into its
       enable, wherever the gate clocks a register with a reset (eight
       gates from release 1.3; row C4 for the other twelve).
     - scripts/reset_x_sim (four-state reset of the RTL and of the
       synthesized and final netlists: every register that the RTL resets
       must be known at the end of its domain's reset, from release 1.3);
       scripts/gate_reset_proof.py (a SAT proof on the RTL, from any
       register state, that each gate with a reset behind it is open while
       its domain's reset is asserted); both catch the sign-off
       configuration's fault of the datapath gate without its reset. The
       sign-off's gate-level runs from random starts caught that fault on
       release 1.0's netlist but not on release 1.2's, whose three fixed
       starts all begin with the gate open.
   * - R4
     - Power straps on M5 to M7 take layers that the requirements give to
       signals and crowd the only layers that leave the pin channels.
     - serious
     - Supply only on M8 and M9 above the M1 and M2 followpins, via stacks
       to the rails and to the macros' M4 rails, an M9 pair over every
       macro and channel. As built M8 carries only the north and south
       sides of a ring in the die margin (Huntsman-WFR plan, section Power
       grid).
     - scripts/check_floorplan.py (no strap below M8), sign-off grid and
       ir
   * - R5
     - ``s_axis_tready`` driven from ``ready_q`` at the east edge misses its
       364 ps budget by about 60 ps when counted from the clock pin.
     - moderate
     - ``ready_west_q`` loads ``m_axis_tready`` on the same edge beside the
       intake and drives ``s_axis_tready`` and the intake's enable.
     - sign-off slack on the slope port, the assertion in ``wfr_clocks``
       that the two ready registers are equal (every run)
   * - R6
     - The first ``lite_clk`` cycle after a lite reset could be 909 ps if
       the toggle left reset at the wrong value.
     - moderate
     - Only the lite reset touches the toggle, which restarts at the value
       that blocks the first core edge.
     - ``lite_reset`` (spacing of ``lite_phase`` pulses, an access in the
       first lite cycle allowed)
   * - R7
     - After a short frame or a core reset in mid-intake, the rest of the
       interrupted frame was taken as a new one.
     - moderate
     - After a core reset or a misplaced or missing ``s_axis_tlast`` the
       intake discards up to the next ``s_axis_tlast``, and a misplaced one
       sets STATUS.framing. A core reset during output ends the phase frame
       without ``m_axis_tlast``.
     - ``framing``, ``core_reset``
   * - R8
     - A frame in progress followed the live iteration count, so a write or
       a lite reset in mid-frame changed it under the sequencer.
     - moderate
     - The count is copied on the edge that takes the first beat of a
       frame, and writes outside 1 to 8 get SLVERR and change nothing. The
       ``iterations`` run found the copy one edge late at first, which gave
       a CONTROL write on that edge to the wrong frame.
     - ``iterations`` (1 and 8, a change in mid-frame, a refused write),
       ``lite_reset``
   * - R9
     - Clock insertion to the north-east macros came to about 345 ps with
       derate against 350 ps.
     - moderate
     - Macros flipped so their clock pins face the logic, no gate on macro
       clocks, a per-stage budget in the plan (section Clock tree). As
       built, the root gates stand at the clock pin, each unit gate at the
       centre of its registers, and each macro clock pin gets its own buffer
       at leaf level after the tree is built. The final layout's flow report
       gives 311.3 ps of insertion and 38.7 ps of skew for ``core_clk``.
     - scripts/clock_report.tcl (insertion and skew from extracted
       parasitics), sign-off clocks
   * - R10
     - ``scan_en`` timed at the 455 ps functional budget leaves 10 to 40 ps
       at the root gates' test enables.
     - moderate
     - None needed. ``scan_en`` is held by case analysis in both modes, so
       no functional budget binds it. It gets its own buffer tree, and the
       root gates take it from the first buffer.
     - sign-off slack in ``shift``, scripts/scan_shift_sim through all
       eight chains
   * - R11
     - A consumer that waits for ``m_axis_tvalid`` before raising
       ``m_axis_tready`` deadlocks the block, because a low ready freezes
       it.
     - minor
     - None in hardware, since the freeze is required. The interface and
       the integration notes require ready independent of valid.
     - ``stalls`` (the testbench's consumer keeps the rule)
   * - R12
     - The ready path's slack was overstated (about 300 ps, not 400), and
       the slope-ready path had no budget.
     - minor
     - Covered by R5. The plan derives both (section Port budgets).
     - sign-off slack
   * - R13
     - The turnaround table credited more reads ahead than the read
       latency allows.
     - minor
     - Credit corrected to 2 cycles. The plan estimated 25 cycles for beta
       and 21 for alpha. The workload run measures 30 for beta and 19 to 20
       for alpha at LANES = 4, against 33.
     - ``workload`` (``FIGURE turnaround_cycles``), sign-off goals
   * - case 1
     - With a fixed centre weight of 4.25 and zeros outside the pupil, a
       pure tilt (sx = 100, sy = 0) gives 200 on the right-hand side at an
       edge point, while the operator applied to the true ramp gives about
       6,394 there, so most of the tilt is lost.
     - serious
     - The centre weight is the sum of the active neighbours' weights. The
       output pass removes the frame's mean from x and writes it back. The
       smoother keeps D = 4.25.
     - ``tilt``, ``workload`` against the model, model tests ``test_tilt``
       and ``test_piston``
   * - 1a
     - Truncation in ``scale()`` added a constant bias to r in every F2.
       The operator cannot see a constant, so it built up as piston in x.
     - serious
     - ``scale()`` rounds half up (Huntsman-WFR arithmetic, section
       Scalars).
     - model test ``test_piston`` (piston added per frame within 1% of full
       scale), ``tilt``
   * - 1b
     - Rounding leaves a small constant part in r, which the coarse sweeps
       amplify into z. Left in r.z, it makes alpha overshoot and puts
       piston into x.
     - serious
     - F4 leaves the piston part out of r.z, the sum of r times the sum of z
       times 4,509 / 2^24 (Huntsman-WFR arithmetic, section V-cycle).
     - model tests ``test_tilt`` and ``test_piston``, every bench run
       against the model
   * - case 2
     - With one exponent per site, a residual that falls as 100,000,
       20,000, 4,000 and 800 over iterations 1 to 4 leaves exponent 0, and
       the next frame's first F2 narrows 100,000 at it and saturates.
     - serious
     - Exponents per write site and per iteration number 1 to 8, each from
       the same site and iteration of the previous frame, 143 of 4 bits.
     - ``extremes``, ``iterations``, model tests ``test_exponents`` and
       ``test_shared_exponents_saturate`` (one exponent per pass saturates
       on the same sequence)
   * - 2a
     - With the new exponent taken as bitlen(M) - 15, a site's largest
       mantissa lies between 2^14 and 2^15, so a frame only a little larger
       than the one before can saturate.
     - moderate
     - The new exponent is bitlen(M) - 14, which leaves a factor of two to
       four of headroom.
     - model test ``test_exponents``, ``extremes``
   * - 2b
     - With every exponent at its largest, 15, after a core reset, every
       value below 2^14 internal units narrows to zero, and the first two
       frames after a reset came out zero.
     - moderate
     - Every exponent is 7, the exponent of b, after a core reset.
     - model test ``test_reset``, ``core_reset``, ``workload`` (frame 0
       follows a reset)
   * - case 3
     - With the divider gate forced open and ``lite_phase`` high during a
       lite reset, a master that enables its registers with ``lite_phase``
       runs at 1.1 GHz on paths timed for 1,818 ps.
     - moderate
     - ``lite_phase`` stops after at most one more pulse and stays low
       while the reset is held. The divider gate is held open during the
       synchronized lite reset, so the lite registers take their reset even
       from an unknown power-up state (with the gate closed, the four-state
       reset run found them unknown until five cycles after release). The
       lite logic stays in reset for the first two ``lite_clk`` edges after
       release.
     - ``lite_reset`` (``lite_phase`` low through the reset, first
       transfer at the third lite edge), scripts/reset_x_sim, the
       assertion in ``wfr_clocks`` that ``lite_phase`` equals the divider
       toggle
   * - L1
     - b was stored at the fixed exponent 7, so only multiples of 8 of G
       survived. A uniform tilt of sx = 2 gives G = 0 inside and at most 4
       at the edge, all of which rounded to zero, and the block returned a
       flat phase where the ramp spans 120 LSB. A tilt of sx = 3 came out
       with a slope of 3.82.
     - serious
     - b has a write site of its own in the intake, learned from the
       largest 16 G of the previous complete frame like the other sites, 7
       after a core reset. The sequencer copies the exponent at the frame's
       first beat and starts r at it, in F0 and when F0 is skipped
       (Huntsman-WFR arithmetic, sections Slope intake and Frame).
     - model test ``test_small_tilt`` (sx = 2, sx = 3 and sy = 2, six
       frames from a reset at 4 iterations, the last frame 60, 26 and 60
       LSB off its ramp before the fix and 4, 4 and 4 after, fitted slopes
       1.93, 2.91 and 1.93), bench run ``small_tilt`` (ramps of 2 and 3 LSB
       within 10% of the ideal from frame 1; 0 LSB against 120 before the
       fix), every bench run against the model
   * - L2
     - After a step of 16, the sites below a clamped site learned their
       exponents from clamped values and saturated again in the next
       frame. Against the unsaturated solve of the same arithmetic, the
       frame after the step had 14 saturations and differed by up to 169
       LSB at 4 iterations, and 118 and 3,360 LSB at 8. Iterations that
       earlier frames did not run keep older exponents, but going from 8
       to 4 iterations and back caused no saturation (2 saturations came
       only from the step in the same sequence).
     - moderate
     - A site learned bitlen(M) - 11 instead of bitlen(M) - 14 when an
       earlier pass of its frame saturated (release 1.0; rows K2 and K3
       replace it). The sequencer samples whether
       the frame's count is non-zero when each pass starts. The exponents
       of iterations not run are left as they are. The specification
       requires recovery within two frames (Huntsman-WFR arithmetic,
       section Write sites and exponents).
     - model test ``test_step_recovery`` (a step of 16 at 4 and at 8
       iterations, and 8, 4 and 8 iterations over a step: no saturation
       after the step frame, within 148, 25 and 155 LSB of the unsaturated
       solve in the next frame and 18, 13 and 17 LSB in the one after,
       back within 32 LSB after 2, 1 and 2 frames), bench run ``steps``
       (a 16x step at 4 and 8 iterations, SAT_COUNT of every frame against
       the model: 73 in the step frame, 0 from the next), ``extremes``
   * - L3
     - With every exponent at 7 after a core reset, values of magnitude 64
       or less narrow to zero in the first frame, and F0.r still narrows at
       7 in the second. The documents claimed that the first frame keeps
       its precision, but workload frame 0 differs from a solve with
       learned exponents by up to 166 LSB.
     - minor
     - The claim is corrected with the measured figures, and the reset
       values are kept (Huntsman-WFR arithmetic, section Write sites and
       exponents).
     - model test ``test_frames_after_reset`` (workload frames 0 to 2 from
       a reset, 166, 40 and 4 LSB from the solve with learned exponents,
       the residual of frame 0 at 14,718 internal units against 1,724),
       ``core_reset``, ``workload``
   * - L4
     - On entry to a lite reset the divider can give a lite edge before the
       synchronized reset reaches the AXI4-Lite registers, and also at the
       edge where it does, with the readies still high. A master enabled by
       ``lite_phase`` then completes an AW and W or AR handshake that the
       reset clears with no response. On the RTL before the fix,
       tb/lite_reset_entry_tb.sv saw a transfer taken at the first, second
       or third core edge after the fall in 20 of its 24 trials, and a ready
       high at the reset edge in the other 4.
     - minor
     - The three readies also take ``lite_rst_n`` through an AND gate in
       ``wfr_csr``, so they fall with the pin, and ``port_open`` keeps them
       low from the first reset edge until the port reopens. Nothing changes
       outside a reset. The pin now reaches the AXI4-Lite registers without
       a clock, so a fall inside a setup window can leave them unknown for
       the two cycles before the reset clears them (Huntsman-WFR plan,
       section Clocks, resets and stall). The interface states what a master
       sees at entry, during and after the reset (Huntsman-WFR interface,
       section AXI4-Lite reset). Release 1.1 takes the gate out again: the
       port now closes at the last lite edge that ``lite_phase`` marks, and
       the registers take the reset one core edge later, at an edge that the
       held-open divider gives (rows E1 to E6).
     - tb/lite_reset_entry_tb.sv (AW, W and AR offered in every cycle, the
       fall swept over 12 cycle offsets at two points in the cycle),
       ``lite_reset``, scripts/reset_x_sim
   * - L5
     - SAT_COUNT took the intake saturations of a frame dropped for a
       misplaced ``s_axis_tlast``, because the frame's count was cleared
       only when a frame finished. The next good frame reported its own
       count plus the dropped one's.
     - minor
     - The count restarts at the first beat of every frame. The intake
       drops the beats still in its pipeline at the faulty beat, so no word
       of the dropped frame is counted after the next frame starts, and a
       dropped frame leaves b's exponent alone (Huntsman-WFR interface,
       section Registers).
     - ``framing`` (the full-scale alternating frame cut at beat 1,000, a
       flush beat and a good frame, whose SAT_COUNT must equal the model's
       count for that frame alone)
   * - L6
     - At 8 iterations the frame stops after F2, so the F3 to F5 sites of
       iteration 8 were never read or written, and 15 of the 143
       exponents served nothing.
     - minor
     - Iteration 8 keeps only F2.r. The sequencer holds 128 exponents and
       the intake b's, 129 in all.
     - model test ``test_sites_used`` (frames at 1 to 8 iterations use
       every exponent kept: 143 kept and 128 used before, 129 and 129
       after), ``tilt``, ``iterations``
   * - L7
     - During a lite reset ``lite_clk`` rises at every core edge while
       ``lite_phase`` is low, so the interface's definition of
       ``lite_phase`` holds only outside a lite reset. Case 3 cited an
       assertion that ``lite_phase`` equals the divider enable, but it
       compares ``lite_phase`` with the toggle, and the gate's enable also
       takes the synchronized reset.
     - documents
     - The interface defines ``lite_phase`` outside a lite reset and states
       that the AXI4-Lite clock rises at every core edge during one. Case 3,
       the plan and the assertion's comment in ``wfr_clocks`` name the
       toggle. The assertion is unchanged and passes.
     - the assertion in ``wfr_clocks`` that ``lite_phase`` equals the
       toggle (every run)
   * - E1
     - After a low of ``lite_rst_n`` of one cycle, the synchronized reset,
       the hold and the third stage are each high for one cycle. At the
       first held-open edge ``lite_close`` is already low while the reset
       reaches the registers, so ``port_open`` reloads to 1, and at the next
       marked lite edge AW, W and AR are taken while the registers are in
       reset. They are never answered, and the patch's own assertion in
       ``wfr_csr`` fires. A low of six cycles, then one high and two low,
       gave the same.
     - minor
     - ``lite_close`` takes all three stages of the reset, and ``lite_open``
       waits until all three are low, so the port stays closed until the
       reset has passed through every stage. The interface's four-cycle
       minimum stays, and it now states that a shorter low, once taken,
       runs through the whole sequence.
     - @SHORT@
   * - E2
     - A STATUS write of 1 to bit 0 taken at the last marked lite edge after
       the fall sets ``clear_q``, which stays high for two core cycles
       because the toggle has stopped, and ``lite_enable`` is low in both.
       The clear is applied twice, so a framing event that set the bit in
       between is lost, against the rule that an event after the clear's
       lite edge is kept.
     - minor
     - A flag on the core clock, ``clear_done``, blocks the clear in the
       cycle after it was applied. It is reset with the STATUS bits.
     - @CLEAR@
   * - E3
     - The interface said that no transfer taken after the fall is
       answered. A read taken at the first marked lite edge is answered at
       the second, because ``rvalid`` rises at the edge that takes the
       address.
     - documents
     - The interface lists what is answered: a read at the first marked
       edge is answered at the second, writes at either edge and a read at
       the second are not, and a response valid before the last marked edge
       can be taken there.
     - tb/lite_reset_entry_tb.sv of release 1.1 (every trial checks each
       response against these rules)
   * - E4
     - The interface said that a fall taken one edge late moves every step
       by one edge, and that edge 5 is never marked. The marks of
       ``lite_phase`` do not move: after a late fall with marks at edges 1
       and 3, edge 5 is marked too, the port takes transfers there and the
       reset comes at edge 6. After a fall with marks at edges 2 and 4 the
       AXI4-Lite clock rises at edges 4 and 5, one core period apart.
     - documents
     - The interface gives the late fall for both phases and the two lite
       edges one core period apart.
     - worked by hand only: the bench and the gate-level runs are at zero
       delay, so no fall lands inside a setup window
   * - E5
     - A master sees handshakes that the block never answers, at the marked
       lite edges after the fall. That agrees with AXI4 only where
       ``lite_rst_n`` also resets the master.
     - none, by design
     - The integration notes tell the top to treat every transfer in flight
       at the fall as lost, and say what changed from release 1.0.
     - tb/lite_reset_entry_tb.sv of release 1.1
   * - E6
     - After a fall with marks at edges 2 and 4, registers launched at edge
       4 are taken at edge 5, one core period later, on paths that the timer
       takes at the lite period. Not shown to fail at zero delay.
     - moderate
     - Fixed in release 1.4 by a metal-only ECO: ``lite_gate_hold`` takes
       ``lite_hold & ~lite_toggle``, so the first held-open edge comes two
       core edges after the last marked one (the plan, subsection Lite
       clock at a lite reset). Release 1.3 kept it open, with the reasoning
       that every register with a reset takes it there and the three
       without one are reloaded before they are read.
     - the spacing assertion of the ECO's lite reset entry bench at every
       lite edge of every run: ``make eco-lite-reset-entry`` on the patched
       RTL and ``make eco-lite-reset-entry-netlist`` on the ECO's routed
       netlist pass; the ``-fails`` targets on release 1.3's RTL and routed
       netlist fail it (24 of 48 sweep trials, those with marks at 2 and 4);
       the sign-off fault eco_fix_reverted
   * - E7
     - Found by the four-state reset run of the ECO, not by the review. With
       both resets held for four cycles from power-up, the AXI4-Lite readies
       and valids of the synthesized and routed netlists were unknown in the
       first cycle after the rise, because the registers first take the
       reset at edge 5.
     - minor
     - The interface asks for six cycles of ``lite_rst_n`` (four in release
       1.0), and the integration notes say so. The four-state harness holds
       each reset for its own minimum.
     - scripts/reset_x_sim on the RTL, synthesized and routed netlists of
       release 1.1
   * - C1
     - The new gates add a level of about 35 ps to sinks that are already
       among the latest of the core tree, which reached 316 ps of the 350 ps
       allowed in release 1.2, and the plan gave no budget for them.
     - major
     - The read registers keep their enable on the stall-gated clock and
       get no gate, since they are the latest sinks. The macro gates take
       the place of the buffer that each macro pin had, and are sized up to
       ICGx5, which drives the pin about as fast as a leaf buffer and loads
       the tree no more than the wrapper's ICGx2. The plan's sections Clocking and Clock tree give the tree as
       built, with the flow's and the extracted insertion delay.
     - the flow's clock report at the tree, at global routing and on the
       final layout; ``make clock-report`` on the hand-off parasitics; the
       sign-off's clocks check (release 1.3)
   * - C2
     - The clock tree script would disconnect the macro's clock pin, find
       the gate as its driver and stop, and a quick fix that kept the
       macro's own buffer would bypass the gate: every result would still
       be right while the macros took an edge in every cycle.
     - moderate
     - The gate's clock pin, not the macro's, leaves the net for the build
       and joins the net of the nearest leaf buffer afterwards, with no
       buffer of its own. The unit patterns of the breakdown follow the new
       names. ``wfr_sram``, ``wfr_intake`` and ``wfr_sequencer`` gain a
       ``scan_en`` input.
     - ``make macro-clock-gates`` on the final DEF (each macro's clock pin
       driven by a gate of its own whose enable is the macro's ``ce_in``
       net), seen to fail on release 1.2's layout and on a DEF with one
       gate swapped for a buffer
   * - C3
     - Nothing checks that a gate closes. A gate held open changes no
       result, so a testbench run passes and a mutant survives while the
       power saving is lost.
     - moderate
     - Each gated clock has an assertion that its enable (or the reset,
       for the site gate) is not low at any of its edges while ``scan_en``
       is low. The duty table of release 1.3 gives each gate's measured
       enable duty from the sign-off's workload.
     - every testbench run; the sign-off configuration's fault
       macro_gate_open (every macro gate held open), which fails the
       testbench through the assertion; ``make duty``
   * - C4
     - The plan and row R3 still said that every gate ORs its domain's
       reset, the reset proof would fail on the new gates, and the reason
       given for leaving a gate closed in a reset was not checked.
     - moderate
     - Plan and R3 corrected. scripts/gate_reset_proof.py proves the eight
       gates with a reset behind them open in a reset, lists the twelve
       others with their reason, and checks on the flattened RTL that no
       register behind them has the core reset in its input cone (it finds
       512 of 512 behind the site gate as a control).
     - ``make gate-reset-proof``; ``make gate-reset-proof-fails`` with the
       datapath gate without its reset and with the partial sums given a
       reset behind their gate
   * - C5
     - A read register gate whose ``read_pending`` took the macro's gated
       clock would hold the read gate open after a read and stay unknown
       through a reset.
     - minor
     - The read registers have no gate (row C1), and ``read_pending`` stays
       on the stall-gated clock.
     - none needed
   * - C6
     - The plan said that ``read_pending`` is low during a reset. It is low
       only from the second reset edge.
     - minor
     - Corrected with the read gates' removal. The plan now says only that
       ``ce`` and ``s1_valid`` are low from the first reset edge, which the
       RTL gives.
     - ``core_reset``; the four-state reset run
   * - C7
     - The plan named the wrong readers of the gated banks: the intake's
       own G stage reads ``partial_row``, the transfer unit's prolongation
       registers on ``g1_clk`` read ``coarse_row``, and the next read
       overwrites ``rdata``.
     - minor
     - Plan corrected.
     - reading only
   * - C8
     - The budget took a gate's closed share from the bits' new-value
       rates, which only bound it from below, the macros' clock-pin power
       comes from the macro's typical-only Liberty, and repair had upsized
       most of release 1.2's gates.
     - minor
     - The release 1.3 record takes each gate's enable duty from the
       sign-off's activity on its enable pin, and states that the macros'
       figures rest on the macro's own Liberty, which has a single typical
       view.
     - ``make duty`` on release 1.3; the sign-off's power figure
   * - C9
     - The macro's chip enable now has to reach the gate, one level up the
       tree. In release 1.2 its worst setup slack at the macro was 235 ps,
       so this is not expected to bind, but it ends in a slow NAND2xp33.
     - note
     - none
     - the sign-off's slack and electrical checks on release 1.3
   * - C10
     - A macro whose clock is gated never sees an edge with ``ce_in`` low,
       so its model no longer drives ``rd_out`` unknown between accesses,
       and four-state runs lose an incidental check that ``rdata`` is
       loaded exactly one edge after a read.
     - note
     - The plan says that the design relies on the macro holding its
       output while its clock is closed, as it already did across stalls.
       No assertion was added; the testbench's bit-exact results depend on
       each capture taking ``rdata`` at its fixed delay. Listed as a
       weakness.
     - the testbench's results
   * - F1
     - With the fix, a synchronized low of one cycle that meets a high
       toggle (marks at 2 and 4) resets no register: ``lite_gate_hold``
       never rises, the port closes for about one lite cycle, CONTROL keeps
       its count and pending responses stay. Release 1.3 ran the whole
       sequence. The interface still said that every taken low does.
     - moderate
     - Kept. Such a low is below the interface's minimum of six cycles, and
       the interface and the plan now state the outcome. Clearing the
       release stretch on ``lite_hold`` would also give a reset, but was not
       shown to be possible in metal alone.
     - ``make eco-lite-reset-entry``, run short_pulse: 10 such lows, each
       expected to reset nothing
   * - F2
     - The plan's section Clocks, resets and stall still described release
       1.3: a lite clock edge at every core edge through the whole reset,
       the gate held open for as long as the synchronized reset, the step
       of row E6 and the first held-open edge at the fifth core edge.
     - moderate
     - Corrected, as is the interface's paragraph on the AXI4-Lite clock
       and the integration notes' reset table.
     - reading only
   * - F3
     - The project's spare cell check fails on the ECO's layout, because
       the spare AO22's inputs no longer sit on the tie.
     - moderate
     - The ECO stage writes the spares that it used, and the check takes
       them as in use: a group whose only shortfall is such a cell is
       listed as spent and does not count towards the 20 groups.
     - ``make eco-own-checks`` (spare_cells on the ECO's DEF); ``make
       spare-cells-fails`` still fails on a DEF without a group
   * - F4
     - The plan said that ``port_open`` falls at the last marked edge or
       the one before it. It falls at the last marked edge in every case.
     - minor
     - Corrected.
     - the review's exhaustive run
   * - F5
     - The plan said that the length of the hold does not change. After
       marks at 2 and 4 the hold starts one cycle later.
     - minor
     - Corrected. Its end and the release stretch are unchanged.
     - reading only
   * - F6
     - The toggle becomes known at the end of the first cycle of
       ``lite_hold``, not in it, and the four-state run checks the lite
       registers at the end of ``lite_rst``, not at the pin's rise.
     - minor
     - Corrected.
     - the four-state reset run on the patched RTL and the ECO's netlists
   * - F7
     - The interface's summaries gave the reset edge as 5 or 6, without the
       late-fall case.
     - minor
     - Both now add edge 7 after a late fall.
     - reading only
   * - F8
     - Wording: a target of 40 rerouted nets that the repository did not
       name, the toggle's state "one cycle back", and the ECO
       configuration's reason.
     - note
     - Corrected. The limit of 40 is named as release 1.4's.
     - reading only
   * - F9
     - The fix also mends the AXI4-Lite inputs' budget at the reset entry:
       with 1,000 ps of input delay they were sampled 909 ps after the last
       mark at edge 5, and are now sampled 1,818 ps after it.
     - note
     - One sentence added to the plan.
     - the sign-off's timing of the ECO's layout
   * - F10
     - A late fall can be simulated at zero delay by landing the fall just
       after edge 1, which gives the synchronizer the same sequence. The
       review's own traces agreed with the interface for both phases.
     - note
     - Not added to the project's benches in release 1.4, so the late-fall
       rows stay worked by hand there (row E4).
     - the review's trace run only
   * - F11
     - The lite reset entry bench of release 1.3 passes on release 1.3, so
       it never saw row E6, and it fails on the patched RTL because the
       reset edge was fixed at 5.
     - note
     - The ECO's bench patch sets the reset edge from the marks and adds
       the spacing assertion. CI runs it on the patched RTL and on release
       1.3's RTL, where it must fail.
     - ``make eco-ci``
   * - P1
     - The 1,200 MHz grade's limits bound the reset pins at 833 ps in every
       mode, and the shift mode's constraints bound them at 909 ps, so the
       grade would fail the sign-off's constraint check in mode shift.
     - serious
     - make writes both modes' constraints of the grade from the 1,100 MHz
       grade's with the reset bounds at the grade's core period
       (scripts/grade_sources.py), and the 1,100 MHz grade keeps 909 ps.
     - the grade's sign-off run, mode shift
   * - P2
     - A budget of 12,000 um2 of standard cells at the floorplan lies
       outside the floorplan check's 53% plus or minus 1 point of the fixed
       outline, which is at most 11,690 um2.
     - serious
     - The target is at most 11,690 um2, and the speed comes from the
       layout's Vt swap and sizing. The final area is recorded.
     - ``make grade-ci`` (floorplan check on the grade), ``make recovery-figures``
       on the grade with its limit of 11,690 um2
   * - P3
     - A whole ``make signoff`` can't pass before the grade has a row in
       runs/signoff.csv, because the record check needs one.
     - serious
     - The grade is recorded first in a clean clone, then ``make signoff``
       and ``--release`` run on that commit.
     - the release runs of release 1.5
   * - P4
     - Scaling all of release 1.4's 64.0 mW with the clock counts the 30.0
       mW that the sign-off adds for the macros and the 1.6 mW of leakage,
       which don't scale, so the base would be 69.8 mW and not 66.9 mW.
     - moderate
     - The plan's base is 66.9 mW, it itemizes the grade's costs on it, and
       the goal is at most 75.0 mW.
     - the grade's power goal in its sign-off run
   * - P5
     - A lite reset entry check at a spacing of 1,666 ps needs a change to
       the locked bench, and the main bench takes its period from the locked
       design description at 0.909 ns, so the grade's workload would run
       slower than its sign-off period.
     - moderate
     - The lite reset entry bench runs unchanged, with its rule of two core
       periods at zero delay. The grade's configuration points at a design
       description that make writes with the clock at 0.833 ns.
     - the grade's own checks (lite reset entry), and its sign-off run
       (bench and power at 833 ps)
   * - N1
     - The patched copy's synthesis has 81,265 cells against 77,464 for
       release 1.3's RTL, after a one-line change, with no cause given.
     - minor
     - The cause is which build synthesis kept: with release 1.3's operator
       choices the medium-effort build rated better and stood, with 4.9%
       more cells in every unit but an estimated miss of 89 ps against 142
       ps. Without the choices the patched copy gives 78,019 cells and an
       estimated miss of 192 ps. The grade keeps the patched copy's
       synthesis for its speed (run record Release 1.5).
     - ``make synth-units`` and its ``-fails`` run
   * - G1
     - The plan's read margin compared the data's 565 ps with one core
       period and left out the capture clock's latency and the wire. On the
       worst read path the register's clock arrives at 1,104.3 ps and 320 ps
       lie between the macro's ``rd_out[12]`` and its register, which
       placement put 132 um from the macro. The plan's floorplan also said
       that the channels hold every read register, and 61 of r0's 128 and
       111 of x0's lie over 20 um away.
     - moderate
     - Both sections corrected with the measured path. No change to the
       layout, since the read paths keep +173.5 ps at 833 ps.
     - ``make path-classes`` on the grade (macro reads)
   * - G2
     - The worst macro write path (+30.7 ps) holds two hold buffers of
       105.9 ps at SS while its pin keeps +54.8 ps of hold at FF, and setup
       repair does not take hold buffers out.
     - minor
     - The plan says so. No change in this grade, since the path meets
       the goal with 15 ps to spare.
     - the sign-off's slack check on the grade
   * - G3
     - ``lite_phase`` stood in the AXI4-Lite row of the plan's budget, but
       it is timed on ``core_clk`` with 455 ps outside and keeps +190.2 ps,
       not +200.7 ps.
     - minor
     - Corrected: a row of its own with the scan outputs.
     - ``make path-classes`` on the grade
   * - G4
     - The plan said that SLVT comes only from the ECO stage's swap and
       that clock gates stay LVT. Synthesis gives 1,430 SLVT cells, the
       tree builder sizes 10 of the 20 clock gates to SLVT (as in release
       1.4), and the swap adds about 150.
     - minor
     - The plan's Vt mix sections state where SLVT comes from, and that
       the tree builder's SLVT gates stay. The share is 1.6%.
     - ``make design-figures`` on the grade (SLVT share)
   * - G5
     - The plan's first power item named a medium-effort synthesis as a
       cost and did not add up: 6% more switching would be about 2 mW, not
       0.8 mW.
     - minor
     - The table now takes the measured internal and switching power
       (36.3 against the base's 35.3 mW) and gives the cells and Vt counts
       behind it.
     - the grade's power goal in its sign-off run
   * - K1
     - ``rst_n`` falls in the cycle in which beat 1,798 of a frame is
       offered, with ``s_axis_tvalid`` high. The synchronized reset is high
       from edge 2, and the intake takes it at edge 3, but
       ``s_axis_tready`` is still high there, so beat 1,800 (with
       ``s_axis_tlast``) is taken and dropped. The discard after the reset
       then runs to the end of the next frame, which is lost although all
       of it was sent after the reset. A flush beat offered during the
       power-up reset is lost the same way.
     - serious
     - ``s_axis_tready`` also needs the core reset low, so no slope beat is
       taken from the edge at which the reset acts (Huntsman-WFR interface,
       section Resets). The AXI4-Lite port already closed before its
       registers reset, and ``m_axis_tvalid`` hands over a valid word.
     - ``slope_reset``, ``power_up_flush``, and the port rule of every run
       (``s_axis_tready`` low from edge 3 of a held core reset); fault
       ``slope_ready_through_reset`` of the sign-off configuration
   * - K2
     - A cosine phase of 1,400 LSB along x at 4 iterations, then 16 times
       its slopes. F0.r runs first in the step frame and learned exponent 0
       from 7,808 with headroom 14; that frame saturated 16,231 times and
       left x further from the solution, so in the next frame F0's residual
       reached 136,121 and the frame saturated 4,622 times (364 LSB from
       the unclamped solve in the frame after). At 8 iterations and a step
       of 12: 14,524 saturations in the frame after the step.
     - serious
     - Release 1.6 narrowed a pass after a saturation of its frame three
       bits wider and added three at the frame's end to every site that
       learned in it, which gave 216, 0 and 0 saturations here (180, 0, 0
       at 8 iterations). Release 1.7 replaces both widenings with the
       floors of row K3, and the same cases give 0, 0 and 0.
     - model test ``test_step_recovery`` (cosine cases), ``recovery`` and
       ``recovery_8``, each also with stalls
   * - K3
     - A cosine phase of 1,086 LSB with a half period of 12 columns along
       x, two frames at 6 iterations, then 13 times its slopes. The
       settled frames had taught the sites exponent 0 from residuals of
       8 to 10 bits, and b saturated first at exponent 0 against a 17-bit
       16 G. Every later pass narrowed at 0 + 3 while its values reached
       19 to 20 bits, x went to its rails (27,888 events in the step
       frame), F0.r clamped 5 times in the next frame, and the frame after
       was 314 LSB from the unclamped solve. Of 24,000 steps on the model,
       7 of 7,951 missed at a fixed count of 4 to 8, 18 of 7,962 when the
       count went from 8 to 4 and back, and 2,063 of 7,940 at 1 to 3
       iterations, where even 216 events in the setup V-cycle left the
       phase 323 LSB off two frames later.
     - serious
     - Every site narrows at no less than a floor from the frame's lead,
       the length of b's largest 16 G and then of the newest residual, with
       gains of 3, 5 and 7 bits for Cb32, Cb16 and the passes after, and
       b learns with 11 bits of headroom, room for exactly 16 times the
       frame. Both widenings are gone (Huntsman-WFR arithmetic, section
       Write sites and exponents). The seven cases of the finding and a
       search of 24,000 steps give no saturation after the step.
     - model test ``test_step_recovery`` (the seven cases fail on release
       1.6's model), ``tests/model/step_search.py``, the bench's step
       cases in ``steps`` and ``stalls``; faults ``lead_floor_lost``,
       ``b_headroom_fourteen`` and ``lead_not_followed``
   * - K4
     - A cosine phase of 1,790 LSB with a half period of 31 columns along
       x, six frames at one iteration, then 16 times its slopes. In the
       step frame b's largest 16 G was 13,824 and F0.r's 13,001, so the
       lead was 14 and F2.r narrowed at 0, while its values reached 34,034
       and clamped twice. In the next frame x was still far from the last
       frame's solve, so F0's r, b less ``A x``, reached 34,041 against
       b's 13,824 and clamped twice at its floor of 0 (85 LSB from the
       unclamped solve). The same held for 1,812/31 along y, 1,804/31 along
       x and 2,026/31 along y with a step of 14. Both floors had left room
       for twice the lead.
     - serious
     - F0.r and F2.r take their floors from bounds on their own values:
       F0.r from b, the last frame's b and the residual that frame ended
       with, F2.r from the residual before it and ``alpha q16``
       (Huntsman-WFR arithmetic, section Write sites and exponents). The
       four cases give SAT_COUNT 0 from the step frame on.
     - model test ``test_step_recovery`` (the four cases fail on release
       1.7's model), the pupil-wide cosines of
       ``tests/model/step_search.py``, recovery_1 and recovery_1y in
       ``stalls``; faults ``ended_lead_lost``, ``alpha_bound_lost`` and
       ``lead_floor_lost``
