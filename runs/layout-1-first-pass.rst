First pass through the layout flow
==================================

Two layouts were run. The first took the netlist of the four-lane RTL as it
stood during the lane change, the second the committed four-lane RTL
(9db4ab8) with one change to the flow. Figures are at the slow corner with
5% derates and 27 ps of setup uncertainty, and at the fast corner for hold,
as the flow's own reports give them; sign-off's figures are in the run
record of the first whole sign-off.

Placement of the first netlist missed by 57.6 ps on 525 endpoints. The
worst paths were of two kinds:

::

  u_solver.u_lanes.piston_phase -> u_solver.u_lanes.piston_high[47]   -57.6 ps  (25 cells, product of the piston term)
  scan_en (input port clocked by core_clk) -> ...u_lane.term_p[14]     -44.0 ps

The second kind is an artefact of the flow. The functional constraints hold
``scan_en`` at 0, and the flow frees it so that its buffer tree and the scan
paths are timed and repaired, but the freed port kept the functional 455 ps
input budget. In function it is constant, and in shift it has 4 ns of a 10
ns cycle, so the flow now times it from the clock edge. The second netlist
came from the committed RTL, whose solver had changed between the two
runs. Its worst paths are again the divider step and the piston product,
now at +39.4 ps, and it went through the clock tree, routing and the final
stage without a miss.

============================ =========== =========== =========== ===========
figure                        place 1     place 2     cts 2       final 2
============================ =========== =========== =========== ===========
cells                         89,189      88,580      90,196      93,137
standard-cell area (um2)      13,037      13,330      13,524      13,768
worst setup slack SS (ps)     -57.6       +39.4       +7.8        +14.8
total negative slack (ps)     -6,023      0           0           0
worst hold slack FF (ps)      (ideal)     (ideal)     +9.8        +12.8
core_clk insertion (ps)       -           -           339.1       311.3
core_clk skew (ps)            -           -           26.1        38.7
lite_clk insertion (ps)       -           -           323.0       282.2
SLVT share of cells           0.8%        0.7%        0.7%        0.6%
============================ =========== =========== =========== ===========

Global routing of the second layout ended without overflow; its tightest
spot, 119% of what detailed routing can fill, is at the mouth of a macro
pin channel (108 um, 198 um), and 2.9% of the die is above 100%. Detailed
routing ended with 0 violations and 0 antenna violations in 43 s. After
routing, one fast-corner hold endpoint missed by 1.6 ps; the final stage's
hold repair cleared it.

Insertion delay and skew above are the flow's own report from the final
database. The clock report script measures them again from extracted
parasitics, and the whole sign-off run judges the clocks.
