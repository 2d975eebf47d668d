Release 1.0
===========

Release 1.0 is commit be53a25: the frozen RTL, the layout flow at the frozen
outline, the sign-off configuration with the block's own faults, the hand-off
views and their checks, and the figures of the closure run in
``runs/signoff.csv``. Both runs below started from one clean clone of be53a25
with an empty home folder, placed where the locked limits are visible, on 15
cores.

``make signoff SIGNOFF_ARGS="-j 12"`` rebuilt the layout from synthesis to GDS
and the hand-off views, ran the sign-off command and then the own checks, in
39 minutes. The command ended:

::

  PASS  rtl          7 of 7 items passed, 1504 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       5 of 5 items passed, 133 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS huntsman_wfr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and the own checks:

::

  scan_shift_sim: PASS 8 chains, 15297 flops, lengths 1912 to 1913
  reset_x_sim: PASS rtl: 17 control outputs known for 1000 cycles after reset; synth: 17 ...; layout: 17 ...
  clock_report: PASS core_clk insertion 312 ps skew 38 ps, lite_clk insertion 288 ps skew 1 ps
  design_figures: PASS utilization 53.0%, die 1.302:1, core 1.308:1, SLVT 0.7%
  lite_reset_entry: PASS no AXI4-Lite transfer taken while lite_rst_n is low
  lef_views: PASS 261.468 x 200.880 um, 317 signal pins and 2 supply pins (42 shapes on M9), obstructions on M1+...+M8, the same in LEF, DEF and GDS
  liberty_views: PASS ff within 3.1 ps of flat, budget slack setup 227.8 hold 11.3 ps, ss within 3.4 ps of flat, budget slack setup 86.0 hold 49.6 ps (tolerance 5 ps)
  sdc_views: PASS setup/hold ps func ff 225.7/12.8, func ss 17.1/33.9, shift ff 859.1/12.8, shift ss 807.0/33.9; at most 7.8 ps from the sign-off (tolerance 8 ps)

Then ``signoff run signoff/huntsman_wfr.toml --release -j 12`` ran every check
again with the release bars, the fault that runs only at a release, and no
open item allowed. It ended:

::

  PASS  rtl          7 of 7 items passed, 1691 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 2435 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS huntsman_wfr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

in 69 minutes, most of it the fault of the datapath clock gate, which is
caught by gate-level simulation from random states. Nothing is pending, so
nothing was open.

Every figure of the release run equals that of the closure run
(run record Closure at the frozen outline), which recorded
``runs/signoff.csv``; the record check compared 17 of them.

======================================== ==========================
figure                                   release 1.0
======================================== ==========================
setup slack SS / TT / FF                 +24.8 / +174.9 / +223.9 ps
hold slack FF / TT / SS                  +12.6 / +21.3 / +34.0 ps
setup slack in shift, SS                 +808 ps
clock latency, skew, port skew (SS)      271 ps, 32.5 ps, 9.6 ps
insertion core / lite (clock_report)     312 / 288 ps
IR drop VDD / VSS                        1.41% / 1.09%
die, core                                261.468 x 200.880 um, 257.148 x 196.560 um
die area (goal 52,524 um2)               52,524 um2
utilization floorplan / routed           53.0% / 55.6%
cells synthesized / placed               79,798 / 94,533
SLVT share                               0.7%
wire length                              908,486 um
power, of it macros                      96.3 mW, 61.3 mW
latency, turnaround                      27,966 cycles, 30 cycles
coverage lines / branches                98.7% / 97.8%
mutants all / control                    93.3% / 75.0%
faults                                   5 of 5, 6 of 6 at the release
DRC, router violations                   0, 0
======================================== ==========================

The hand-off folder of the clone, ``build/huntsman_wfr/handoff``, held the
views that the three view checks read, with their manifest.

What the runs leave as estimates or unchecked, from the command's notes:

- paths through fakeram_256x128, its power and so the IR drop rest on its
  typical-only view and the 3 mW a macro that the specification adds;
- LVS traced the GDS's metal and vias to the cells' pins, because the kit has
  no LVS deck, and the macros are black boxes taken as their LEF pins;
- DRC ran on 114 of the die's 567 windows, and 70,406 markers in 18 rules
  that stock blocks also break were not judged;
- the ``rtl`` equivalence left the lanes' product registers to random
  simulation;
- the crossing from ``lite_rst_n`` to the AXI4-Lite registers is of scheme
  other, which the command takes on its reason alone;
- power comes from a zero-delay activity, so glitch power is left out;
- the extra bench (the lite reset entry run) does not count at a release;
  it ran as an own check in the first run;
- seven mutants survive, listed in the README, and the antenna check has no
  rules in this kit.
