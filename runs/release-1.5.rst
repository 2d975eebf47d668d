Release 1.5
===========

Release 1.5 is a 1,200 MHz speed grade of release 1.4: the same function,
release 1.4's patched sources and their synthesis, laid out afresh with the
core clock at 833 ps and the AXI4-Lite clock at 1,666 ps, in release 1.4's
outline and pins. Its level is ``huntsman_wfr_1200`` and its configuration
``signoff/huntsman_wfr_1200.toml``. The 1,100 MHz releases stay as they are,
and ``make signoff`` still builds and signs them off.

Figures name their run. "Attempt" figures come from the working build,
"release" figures from the release runs below, whose layout is attempt 2's
byte for byte (the same SHA-256 of the final DEF). Release 1.4's figures
come from its record (run record Release 1.4) and its recording run's
sign-off folder.

The grade in the flow
---------------------

A make with ``GRADE=1200`` runs the layout stages in
``build/huntsman_wfr_1200`` with the same scripts and four threads.
``mk/grade.mk`` names the grade's folder, netlist (release 1.4's patched
synthesis) and constraints, which ``scripts/grade_sources.py`` writes from
the 1,100 MHz grade's with the functional core period and both modes' reset
bounds at 833 ps, and fails unless it finds exactly those lines. It writes
the grade's design description the same way, with the clock at 0.833 ns,
so the sign-off runs the workload and takes power at 833 ps.
``flow/huntsman_wfr/grade_1200.tcl`` holds the grade's two settings: the
period, which the flow checks against the constraints that it reads, and
the ECO stage's Vt swap target of 16 ps in place of 0. The floorplan,
pins, power grid, placement, tree and repair settings are release 1.4's.

The plan's section Speed grade of 1,200 MHz was written after attempts 1
and 2, not before the first layout run as the work order asked, and the
independent review of it (rows G1 to G5 of the design review) read
attempt 2's paths. Its findings changed the plan's text and no setting of
the layout. The goals in the grade's configuration are the work order's
and were not changed after any run.

Attempts
--------

.. list-table:: Layout attempts at 833 ps, working build
   :header-rows: 1
   :widths: 8 30 34 28

   * - Attempt
     - Change
     - Result
     - What limited it
   * - 1
     - release 1.4's settings, period 833 ps
     - setup +7.7 ps at SS, hold +13.4 ps at FF (the flow's timing on the
       extracted layout), 95,070 cells, SLVT 1.3%
     - the ECO stage swapped to SLVT only on failing paths, and none failed
   * - 2
     - the ECO stage's Vt swap takes every path under its 16 ps target
       (``eco_vt_target``)
     - sign-off (``--only slack,clocks,electrical,power,sdc``): setup +16.1
       ps, hold +13.4 ps, power 68.0 mW, every check run passed; one round
       of the swap took 252 cells to SLVT
     - finding M5: the five worst setup paths lose 10.6 to 22.6 ps to
       their clock branches
   * - 3
     - tree built to 20 ps of skew in place of 40 (M5)
     - the tree padded every branch: latency 340 to 348 ps against 309 to
       321 ps, insertion 404.6 ps after the tree, skew 48.7 ps; stopped at
       routing
     - the builder keeps about 50 ps back for legalizing and routing, so a
       limit of 20 ps only made the whole tree later, past the 350 ps limit
   * - 4
     - the tree builder may spend 15 ps of useful skew (M5)
     - the tree came out the same as attempt 2's, latency 309.4 to 321.3 ps;
       stopped after the tree
     - the builder spent no skew, and its log says nothing of why;
       placement met timing before the tree (+17.6 ps), which may leave it
       no late path to spend skew on
   * - release
     - attempt 2's settings (the grade's file has attempts 3 and 4 taken
       out)
     - recording run: SIGNOFF PASS, setup +16.1 ps, hold +13.4 ps, power
       68.0 mW, the same final DEF as attempt 2
     - finding M5 stays open

Each attempt of the tree restarted from attempt 1's placement, since only
the tree's settings changed. Attempts 3 and 4 were not routed.

Budget against what each step gave
----------------------------------

The plan needed about 76 ps to keep +15 ps at 833 ps. Release 1.3's flow at
909 ps, which release 1.4 keeps, and the grade's attempt 2 at 833 ps give, step by step (the flow's
own worst setup slack at SS; placement with ideal clocks):

