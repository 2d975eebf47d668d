Release 1.6
===========

Release 1.6 mends two faults of the function that releases 1.4 and 1.5
share (review rows K1 and K2) and lays the mended function out afresh at
both grades, in release 1.4's outline and pins: the 1,100 MHz grade as
level ``huntsman_wfr`` (``signoff/huntsman_wfr.toml``, core clock 909 ps)
and the 1,200 MHz grade as level ``huntsman_wfr_1200`` (833 ps). Both take
the same netlist, the synthesis of release 1.3's RTL with the patches in
``eco/``, as release 1.5 took release 1.4's. The change does not fit the
spare cells of either database (129 flops and about 140 um2 of logic), so
neither grade is an ECO. Release 1.4's metal-only ECO level left the build;
its scripts and configuration stay in the tree and commit 84c71dd runs
them.

Figures name their run. "Attempt" figures come from the working build, and
"release" figures from the release runs below.

The two faults
--------------

K1. With ``s_axis_tvalid`` high and ``rst_n`` falling in the cycle in which
beat 1,798 is offered, the synchronized reset is high from edge 2 and the
intake takes it at edge 3, but ``s_axis_tready = accept_q & ready_west``
was still high there. Beat 1,800 (``s_axis_tlast``) was taken and dropped,
the discard after the reset ran to the end of the next frame, and that
frame was lost. ``s_axis_tready`` now also needs the core reset low.

K2. A cosine phase of 1,400 LSB along x, 16 times its slopes from frame 2
at four iterations: F0.r runs first in the step frame and learned exponent
0 from 7,808 with 14 bits of headroom, because nothing had saturated yet.
The frame saturated 16,231 times and left x further from the solution, so
in frame 3 F0's residual reached 136,121 and the frame saturated 4,622
times. The rule now widens every pass after a saturation of its frame by
three bits, and adds three at the end of a saturating frame to every site
that learned in it.

Both are mended in ``eco/slope_reset_step_recovery.patch``, which make
applies to the copy after release 1.4's patches, with the model, and
checked by ``eco/slope_reset_step_recovery_bench.patch``. On the function
of releases 1.4 and 1.5 the patched bench fails in ``stalls`` (both seeds),
``core_reset``, ``tiny`` (``s_axis_tready`` high in a held core reset),
``extremes`` and ``steps`` (phase of frame 2), and the model test
``test_step_recovery`` fails on the cosine cases; on the mended function
all twelve runs pass, in the simulator and in Verilator.

.. list-table:: The cosine case, model, SAT_COUNT and largest distance from the unclamped solve (LSB)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Frame
     - 4 iterations, step 16, before
     - after
     - 8 iterations, step 12, before
     - after
   * - 2, the step
     - 16,231 / 18,409
     - 216 / 145
     - 21,319 / 48,824
     - 180 / 9
   * - 3
     - 4,622 / 15,353
     - 0 / 52
     - 14,524 / 17,301
     - 0 / 12
   * - 4
     - 0 / 364
     - 0 / 3
     - 0 / 69
     - 0 / 4

``tests/model/step_search.py`` searches wider on the model: 17 slope
frames (8 cosine phases along x or y and 9 screens), steps of 2, 4, 8, 12
and 16, and 1 to 8 iterations, each as two frames and four of the step,
680 cases, all with the unclamped peak within x's range. On the model
before the mend (commit 6774f66), 34 of the 425 cases at four to eight
iterations saturated in the frame after the step, and 22 were over 32 LSB
later (the same cases on that model, run in a scratch folder). On the
mended model none of the 425 missed. At one to three
iterations no frame after a step saturated, but 84 of 255 cases stayed over
32 LSB from the second frame after the step (16 of 17 at one iteration and
a step of 16), since each frame then removes less of what the step frame's
clamps left in x; the arithmetic states the promise for four to eight
iterations. A widening at the frame's end alone, tried first on the model in an
earlier search of 136 cases at four and eight iterations, still missed in
7 of them, because the step frame's own clamps could leave x at its rails
and the next frame's F0 beyond even the widened exponent. The widening of
the passes after a saturation within the step frame removed those.

