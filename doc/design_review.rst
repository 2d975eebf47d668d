Huntsman-WFR design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. A second
review followed the changes to the operator, the exponents and the lite
reset. Rows R1 to R13 are the findings of the first review and cases 1 to 3
those of the second. Each row gives the failing case, its severity, what was
done and what covers it. Runs of the testbench are named by their ``+test=``
argument, and entries marked planned are not built yet.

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
     - tests/model/test_model.py saturation count over large, small and
       zero frames (planned), SAT_COUNT in ``workload``
   * - R3
     - The sequencer idles at the first reset edge and closes the unit
       clock gates, so the intake, lanes, grid transfer and scalar unit
       never see their synchronous reset.
     - serious
     - ``wfr_clock_gate`` ORs its domain's synchronized reset into its
       enable.
     - four-state reset simulation (planned), sign-off gatesim
   * - R4
     - Power straps on M5 to M7 take layers that the requirements give to
       signals and crowd the only layers that leave the pin channels.
     - serious
     - Straps on M8 and M9 only, via stacks to the M1 and M2 followpins and
       to the macros' M4 rails, an M9 pair over every macro and channel.
     - scripts/check_floorplan.py (planned), sign-off grid and ir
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
     - The count is copied when a frame starts, and writes outside 1 to 8
       get SLVERR and change nothing.
     - ``iterations`` (1 and 8, a change in mid-frame, a refused write),
       ``lite_reset``
   * - R9
     - Clock insertion to the north-east macros came to about 345 ps with
       derate against 350 ps.
     - moderate
     - Macros flipped so their clock pins face the logic, no gate on macro
       clocks, unit gates at subtree tops, SLVT clock buffers allowed, a
       per-stage budget in the plan (section Clock tree).
     - clock-tree script for insertion and skew (planned), sign-off clocks
   * - R10
     - ``scan_en`` timed at the 455 ps functional budget leaves 10 to 40 ps
       at the root gates' test enables.
     - moderate
     - None needed. ``scan_en`` is held by case analysis in both modes, so
       no functional budget binds it. It gets its own buffer tree, and the
       root gates take it from the first buffer.
     - sign-off slack in ``shift``, scan shift simulation through every
       chain (planned)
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
     - Credit corrected to 2 cycles. beta takes 25 cycles and alpha about
       20, against 33.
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
     - ``tilt``, ``workload`` against the model, tests/model/test_model.py
       tilt case (planned)
   * - case 2
     - With one exponent per site, a residual that falls as 100,000,
       20,000, 4,000 and 800 over iterations 1 to 4 leaves exponent 0, and
       the next frame's first F2 narrows 100,000 at it and saturates.
     - serious
     - Exponents per write site and per iteration number 1 to 8, each from
       the same site and iteration of the previous frame, 143 of 4 bits.
     - ``extremes``, ``iterations``, tests/model/test_model.py frame
       sequence with a falling residual (planned)
   * - case 3
     - With the divider gate forced open and ``lite_phase`` high during a
       lite reset, a master that enables its registers with ``lite_phase``
       runs at 1.1 GHz on paths timed for 1,818 ps.
     - moderate
     - ``lite_phase`` stays low and the divider gate closed during the
       reset, and the internal lite reset is stretched over the first two
       ``lite_clk`` edges after release.
     - ``lite_reset`` (``lite_phase`` low through the reset, first
       transfer at the third lite edge)
