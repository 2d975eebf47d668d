Release sign-off run
====================

``make signoff`` ran from a clean clone of 857540c (the RTL and layout flow
of c0e32af, with ``runs/signoff.csv`` committed), with an empty home folder,
and took 25 minutes on 15 cores. The layout was rebuilt from synthesis to
GDS and the hand-off views, then the sign-off command ran every check in
both modes, then the project's own checks ran on the routed database. The
command ended:

::

  PASS  mutants      2 of 2 items passed, 462 s
  PASS  slack        36 of 36 items passed, 552 s
  PASS  drc          3 of 3 items passed, 706 s
  PASS  rtl          7 of 7 items passed, 857 s
  PASS  ir           2 of 2 items passed, 957 s
  PASS  routing      6 of 6 items passed, 1099 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS huntsman_wfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the own checks:

::

  scan_shift_sim: PASS 8 chains, 15312 flops, lengths 1914 to 1914
  reset_x_sim: PASS rtl: 17 control outputs known for 1000 cycles after reset; synth: ...; layout: ...
  clock_report: PASS core_clk insertion 311 ps skew 39 ps, lite_clk insertion 282 ps skew 1 ps
  design_figures: PASS utilization 53.0%, die 1.302:1, core 1.308:1, SLVT 0.6%

The layout is the same as in the first whole run (every figure in the
record check agreed), so this run changed no design decision. It closes the
two failures of that run: the reserved write strobes are listed, and the
record file is committed.

What the run leaves as estimates or unchecked, from the command's notes:

- paths through fakeram_256x128, its power and so the IR drop rest on its
  typical-only view and on the 3 mW a macro that the specification sets;
- LVS traced the GDS's metal and vias to the cells' pins, because the kit has
  no LVS deck, and the macros are black boxes taken as their LEF pins;
- DRC ran on 114 of 567 windows, and 68,612 markers in 18 rules that stock
  blocks also break were not judged;
- the ``rtl`` equivalence left 1,331 of 47,500 compare points (the lanes'
  product registers) to 20,000 random cycles, and compared with scan_en low;
- power comes from a zero-delay activity, so glitch power is left out;
- nine mutants survive (listed in the README), and the antenna check has no
  rules in this kit.