The cycle figures hold: ``make frame-latency`` gives 27,966 cycles at four
iterations and 34,697 at five, and the workload run a turnaround of 30.

Layout
------

Both grades run the same scripts; the 1,200 MHz grade adds the settings in
``flow/huntsman_wfr/grade_1200.tcl``. The netlist has 83,403 cells, 2,128
more than release 1.4's, and its standard cells take 11,498.0 um2 at the
floorplan with the scan flops, against 11,294.1 um2. The figures in the
table are the flow's own timing at SS (setup) and FF (hold); the routed
stages are extracted as the sign-off extracts them. Buffers are those that
repair and hold fixing add (``make recovery-figures``), with limits of
9,000 and 10,000.

.. list-table:: Layout attempts, working build, four threads
   :header-rows: 1
   :widths: 10 30 36 24

   * - Attempt
     - Change
     - Result
     - What limited it
   * - 1,100 MHz, 1
     - release 1.4's settings on the new netlist
     - placement -17.5 ps, tree +14.3 ps, global routes -12.2 and
       -33.0 ps after two rounds: stopped before detailed routing
     - the second round's reroute of its changed nets, which left a macro
       write path with two hold buffers on detours at -33.0 ps where the
       repair had estimated +11.7 ps
   * - 1,200 MHz, 1
     - the same at 833 ps
     - placement -62.7 ps, tree -24.3 ps, global routes -163.8 and -54.1
       ps: stopped
     - ``scan_out[7]`` started 360 ps late (846 ps of slew), a path that
       only the flow timed at the functional clock; the placement repair
       took the target for out of reach and stopped early
   * - both, 2
     - a third repair round on global routes
     - stopped after placement, when attempt 1's cause at 833 ps was read
     -
   * - 1,100 MHz, 3
     - the scan output gates keep scan_en's case analysis in function
     - placement +37.3 ps, tree +7.7, global routes -5.7, routed +23.7,
       final +15.5 ps, hold +12.7 ps, 8,013 buffers; sign-off of slack,
       clocks, power and electrical: setup +15.6 ps, hold +12.7 ps, 64.05
       mW, electrical FAIL
     - ``port_buffers``: the eight scan outputs met their AND gates with
       no buffer, since buffer_ports passes over constant nets
   * - 1,200 MHz, 3
     - the same
     - placement -9.8 ps, tree -8.4, global routes -24.2, routed -10.4,
       final +14.0 ps
     - the ECO stage's Vt swap used its four rounds with 6 ends left under
       its 16 ps target, at 3.0% SLVT
   * - 1,200 MHz, 4
     - eight swap rounds (the ECO stage alone, from attempt 3's routes)
     - final +15.6 ps, hold +13.3 ps, SLVT 3.0%, 10,425 buffers (8,996
       repair, 1,429 hold)
     - the buffers, over 10,000; the route stage had added 858 hold
       buffers over its three rounds
   * - 1,100 MHz, 4
     - buffer_ports sees the scan outputs (the case analysis lifted for it)
     - tree +11.6 ps, routed +18.2, final +16.2 ps, hold +13.4 ps, 9,005
       buffers (7,982 repair, 1,023 hold)
     - the buffers, 5 over 9,000
   * - 1,200 MHz, 5
     - hold on global routes repaired once, after the setup rounds
     - global routes -21.4 ps, final +15.6 ps, 10,212 buffers (1,245
       hold)
     - the buffers, still over 10,000
   * - 1,200 MHz, trial
     - setup repair aims 15 ps under the period before the ECO stage
     - global routes -40.3 ps: stopped
     - not kept
   * - 1,200 MHz, trial
     - placement's setup repair adds no buffers
     - global routes -47.5 ps: stopped
     - not kept
   * - 1,200 MHz, 6
     - hold on global routes once and without padding; the ECO stage's
       hold repair to 11 ps keeps its padding
     - global routes -24.2 ps, routed -6.0, final +16.3 ps, hold +13.1 ps,
       SLVT 3.2%, 9,576 buffers (8,537 repair, 1,039 hold)
     -
   * - 1,100 MHz, 5
     - the same
     - global routes +3.2 ps, routed +30.5, final +16.8 ps, hold +13.0 ps,
       SLVT 1.2%, 8,906 buffers (8,179 repair, 727 hold)
     - the buffers keep 94 under their limit
   * - 1,200 MHz, 7
     - attempt 6's settings as committed (21f55db)
     - the same final DEF as attempt 6 (SHA-256 e9d7dc39...)
     -

The two trials ran in a scratch copy of the tree and were not committed.
Attempt 2 and the trials were stopped once they could not serve, and no
attempt changed a target or a goal.

Flow changes
------------

Each change below came from a path or a log read in the attempt before it,
and applies to both grades unless the grade's file names it.

* The scan output gates keep scan_en's case analysis in function
  (``hold_scan_outputs`` in ``flow/common.tcl``). The flow frees scan_en so
  that its buffer tree is timed for the shift mode, which left the paths
  through the gates to ``scan_out`` timed at the functional clock, where
  the sign-off never times them. After placement at 833 ps ``scan_out[7]``
  was 360 ps late with 846 ps of slew, and the repair took the target for
  out of reach and stopped early. The flow's
  endpoint check still finds every endpoint constrained.
* buffer_ports sees the scan outputs: the case analysis is lifted for it at
  the clock tree stage, so each scan output gets its port buffer.
* Three repair rounds on global routes in place of two: at 909 ps the
  second round's reroute took a macro write path from +11.7 ps to -33.0
  ps.
* Hold on global routes is repaired once, after the setup rounds, and
  without padding; the ECO stage repairs hold to 11 ps on the extracted
  layout, with padding. The final layouts then have 727 hold buffers at
  909 ps and 1,039 at 833 ps, against 1,023 and 1,245 before.
* At 833 ps the ECO stage's Vt swap gets eight rounds in place of four.

The ECO level in CI
-------------------

Commit 84c71dd added ``signoff --early`` on the ECO level's synthesized
netlist to ``make eco-ci``, and CI on a clean clone of 84c71dd with an
empty HOME passed in 21 min 28 s (the ECO level's early run: lock N/A
outside the shared folder, constrained, exceptions and sdc PASS, placement
N/A for a netlist). Release 1.6 then took the ECO level out of the build,
since its function is no longer the one delivered, so CI now runs the
early checks on the two levels that ``make signoff`` builds: the 1,100
MHz grade's placed DEF in ``ci-flow`` and the 1,200 MHz grade's in
``grade-ci``.

Release runs
------------

A trial of the whole sign-off on the 1,100 MHz grade's attempt 4 layout,
in a scratch copy of 7ac9c3b, passed 28 checks and failed only ``record``,
which still held release 1.3's figures (``synth_cells`` 83,393 against
77,464, ``wire_length_um``); its ``faults`` check passed 13 of 13,
the three faults of the mend among them, each planted in the patch that
make applies to the copy.

