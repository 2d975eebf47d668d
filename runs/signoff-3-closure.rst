Closure at the frozen outline
=============================

``make signoff SIGNOFF_ARGS="--record -j 12"`` ran from a clean clone of
d8eb997 with an empty home folder and took 43 minutes on 15 cores. It
rebuilt the layout from synthesis to GDS and the hand-off views, ran every
check of the sign-off command in both modes and wrote the figures to
``runs/signoff.csv`` (committed in be53a25), then ran the project's own
checks. The clone stood where the locked limits are not visible, so the
lock check had nothing to compare; the release run compared it.

What changed since the previous release run:

- the RTL, for the review cases L1 to L7 (91ffa85) and the registered
  operand of the piston multiplier (3842739);
- the bench: three new runs and a longer framing run (40ecbdd), and the lite
  reset entry bench (91ffa85);
- the layout: the frozen outline as fixed settings, the power grid's strap
  offset (82ac25b), the macro clock buffers (9a4b148);
- the sign-off configuration: the allow list (48b4160), the block's own
  faults, the lite reset entry bench and its crossing (6c0533d);
- the hand-off views and their checks (12f5145, a2cdf95, d8eb997).

The command ended:

::

  PASS  routing      6 of 6 items passed, 1378 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       5 of 5 items passed, 117 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS huntsman_wfr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

and the own checks:

::

  scan_shift_sim: PASS 8 chains, 15297 flops, lengths 1912 to 1913
  reset_x_sim: PASS rtl: 17 control outputs known ...; synth: ...; layout: ...
  clock_report: PASS core_clk insertion 312 ps skew 38 ps, lite_clk insertion 288 ps skew 1 ps
  design_figures: PASS utilization 53.0%, die 1.302:1, core 1.308:1, SLVT 0.7%
  lite_reset_entry: PASS no AXI4-Lite transfer taken while lite_rst_n is low
  lef_views: PASS 261.468 x 200.880 um, 317 signal pins and 2 supply pins ...
  liberty_views: PASS ff within 3.1 ps of flat, ..., ss within 3.4 ps of flat, ...
  sdc_views: PASS ...; at most 7.8 ps from the sign-off (tolerance 8 ps)

The same layout, built in the working tree, had passed the whole sign-off
once before (30 checks, with the lock compared), and the view checks ran on
it there; the Liberty check first failed there at 24.2 ps, which led to the
router hook of a2cdf95.

=============================== ================ ================
figure                          release (2)      closure (3)
=============================== ================ ================
setup slack SS                  +21.8 ps         +24.8 ps
hold slack FF / TT / SS         +13.6 / +22.6 /  +12.6 / +21.3 /
                                +35.4 ps         +34.0 ps
setup slack in shift, SS        +812 ps          +808 ps
clock skew (sign-off)           34.9 ps          32.5 ps
insertion core / lite (SS)      311 / 282 ps     312 / 288 ps
IR drop, worst net              1.77% (VSS)      1.41% (VDD)
die area                        52,524 um2       52,524 um2
synthesized / placed cells      79,466 / 93,137  79,798 / 94,533
cell area (no taps, fill)       13,768 um2       13,786 um2
wire length                     905,760 um       908,486 um
power                           96.6 mW          96.3 mW
coverage lines / branches       98.4 / 97.1%     98.7 / 97.8%
mutants all / control           86.7 / 75.0%     93.3 / 75.0%
faults caught                   none listed      5 of 5 (and 1 at release)
=============================== ================ ================

Setup gained 3.0 ps and hold at FF lost 1.0 ps. Both moved with the
placement, which the RTL changes and the grid's via stacks changed; the
flow's repair margins are the same as before.

What the run leaves as estimates or unchecked, from the command's notes:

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
- the fault of the datapath clock gate runs only at a release, and the lock
  was not compared in this clone;
- seven mutants survive, listed in the README.