.. list-table:: Worst setup slack by stage, ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Release 1.3 and 1.4, 909 ps
     - Grade, 833 ps
     - Cells, grade
   * - placement, after repair
     - +35.2
     - +17.6
     - 91,587
   * - clock tree, after repair and hold
     - +5.6
     - +2.4
     - 93,176
   * - global routes, after repair (rounds)
     - +11.1 (two)
     - +0.8 (one)
     -
   * - routed, extracted as the sign-off extracts
     - +24.1
     - +7.6
     - 94,841
   * - ECO stage: Vt swap, recovery, hold
     - +16.0
     - +16.2
     - 95,072
   * - sign-off
     - +15.9
     - +16.1 (attempt 2), +16.1 (release)
     -

The repair after placement, after the tree and on global routes gave most
of the 76 ps, by sizing and LVT: it added 5,470 cells against release 1.4's
final layout and kept 11,600 more cells in LVT. The ECO stage's swap gave
the last 8.6 ps with 252 SLVT cells. The port paths, the macro reads and
writes and the reset bounds needed no fix of their own (the plan's table).

Global routing left 2,611 tracks over the adjusted capacity on 2,178 gcell
edges, every one with free tracks (release 1.3: 4,153), and 0.3% of the
die above what detailed routing can fill (release 1.3: 0.7%). Detailed
routing ended with no violation.

Vt mix and area
---------------

.. list-table:: Standard cells of the final layout by threshold voltage, taps and fill left out
   :header-rows: 1
   :widths: 28 24 24 24

   * - Flavour
     - Release 1.4
     - Grade
     - Change
   * - RVT
     - 69,690 (77.8%)
     - 62,970 (66.2%)
     - -6,720
   * - LVT
     - 18,995 (21.2%)
     - 30,594 (32.2%)
     - +11,599
   * - SLVT
     - 917 (1.0%)
     - 1,508 (1.6%)
     - +591
   * - all
     - 89,602
     - 95,072
     - +5,470

The standard cells take 11,294 um2 at the floorplan with the scan flops
swapped in (53.2% of the core, against 53% plus or minus 1 point, at most
11,690 um2) and 12,760 um2 in the final layout, against release 1.4's
11,073.5 and 12,359 um2.

Power
-----

The sign-off's power at 1,200 MHz, on its workload at SS, against release
1.4's recording run at 1,100 MHz. The macros' row holds the 30.0 mW that
the sign-off adds for the ten macros (3.0 mW each) and their clock pins'
internal power. Release 1.4 scaled to 1,200 MHz takes its internal and
switching power times 909/833 and keeps the macros' 30.0 mW and the
leakage.

.. list-table:: Power at the workload, SS, mW
   :header-rows: 1
   :widths: 28 18 22 18 14

   * - Part
     - Release 1.4, 1,100 MHz
     - Release 1.4 scaled to 1,200 MHz
     - Grade, 1,200 MHz
     - Change
   * - internal
     - 21.36
     - 23.31
     - 24.00
     - +0.69
   * - switching
     - 10.99
     - 12.00
     - 12.29
     - +0.29
   * - leakage
     - 1.61
     - 1.61
     - 1.73
     - +0.12
   * - total
     - 63.96
     - 66.92
     - 68.03
     - +1.11
   * - by kind: macros
     - 35.31
     -
     - 35.72
     -
   * - by kind: sequential
     - 15.19
     -
     - 16.73
     -
   * - by kind: clock
     - 4.73
     -
     - 5.31
     -
   * - by kind: logic
     - 8.73
     -
     - 10.27
     -

The grade costs 1.1 mW over the scaled base: 1.0 mW of internal and
switching power in the 5,470 more cells and the 11,600 more LVT cells, and
0.12 mW of leakage, of which the 591 more SLVT cells account for about 0.04
mW at 60 nW each and the rest comes from the larger LVT share. The workload
takes 73.7 us at 833 ps against 80.4 us at 909 ps, and 5,011 nJ against
5,142 nJ. The goal is at most 75.0 mW. The static IR drop is 1.47% against
release 1.4's 0.94%, within 3%.

The figures are the sign-off's (``report.json`` of the grade's recording
run and of release 1.4's, 7d1a71f).

Clock arrival of each gated branch
----------------------------------

Each register belongs to the nearest clock gate up its tree
(scripts/clock_report.tcl, which ``make clock-report`` runs as an own
check). Arrivals are late ones at SS with the 5% derate, in ps, on each
layout's parasitics as the sign-off extracts them: release 1.4's ECO
layout with its hand-off parasitics, and the grade's attempt 2 layout,
which is the release's, with its final stage's.

.. list-table:: Clock arrival by gated branch, SS, late, ps
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Branch (clock gate)
     - Registers
     - Release 1.4, min to max
     - Release 1.4, mean
     - Grade, min to max
     - Grade, mean
   * - no gate (free-running)
     - 376
     - 290.3 to 307.3
     - 303.0
     - 296.6 to 306.2
     - 302.2
   * - ``u_clocks.u_stall_gate``
     - 2,560
     - 292.2 to 329.4
     - 305.8
     - 290.3 to 317.5
     - 307.5
   * - ``u_intake.u_partial_gate``
     - 1,203
     - 289.7 to 293.9
     - 292.1
     - 293.8 to 298.4
     - 296.0
   * - ``u_solver.u_coarse_gate``
     - 1,024
     - 299.1 to 309.3
     - 304.3
     - 307.0 to 316.8
     - 311.9
   * - ``u_solver.u_datapath_gate``
     - 4,630
     - 289.1 to 314.4
     - 298.9
     - 293.6 to 319.3
     - 304.5
   * - ``u_solver.u_g1_gate``
     - 400
     - 295.9 to 301.9
     - 299.3
     - 303.9 to 308.1
     - 305.7
   * - ``u_solver.u_g2_gate``
     - 2,688
     - 292.8 to 299.2
     - 296.4
     - 299.7 to 304.6
     - 302.3
   * - ``u_solver.u_restrict_gate``
     - 1,442
     - 292.7 to 299.6
     - 296.3
     - 293.9 to 301.4
     - 296.8
   * - ``u_solver.u_scalar_gate``
     - 434
     - 296.4 to 303.2
     - 300.8
     - 293.8 to 298.4
     - 296.3
   * - ``u_solver.u_sequencer.u_site_gate``
     - 512
     - 300.1 to 303.3
     - 301.9
     - 296.1 to 298.5
     - 297.4
   * - ``u_clocks.u_lite_gate``
     - 61
     - 308.1 to 309.5
     - 309.0
     - 304.4 to 305.5
     - 305.0
   * - the ten macros' own gates
     - 10
     - 315.5 to 333.7
     - 323.1
     - 324.1 to 330.7
     - 327.0

Worst paths and finding M5
--------------------------

.. list-table:: 5 worst setup paths at SS, mode func
   :header-rows: 1

   * - Rank
     - Slack (ps)
     - Start
     - Launch clock arrival (ps)
     - End
     - Capture clock arrival (ps)
     - Reconvergence credit (ps)
     - Group
   * - 1
     - 16.1
     - ``u_solver.u_sequencer.src_line[4][3]$_DFF_P_``
     - 311.4 ``u_clocks.u_stall_gate``
     - ``u_solver.u_stencil.g1_x_i[90]$_DFF_P_``
     - 260.6 ``u_solver.u_g1_gate``
     - 30.3
     - core_clk
   * - 2
     - 16.7
     - ``u_solver.u_stencil.a2_value[2]$_DFF_P_``
     - 304.6 ``u_solver.u_datapath_gate``
     - ``u_solver.u_lanes.g_lane[0].u_lane.q_low[29]$_DFF_P_``
     - 258.4 ``u_solver.u_datapath_gate``
     - 35.6
     - core_clk
   * - 3
     - 16.9
     - ``u_solver.u_transfer.point_x[7]$_DFF_P_``
     - 302.9 ``u_solver.u_datapath_gate``
     - ``u_solver.u_transfer.prolong_j[35]$_DFF_P_``
     - 261.9 ``u_solver.u_g1_gate``
     - 18.4
     - core_clk
   * - 4
     - 17.3
     - ``u_solver.u_lanes.piston_half[2]$_DFF_P_``
     - 306.0 ``u_solver.u_datapath_gate``
     - ``u_solver.u_lanes.piston_high[44]$_DFFE_PP_``
     - 257.5 ``u_solver.u_datapath_gate``
     - 36.6
     - core_clk
   * - 5
     - 17.4
     - ``u_solver.u_lanes.r_sum[0]$_DFFE_PP_``
     - 306.4 ``u_solver.u_datapath_gate``
     - ``u_solver.u_lanes.r_scaled[34]$_DFF_P_``
     - 257.0 ``u_solver.u_datapath_gate``
     - 36.6
     - core_clk

The report ``timing/func/SS/setup.rpt`` holds 12 paths, at most 5 in a group (path delay 2, core_clk 5, lite_clk 5), one for each endpoint.
Every clock arrival is read from the expanded clock tree at the register's clock pin, and the last clock gate on the way is named after it.
Launch and capture arrivals are each timed late or early as the check needs, so their difference overstates the skew by the reconvergence credit.

.. list-table:: 5 worst hold paths at FF, mode func
   :header-rows: 1

   * - Rank
     - Slack (ps)
     - Start
     - Launch clock arrival (ps)
     - End
     - Capture clock arrival (ps)
     - Reconvergence credit (ps)
     - Group
   * - 1
     - 13.4
     - ``u_solver.u_stencil.next_i[12]$_DFF_P_``
     - 160.3 ``u_solver.u_g2_gate``
     - ``u_solver.u_stencil.next_j[96]$_DFF_P_``
     - 186.5 ``u_solver.u_g2_gate``
     - 25.9
     - core_clk
   * - 2
     - 13.4
     - ``u_solver.u_stencil.next_i[15]$_DFF_P_``
     - 160.5 ``u_solver.u_g2_gate``
     - ``u_solver.u_stencil.next_i[68]$_DFF_P_``
     - 186.8 ``u_solver.u_g2_gate``
     - 25.9
     - core_clk
   * - 3
     - 13.4
     - ``u_solver.u_sequencer.ctl_line[13][3]$_DFF_P_``
     - 158.2 ``u_clocks.u_stall_gate``
     - ``u_solver.u_sequencer.ctl_line[15][3]$_DFF_P_``
     - 183.3 ``u_clocks.u_stall_gate``
     - 24.9
     - core_clk
   * - 4
     - 13.5
     - ``u_solver.u_stencil.line[1][96]$_DFF_P_``
     - 159.9 ``u_solver.u_g2_gate``
     - ``u_solver.u_stencil.line[1][34]$_DFF_P_``
     - 186.3 ``u_solver.u_g2_gate``
     - 25.7
     - core_clk
   * - 5
     - 13.5
     - ``u_solver.u_sequencer.tag_b_mem_d[6]$_DFF_P_``
     - 156.6 ``u_clocks.u_stall_gate``
     - ``u_solver.u_sequencer.tag_i_mem_d[2]$_DFF_P_``
     - 181.6 ``u_clocks.u_stall_gate``
     - 25.0
     - core_clk

The report ``timing/func/FF/hold.rpt`` holds 10 paths, at most 5 in a group (core_clk 5, lite_clk 5), one for each endpoint.
Every clock arrival is read from the expanded clock tree at the register's clock pin, and the last clock gate on the way is named after it.
Launch and capture arrivals are each timed late or early as the check needs, so their difference overstates the skew by the reconvergence credit.

The loss of each setup path to its clock branches, the launch arrival less
the capture arrival less the reconvergence credit, is 20.5, 10.6, 22.6,
11.9 and 12.8 ps, against 28.4, 12.1, 43.5, 27.6 and 27.7 ps for release
1.4's five worst paths. Three of the five now launch and capture under the
same gate (``u_datapath_gate``), where the loss comes from the 5% derate
on the part of the gate's subtree that the two registers don't share and
the skew between the subtree's leaves. The other
two launch under the stall and datapath gates and capture behind
``u_g1_gate``, so they lose the difference of two branches on top of the
derate, about 10 ps more than the paths under one gate. The tree was
built to 40 ps of skew as in release 1.4, and the sign-off reads 25.3 ps of
skew against release 1.4's 39.4 ps.

M5 stays open. Attempts 3 and 4 (a tighter skew and useful skew) did not
lower the loss, and the best figure is the release's: 10.6 to 22.6 ps,
over the 10 ps that closes the finding. What limits it is the unshared
part of each gate's subtree, which costs 10.6 to 12.8 ps even for two
registers under one gate, and the difference of the branches on the two
paths that end behind the g1 gate. The loss was not split into its derate
and its nominal skew by a run of its own. A tree whose unit gates sit lower, nearer
their registers, or a latency target on the g1 gate's net, is left to a
later release. No skew is set on purpose.

The hold paths end at scan inputs of neighbours under one gate, as in
release 1.4, so their slack is the hold repair's margin.

Layout
------

.. image:: release-1.5-layout.png

.. image:: release-1.5-congestion.png

The routed layout and the congestion map of the grade's final database
(``make GRADE=1200 run-pictures RECORD=runs/release-1.5-`` on the working
build, whose final DEF is the release's). The macro row, channels and unit
regions are release 1.4's. The congestion is highest on M6 above the
channels under the macro row, as in release 1.3.

Finding N1: cells of the patched copy's synthesis
-------------------------------------------------

Release 1.4's patch changes one register input in the clock unit
(``lite_gate_hold`` takes ``lite_hold & ~lite_toggle``), yet the synthesis
of the patched copy has 81,265 standard cells against release 1.3's 77,464
(+3,801, +4.9%) and 23,938.2 µm² against 23,717.6 µm² (+220.6 µm², +0.9%),
macros included. The ten SRAM macros (13,759.4 µm²) are the same in both.

We counted the cells of each netlist by unit with ``make synth-units``
(``scripts/synth_units.py``). Registers and clock gates keep their
hierarchical names and take their unit from the layout flow's unit patterns
(15,319 cells in every netlist). Every other cell takes the unit that most of
its neighbours have, over nets of at most 40 pins, in up to 12 rounds, as the
layout flow assigns units. Cells whose nets all have more than 40 pins stay
without a unit; they are buffers and inverters of high-fanout nets. Areas are
those of the cell usage report beside each netlist (``reports/cells.txt``).
The third column is the trial described below.

====================  ===========  ===========  ======  =========  ===========
cells                 release 1.3  release 1.4   trial  1.4 - 1.3  trial - 1.3
====================  ===========  ===========  ======  =========  ===========
intake                      5,012        5,214   5,062       +202          +50
stencil                    19,991       21,228  20,286     +1,237         +295
transfer                   10,619       11,323  10,536       +704          -83
lanes                      21,935       22,034  22,120        +99         +185
scalar and sequencer        9,534       10,175   9,457       +641          -77
registers and clocks          311          326     310        +15           -1
output                      1,154        1,310   1,223       +156          +69
memory read path            8,848        9,611   8,971       +763         +123
without a unit                 60           44      54        -16           -6
standard cells             77,464       81,265  78,019     +3,801         +555
====================  ===========  ===========  ======  =========  ===========

====================  ===========  ===========  ========  =========  ===========
area (µm²)            release 1.3  release 1.4     trial  1.4 - 1.3  trial - 1.3
====================  ===========  ===========  ========  =========  ===========
intake                      737.8        759.5     740.7      +21.7         +2.9
stencil                   2,644.6      2,703.6   2,656.6      +59.0        +12.0
transfer                  1,426.3      1,475.4   1,413.6      +49.1        -12.7
lanes                     2,668.1      2,611.6   2,684.9      -56.6        +16.8
scalar and sequencer      1,157.3      1,194.8   1,143.9      +37.6        -13.4
registers and clocks         42.9         43.5      42.5       +0.6         -0.4
output                      170.6        176.7     174.7       +6.1         +4.1
memory read path          1,104.9      1,210.1   1,113.1     +105.3         +8.2
without a unit                5.7          3.6       5.5       -2.1         -0.2
standard cells            9,958.2     10,178.8   9,975.3     +220.6        +17.1
====================  ===========  ===========  ========  =========  ===========

Cause
~~~~~

The extra cells are in every unit, so they do not come from the patch's
logic. Synthesis runs at high effort, which also builds the design at medium
effort and keeps the build that rates better by its own estimate of the
layout. For release 1.3 the high-effort build was kept, and the medium one
rated 5.0% worse. The patched copy is synthesized with release 1.3's operator
choices file, so that the logic which the change leaves alone is built as
before, and all 333 operators followed the file. With the file in place the
high-effort build rated 18.9% worse, so synthesis kept the medium-effort
build. That build is larger but estimated faster: it misses the 909 ps clock
by 89 ps, against 142 ps for release 1.3's netlist. The choices file that
the patched run wrote differs from release 1.3's only in its last line,
which records the cell mapping that stood. The synthesis script notes that high
effort took 4% off the cells against medium, which fits the 4.9% seen here.
The logs do not break the rating down, so why the high-effort build rated so
much worse with the file was not found.

The release's layout is not affected. The metal-only ECO keeps release 1.3's
cells, and the patched copy's netlist is the reference that the ECO's layout
is proved against.

Trial without the choices file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see whether release 1.3's settings give release 1.3's cell count on the
patched sources, we synthesized the patched copy once with the release's
script and no choices file::

    make synth ECO_INNER=1 SYNTH_DIR=build/checks/synth_units/nolike \
        SYNTH_NETLIST=build/checks/synth_units/nolike/huntsman_wfr.v \
        SYNTH_RTL="<files of build/huntsman_wfr_eco/src/design.json>" SYNTH_LIKE=

It took 37 s at 4 threads. The high-effort build was kept, and the medium
one rated 2.0% worse, as for release 1.3. The netlist has 78,019 standard
cells (+555, +0.7%) and 23,734.7 µm² (+17.1 µm²), and misses the clock by
192 ps by the estimate. Its choices file ends in the same line as release
1.3's. So release 1.3's settings come close to release 1.3's count but do
not give it exactly. The 555 cells are spread over the units with both signs
(stencil +295, lanes +185, transfer -83), because a change of the source
can make synthesis map much of the logic afresh.

===========  =============  ===========  ==============  ==========  ===============
synthesis    build kept     other build  standard cells  area (µm²)  clock missed by
===========  =============  ===========  ==============  ==========  ===============
release 1.3  high effort    5.0% worse           77,464    23,717.6           142 ps
release 1.4  medium effort  18.9% worse          81,265    23,938.2            89 ps
trial        high effort    2.0% worse           78,019    23,734.7           192 ps
===========  =============  ===========  ==============  ==========  ===============

The areas include the macros, and the clock figures are those of the
synthesis estimate of the layout.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make synth-units`` compared release 1.3's and 1.4's netlists, and a second
run with ``SYNTH_UNITS_MORE=no_choices=build/checks/synth_units/nolike/huntsman_wfr.v``
added the trial. ``make synth-units-fails`` ran the script on release 1.3's
netlist cut off at half its lines, and on a copy with one tie cell of a type
that the cell usage report does not list. It refused both (``synth_units:
FAIL ... (cut short)`` and ``... which has no area ...``). The trial netlist
was not checked for equivalence with the RTL and was not laid out. The unit
figures were not compared with the layout flow's own breakdown, which runs
on placed layouts, and ties in the vote are broken in netlist order, so a
few cells may fall in another unit there.

The grade keeps the patched copy's synthesis. It is the one whose
estimate misses the clock least (89 ps against 142 ps for release 1.3's
build and 192 ps for the trial), and its 81,265 cells fit the floorplan's
bound (11,294 against 11,690 um2). Release 1.3's settings would give
fewer cells but slower logic, which a faster grade can't use.

Rebuild of release 1.3
----------------------

The grade's changes to the shared scripts leave the 1,100 MHz grade as it
was: the settings file sources the grade's file only under ``GRADE=1200``,
the ECO stage's swap target stays 0 ps there, and the clock report and
the own checks read each grade's constraints. In a clean clone of a9481e1,
the first commit that changed the shared scripts, ``make final`` rebuilt
release 1.3's final DEF with the same SHA-256 as release 1.3's recording
run (65d359a)::

  9a58a2f25969df4d315330e9f83d64a370f8790d29ce2d993c8685a558be8381  release 1.3 recording run
  9a58a2f25969df4d315330e9f83d64a370f8790d29ce2d993c8685a558be8381  a9481e1, make final
  9a58a2f25969df4d315330e9f83d64a370f8790d29ce2d993c8685a558be8381  43eb437, make signoff

The grade repeats exactly too. The recording run's clean clone of d279fbc
and the working build gave the same final DEF as attempt 2::

  ff31f30e89032590b5d9fb173c23150fc7ac3456dd76c422ffb02f2283d08d6b  d279fbc, make grade-layout
  ff31f30e89032590b5d9fb173c23150fc7ac3456dd76c422ffb02f2283d08d6b  43eb437, make signoff

Release 1.4's ECO on release 1.3 also repeated in that run (866f7b24 ...
c484, as in release 1.4's recording run).

Release runs
------------

The grade was recorded first, because the record check needs a row for a
level before a whole run can pass (row P3). ``signoff run
signoff/huntsman_wfr_1200.toml --record`` ran in a clean clone of d279fbc
with an empty home, after ``make grade-layout``. Its first run failed only
in its faults check, which could not copy the project for its four faults
because the disk was full (``No space left on device``); 27 checks passed
and the figures were those below. Old run folders were deleted, and the
same command run again in the same clone ended::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       4 of 4 items passed, 33 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS huntsman_wfr_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Its ``runs/signoff.csv`` was committed in 43eb437, the release commit. The
``rtl`` check rests 1,272 of its 47,497 compare points (the lanes' product
registers) on random simulation, as in earlier releases. The lock check is
not applicable in a clone, which has no locked copy beside it; ``signoff
lock`` in the working copy passed.

One ``make signoff`` with its default arguments, in a clean clone of
43eb437 with an empty home, built release 1.3's layout, its views, release
1.4's ECO and its views, and the grade's layout and views, ran the three
levels' sign-off and own checks in 140 minutes, and ended with status 0.
Its last lines for each level::

  PASS  faults       10 of 10 items passed, 162 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS huntsman_wfr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  PASS  faults       1 of 1 items passed, 3 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS huntsman_wfr_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
  PASS  faults       4 of 4 items passed, 16 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS huntsman_wfr_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Every own check of the three levels passed in that run, among them on the
grade's folder::

  clock_report: PASS core_clk insertion 331 ps skew 40 ps, lite_clk insertion 305 ps skew 1 ps
  design_figures: PASS utilization 53.2%, die 1.299:1, core 1.306:1, SLVT 1.6%
  sdc_views: PASS setup/hold ps func ff 170.7/13.4, func ss 16.1/34.2, shift ff 767.6/13.4,
    shift ss 698.4/34.2; at most 2.8 ps from the sign-off (tolerance 8 ps)
  joined_hold: PASS worst hold ps, joined-input timing: ff func 13.4 (alone 13.4), ...
  spare_cells: PASS 31 groups, 15299 registers within 35.1 um of a group (limit 40 um)
  lef_equal: PASS size 254.988 x 196.29, 319 pins, 8 obstruction shapes on M1 M2 M3 M4 M5
    M6 M7 M8, equal in both
  lite_reset_entry: PASS build/huntsman_wfr_eco/src/tb/lite_reset_entry_tb.sv, every run

The recovery figures of the grade were 11,294.1 um2 at the floorplan
(limit 11,690) and 9,498 repair and hold buffers (8,294 repair, 1,204
hold; limit 10,000). The fault runs of the own checks (``make
grade-own-checks-fail``) ran in the working build, where every check
failed on its bad input.

``signoff run signoff/huntsman_wfr_1200.toml --release`` ran alone in a
second clean clone of 43eb437 with an empty home, after ``make
grade-layout`` and once ``make signoff`` had ended, because a release run
beside ``make signoff`` ran out of memory in release 1.4. Its final DEF had
the same SHA-256 (ff31f30e ... 8d6b), and it ended in 38 minutes with
nothing open::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       4 of 4 items passed, 26 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS huntsman_wfr_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

CI (``.ci/run``) passed on a clean clone of 56646c0 with an empty home in
26 minutes, beside the recording run and a layout build, and again on
3962054, the last commit before this line, in 17 minutes with nothing
beside it, each with ``make grade-ci`` at its end. The commits after
56646c0 change documents, the pictures and ``runs/signoff.csv`` only.

What was not run
----------------

The grade was not timed or signed off at 909 ps. The plan's review came
after attempts 1 and 2. Attempts 3 and 4 were stopped after the clock tree,
so their routed timing is unknown. The grade's hold paths were not checked
for margin inside a top level (the views were written one corner a session,
as release 1.4's). The frame latency at five iterations comes from the
workload's first three frames played through the tilt test, not from the
workload test, which takes four iterations only, and its turnaround was
not measured.