``make signoff`` in a clean clone of 05a279a (``/work/r16``, empty HOME,
four threads) with ``SIGNOFF_ARGS=--record GRADE_SIGNOFF_ARGS=--record``
rebuilt both layouts byte for byte (final DEF SHA-256 76cd0945... at
1,100 MHz and e9d7dc39... at 1,200 MHz, as in the working build), recorded
both levels in ``runs/signoff.csv`` and ran every own check; it ended with
status 0 in 121 min. The lock check ran
against the shared lock there and passed. ``--release`` on both levels
follows below, on the release commit, which adds the recorded figures and
the documents to 05a279a.

::

    signoff 1.6d: huntsman_wfr (block, asap7)
    PASS  slack        36 of 36 items passed, 600 s
    PASS  lvs          7 of 7 items passed, 632 s
    PASS  mutants      2 of 2 items passed, 1167 s
    PASS  rtl          7 of 7 items passed, 2032 s
    PASS  faults       13 of 13 items passed, 177 s
    figures: ... power_mw=64.018 period_ns=0.909 setup_slack_ns=0.016907 hold_slack_ns=0.013005 ...
    SIGNOFF PASS huntsman_wfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    recovery_figures: PASS
    spare_cells: PASS 33 groups, 15428 registers within 33.3 um of a group (limit 40 um)
    signoff 1.6d: huntsman_wfr_1200 (block, asap7)
    PASS  rtl          7 of 7 items passed, 1805 s
    figures: ... power_mw=68.127 period_ns=0.833 setup_slack_ns=0.016256 hold_slack_ns=0.013122 ...
    SIGNOFF PASS huntsman_wfr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    lef_equal: PASS size 254.988 x 196.29, 319 pins, 8 obstruction shapes on M1 M2 M3 M4 M5 M6 M7 M8, equal in both

.. list-table:: Release 1.6, recording runs
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1,100 MHz
     - 1,200 MHz
   * - setup slack at SS / TT / FF, ps
     - +16.9 / +155.3 / +219.0
     - +16.3 / +118.1 / +163.3
   * - hold slack at FF / TT / SS, ps
     - +13.0 / +19.5 / +30.7
     - +13.1 / +20.8 / +32.5
   * - setup slack in shift at SS, ps
     - +761.0
     - +713.3
   * - power at the workload, mW
     - 64.0 (goal 66.0)
     - 68.1 (goal 75.0)
   * - static IR drop
     - 1.19%
     - 1.24%
   * - standard-cell area, um2; placed cells
     - 12,617; 94,452
     - 12,847; 96,282
   * - buffers that repair and hold fixing add
     - 8,906 (limit 9,000)
     - 9,576 (limit 10,000)
   * - insertion delay and skew, ``core_clk``
     - 334 ps, 45 ps
     - 340 ps, 56 ps
   * - SLVT share
     - 1.2%
     - 3.2%
   * - five worst setup paths' loss to their clock branches (M5)
     - 25.6 to 28.1 ps
     - 17.3 to 37.9 ps

Pictures of the routed layouts and their congestion maps, drawn from the
working build's final databases (the same DEFs): ``runs/release-1.6-layout.png``
and ``runs/release-1.6-congestion.png`` at 1,100 MHz,
``runs/release-1.6-1200-layout.png`` and ``runs/release-1.6-1200-congestion.png``
at 1,200 MHz.

``--release`` ran on both levels in the same clone at the release commit
f31e120, which adds the recorded figures, this record and the documents to
05a279a, with an empty HOME. Both gave SIGNOFF PASS with nothing open,
30 checks passed at each level, the record check among them (17 of 17
figures within 2% at each level), in 38 min at 1,100 MHz and 32 min at 1,200
MHz::

    SIGNOFF PASS huntsman_wfr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS huntsman_wfr_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

CI (``.ci/run``) on a clean clone of f31e120 with an empty HOME passed in
21 min 1 s: model tests 15 of 15, the function checks on the patched copy
(lock N/A outside the shared folder; design, bench, coverage, mutants
PASS), the lite reset entry bench and its fault run, the reset proof and
run with their fault runs, the 1,100 MHz flow through placement with
``--early`` and the floorplan check, the placed netlist EQUIVALENT to the
patched RTL, and the 1,200 MHz grade's placement with ``--early`` and the
floorplan check.

What was run and what was not
-----------------------------

Run: the model tests (15 passed) and ``tests/model/step_search.py``; the
patched bench's twelve runs and its diagnostic runs in the simulator and in
Verilator, on the mended function and on release 1.4's; the sign-off's
function checks on the patched copy (design, bench, coverage, mutants); the
layouts above; the release runs. ``make frame-latency`` on the patched
copy. The LANES = 8 figures of the plan (16,286 cycles at four iterations,
3,935 a further iteration) come from the workload and tilt runs of the
simulator on a scratch copy of the patched sources with LANES = 8, which
is not a target.

Not run: a core reset whose fall lands close to a ``clk`` edge (every run
is at zero delay); recovery_8 with stalls inside the twelve listed runs
(only as a diagnostic run); release 1.6's layouts for finding M5's clock
branch losses; the integration notes' layout figures, which stay release
1.3's. Two survivors of the sign-off's mutants are in the mended logic:
bit 0 of an exponent stuck at 0 in the comparison of the widening, which
shows only when an exponent of 13 is widened (a site value of 2^26
internal units or more in a saturating frame, which no case reaches), and
one site's learned flag taking every site's update, which differs only
where that site does not learn in a saturating frame that others learn
in. Neither got a test.
