Release 1.2
===========

Release 1.2 rebuilds the block from release 1.1's RTL, which now stands in
rtl/ and the benches with the lite reset change folded in (83c9a8f). It
recovers area and power by implementation alone: synthesis may use the small
cells, placement and repair settings change at the causes that the figures
showed, the scan chains follow the clock leaves, the ECO stage swaps LVT
cells with slack to RVT, and the outline is sized again at 53%. It also
places spare cell groups for a later metal-only ECO. The function does not
change.

Figures below name their run. "Release 1.1" figures come from release 1.1's
own layout, rebuilt from f66dcd0 (``make eco-gds``) with its power taken by
``signoff run signoff/huntsman_wfr_eco.toml --only power`` and the breakdown
of this release's scripts run on it. Trial runs were made from the working
copy of the flow, one change at a time; the release figures come from the
second release run below, on ffaf843.

Release 1.1 broken down
-----------------------

``make breakdown`` (flow/huntsman_wfr/breakdown.tcl and scripts/breakdown.py)
lists every instance of a routed database with its unit and kind, and joins
it with the sign-off's power per instance. Its sums must equal the sign-off's
figures within 0.5%, and did to the last digit in every run here.

.. list-table:: Area by kind, standard cells, um2 (cells); release 1.2 from its second release run
   :header-rows: 1
   :widths: 28 24 24 24

   * - Kind
     - Release 1.1
     - Release 1.2
     - Change
   * - registers
     - 5,623.9 (15,299)
     - 5,644.2 (15,299)
     - +20.3
   * - clock gates
     - 4.1 (7)
     - 4.5 (7)
     - +0.4
   * - clock tree
     - 92.7 (542)
     - 86.1 (436)
     - -6.6
   * - lane multipliers
     - 846.4 (6,829)
     - 770.8 (7,285)
     - -75.6
   * - other logic
     - 6,181.0 (58,198)
     - 5,120.0 (58,309)
     - -1,061.0
   * - repair buffers
     - 760.4 (10,262)
     - 672.2 (7,833)
     - -88.2
   * - hold buffers
     - 250.6 (3,164)
     - 59.4 (918)
     - -191.2
   * - port buffers
     - 29.8 (274)
     - 20.7 (284)
     - -9.1
   * - spare cells
     - 0
     - 31.7 (340)
     - +31.7
   * - standard cells, no taps or fill
     - 13,788.8 (94,575)
     - 12,409.5 (90,711)
     - -1,379.3 (-10.0%)
   * - taps
     - 250.3
     - 246.8
     - -3.5

.. list-table:: Power at SS with the workload's activity, mW; release 1.2 from its second release run
   :header-rows: 1
   :widths: 28 24 24 24

   * - Group or kind
     - Release 1.1
     - Release 1.2
     - Change
   * - clock network (group)
     - 5.669
     - 5.574
     - -0.095
   * - registers (group)
     - 17.472
     - 17.649
     - +0.177
   * - combinational (group)
     - 11.938
     - 9.121
     - -2.817
   * - macros (group)
     - 61.263
     - 61.164
     - -0.099
   * - total, sign-off power_mw
     - 96.341
     - 93.508
     - -2.833
   * - outside the macros
     - 35.078
     - 32.344
     - -2.734
   * - internal (kind)
     - 51.665
     - 49.949
     - -1.716
   * - switching (kind)
     - 12.861
     - 11.858
     - -1.003
   * - leakage (kind)
     - 1.816
     - 1.701
     - -0.115
   * - other logic
     - 8.009
     - 5.532
     - -2.477
   * - lane multipliers
     - 1.065
     - 0.870
     - -0.195
   * - repair buffers
     - 2.588
     - 2.668
     - +0.080
   * - hold buffers
     - 0.268
     - 0.046
     - -0.222

Internal, switching and leakage power leave out power.macro_mw (30 mW).

The macros take 61.2 mW in both: 29.6 mW is the internal power of their
clock pins, which Liberty gives as a flat 1.345 per edge whatever the pins
do, and 30 mW is power.macro_mw, 3 mW each. The registers take 17.5 mW, of
which 15.9 mW is internal power, nearly all of it at the clock pins: the
scan flops see nearly every clock edge in the workload, and the Liberty
energy of SDFHx1's clock pin hardly moves with the clock's slew (0.39 to
0.43 over 5 to 320 ps). Both are set by the RTL and its clocking.

The full tables by unit, from ``make breakdown`` on each layout:

Release 1.1, area by unit and kind, um2 (``make breakdown``):

====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  ====  ==========  ======  ======
unit                  registers  clock gates  clock tree  lane multipliers  other logic  repair buffers  hold buffers  port buffers  spare logic  spare flops  taps  fill/decap  macros     all
====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  ====  ==========  ======  ======
intake                      603            0           0                 0          432              32            27             6            0            0    14       1,460       0   2,576
stencil                   1,448            0           0               198        1,525             132            53             0            0            0    21       4,128       0   7,505
transfer                    971            0           0               106          907             121            25             0            0            0    40       2,891       0   5,060
lanes                     1,136            0           0               495        1,500             161            50             0            0            0    34       4,478       0   7,854
scalar and sequencer        639            0           0                 5          886              61            54             0            0            0    17       2,590       0   4,250
registers and clocks         29            4          93                 0           18               3             6             6            0            0     4         736       0     899
output                      130            0           0                 0          148              34             7            16            0            0    12       1,142       0   1,489
memory read path            667            0           0                43          766             216            29             0            0            0   109       3,113       0   4,943
macros                        0            0           0                 0            0               0             0             0            0            0     0           0  14,045  14,045
all                       5,624            4          93               846        6,181             760           251            30            0            0   250      20,537  14,045  48,621
====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  ====  ==========  ======  ======

Release 1.1, power by unit and kind, mW, with power.macro_mw:

====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  =====  ==========  ======  ======
unit                  registers  clock gates  clock tree  lane multipliers  other logic  repair buffers  hold buffers  port buffers  spare logic  spare flops   taps  fill/decap  macros     all
====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  =====  ==========  ======  ======
intake                    1.785        0.000       0.000             0.000        0.066           0.031         0.009         0.002        0.000        0.000  0.000       0.000   0.000   1.892
stencil                   5.606        0.000       0.000             0.350        3.181           0.589         0.116         0.000        0.000        0.000  0.000       0.000   0.000   9.842
transfer                  1.662        0.000       0.000             0.169        0.870           0.326         0.014         0.000        0.000        0.000  0.000       0.000   0.000   3.042
lanes                     3.992        0.000       0.000             0.503        2.268           0.550         0.065         0.000        0.000        0.000  0.000       0.000   0.000   7.378
scalar and sequencer      1.972        0.000       0.000             0.004        0.517           0.103         0.036         0.000        0.000        0.000  0.000       0.000   0.000   2.632
registers and clocks      0.058        0.054       5.615             0.000        0.004           0.000         0.002         0.002        0.000        0.000  0.000       0.000   0.000   5.735
output                    0.373        0.000       0.000             0.000        0.173           0.124         0.001         0.005        0.000        0.000  0.000       0.000   0.000   0.676
memory read path          2.024        0.000       0.000             0.039        0.930           0.864         0.024         0.000        0.000        0.000  0.000       0.000   0.000   3.882
macros                    0.000        0.000       0.000             0.000        0.000           0.000         0.000         0.000        0.000        0.000  0.000       0.000  61.263  61.263
all                      17.472        0.054       5.615             1.065        8.009           2.588         0.268         0.009        0.000        0.000  0.000       0.000  61.263  96.341
====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  =====  ==========  ======  ======

Release 1.2, second release run, area by unit and kind, um2 (``make breakdown``):

====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  ====  ==========  ======  ======
unit                  registers  clock gates  clock tree  lane multipliers  other logic  repair buffers  hold buffers  port buffers  spare logic  spare flops  taps  fill/decap  macros     all
====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  ====  ==========  ======  ======
intake                      603            0           0                 0          358              42            13             5            2            1    23       1,595       0   2,642
stencil                   1,450            0           0               191        1,317              90             9             0            1            1    22       4,992       0   8,074
transfer                    970            0           0                28          682              75             4             0            1            1    24       2,534       0   4,320
lanes                     1,142            0           0               529        1,370             160             6             0            1            1    39       4,378       0   7,627
scalar and sequencer        640            0           0                11          703              97            18             1            7            5    21       2,144       0   3,648
registers and clocks         29            4          86                 0           17               1             6             5            0            0     4         805       0     957
output                      130            0           0                 0           72              23             1            10            0            0     5         505       0     746
memory read path            679            0           0                11          602             184             3             0            6            4   108       2,541       0   4,140
macros                        0            0           0                 0            0               0             0             0            0            0     0           0  14,045  14,045
all                       5,644            4          86               771        5,120             672            59            21           19           12   247      19,496  14,045  46,197
====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  ====  ==========  ======  ======

Release 1.2, second release run, power by unit and kind, mW, with power.macro_mw:

====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  =====  ==========  ======  ======
unit                  registers  clock gates  clock tree  lane multipliers  other logic  repair buffers  hold buffers  port buffers  spare logic  spare flops   taps  fill/decap  macros     all
====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  =====  ==========  ======  ======
intake                    1.769        0.000       0.000             0.000        0.059           0.119         0.005         0.001        0.000        0.003  0.000       0.000   0.000   1.956
stencil                   5.612        0.000       0.000             0.316        2.423           0.427         0.009         0.000        0.000        0.002  0.000       0.000   0.000   8.790
transfer                  1.641        0.000       0.000             0.040        0.573           0.197         0.002         0.000        0.000        0.002  0.000       0.000   0.000   2.454
lanes                     4.063        0.000       0.000             0.493        1.625           0.628         0.007         0.000        0.000        0.002  0.000       0.000   0.000   6.818
scalar and sequencer      1.966        0.000       0.000             0.011        0.327           0.293         0.018         0.000        0.000        0.015  0.000       0.000   0.000   2.630
registers and clocks      0.057        0.080       5.494             0.000        0.002           0.001         0.000         0.002        0.000        0.000  0.000       0.000   0.000   5.636
output                    0.376        0.000       0.000             0.000        0.016           0.134         0.000         0.002        0.000        0.000  0.000       0.000   0.000   0.529
memory read path          2.130        0.000       0.000             0.009        0.507           0.870         0.003         0.000        0.000        0.012  0.000       0.000   0.000   3.530
macros                    0.000        0.000       0.000             0.000        0.000           0.000         0.000         0.000        0.000        0.000  0.000       0.000  61.164  61.164
all                      17.613        0.080       5.494             0.870        5.532           2.668         0.046         0.005        0.000        0.036  0.000       0.000  61.164  93.508
====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  =====  ==========  ======  ======

Changes, causes and what they moved
-----------------------------------

Each change was judged at placement, the clock tree or global routing before
the next, and the layouts that met timing were taken through routing and a
sign-off run of slack and power (``--only slack,power``).

1. The synthesis cell list (6fbbbf1). Synthesis barred every xp and x1p cell,
   57 of the 132 AO, OA and SIMPLE cells. With them allowed, synthesis gives
   78,579 cells and 23,833.5 um2 with the macros, against 80,524 and
   25,169.4 um2 for release 1.1's RTL under the old list. The standard-cell
   area at the floorplan with the scan swap fell from 12,486 to 11,189 um2,
   and cells with joined inputs from 13,877 to 2,864 (mostly AO32x1 with
   two inputs joined, against AO22 and AOI22 now). The first layout with the
   old placement settings missed at global routing (-43 ps): setup repair
   had strung INVxp33 buffers along long wires, 110 ps a stage.

2. Placement without the placer's own repair passes, and setup repair
   without the weakest inverters and the delay cells (fc36abe). Kept, the
   placer's passes added about 11,000 rebuffers (11,978 in the first trial)
   before the cells had their places. Without them but with the weak cells
   the placement missed by 28.5 ps; with INVxp* and HB* barred from setup
   repair it met by +29.8 ps with 87,448 cells and 12,056 um2, and 7,497
   repair buffers, against 90,710 cells before.

3. Scan chains stitched again by clock leaf after the tree, and the delay
   cells for hold repair (fc36abe). Chains stitched by place crossed from one
   clock leaf to another 9,365 times, and each crossing is a QN-to-SI hold
   path between two leaves' arrivals. Grouped by leaf, the first release run has
   525 crossings (8,362 before the restitch), and hold repair at the tree
   added 288 buffers, against 1,065 without both changes. Release 1.1 had
   3,164 hold buffers, 2,319 of them on scan inputs (scripts/buffer_ends.py);
   release 1.2 has 972: 334 end mostly on register D pins, 286 on scan inputs, 177 on macro pins, 75 on the scan enable's tree, 100 elsewhere.

4. Two rounds of repair on global routes (fc36abe). After one round the
   slack was -50.7 ps: the nets that the round changed are routed again only
   at its end, and a few took detours through the macro channels (the worst
   from u_solver.u_sequencer.tag_a_mem_d[6] at (114, 104) through mux logic
   at (101, 187) to pointwise_a[17] at (129, 91)). A second round on the new
   routes reached +11.9 ps. The first release run needed one round (+9.1 ps).

5. The scan outputs' port buffers (fc36abe). With the small cells allowed,
   synthesis drove the eight tied-off scan outputs through HB1xp67 port
   buffers, which stitching left unconnected; the breakdown found them as
   cells of no unit. Stitching now removes them (8 in each release run).

6. Spare flops protected (fc36abe). The first full run resized one spare
   flop to SDFHx2; the spare-cell check now fails a spare that differs from
   its kind in the other groups, and the flops are dont_touch except while
   the tree builder connects them.

7. The fanout cap (b543b33). The flow capped a net at 24 loads, a figure of
   its own: neither Liberty nor the constraints limit fanout. The scan enable,
   with 15,300 loads, took 1,046 buffers under it. At 64 it takes 282, and
   repair and hold buffers fell from 10,878 to 8,484 on the same placement
   settings.

8. Power recovery by threshold voltage in the ECO stage (fc36abe, b543b33).
   LVT cells whose worst setup slack exceeds 150, 100 and 60 ps go to RVT,
   and swapped cells on, beside or feeding any path that falls under the
   target are put back. Between the first full run and the run with it at a
   10 ps aim (which also had changes 5 and 6) power went from 93.54 to
   93.16 mW and sign-off setup from +25.9 to +15.3 ps, so
   the aim is now 15 ps or the slack before recovery, whichever is lower.
   In the first release run it swapped 13,952 cells, 647 of them flops (the
   first round of 1,731 was put back whole, see below). In the second
   release run it swapped none: the slack before recovery, 6.9 ps in the
   router's timing, set the aim, and in each round a path fell a hair under
   it with no swapped cell on or beside it, so each round was put back
   whole (1,952, 6,356 and 9,932 cells).

9. Hand-off parasitics extracted as the sign-off extracts (e888fed, edbc87c).
   The first release run failed the own check sdc_views: the handed-off
   functional SDC in a plain OpenSTA session read 11.8 ps of SS setup slack
   against the sign-off's 22.4 ps. The same session on the sign-off's own
   parasitics read 22.4 ps exactly, so the constraints were right and the
   parasitics differed. The router's extraction of that run's DEF carries
   148.9 pF over the 95,424 nets that both files hold, OpenROAD's with the
   same rules and the kit's via resistances 138.1 pF (0.81 against 1.46
   million coupling capacitors), and the router's file was the one handed
   off. ``make views`` now extracts the final DEF in OpenROAD
   (flow/huntsman_wfr/handoff_parasitics.tcl); the file equals the
   sign-off's to the last digit on that layout, and the Liberty views and
   the clock report read it. The layout stages keep the router's
   extraction, which is the more pessimistic for setup: the final stage's
   own report reads 6.9 ps of setup slack where the sign-off reads 27.3 ps
   on the second release run.

10. Scan chains start behind their scan input's port buffer (cf8a5ab). With
    the new parasitics, liberty_views failed instead: the SS view's setup
    and hold at ``scan_in[7]`` differed from flat timing by 6.3 and 5.4 ps
    (tolerance 5), the hold on the optimistic side. The pin drove 15 fF of
    wire straight to a repair buffer 88 um away and on to the chain's first
    flop 180 um from the scan pins: the restitch by clock leaf had hung each
    chain on the port's own net, which left the scan inputs' port buffers
    idle, and they were removed. Chains now start behind the port buffer,
    and the three scan inputs that placement's repair had buffered, which
    buffer_ports therefore skipped, get one at the pin. The views then
    agree with flat timing within 2.0 ps at SS and 2.1 ps at FF. The change
    moved repair at the tree onto another course (2,279 buffers inserted
    and 1,217 removed, against 497 and 723), so the second release run has
    583 more cells than the first (90,711), 8,751 repair and hold buffers
    (7,833 and 918, from 8,489), 0.41 mW more power (93.508 mW: 0.37 of it
    combinational) and 4.9 ps more setup slack (+27.3 ps). No setting was
    changed to steer that course back.

.. list-table:: Trial and release runs, sign-off figures (``--only slack,power`` unless marked)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Run
     - Power mW
     - Setup ps
     - Hold ps
     - Repair and hold buffers
     - Kept
   * - release 1.1 (its release run; power rebuilt here)
     - 96.34
     - +24.8
     - +12.6
     - 13,426
     - n/a
   * - changes 1 to 4, first full run
     - 93.54
     - +25.9
     - +8.6
     - about 9,900
     - yes
   * - C: flops kept at x1 in repair (SDFHx2 to x4 barred)
     - 93.26
     - +25.0
     - +10.0
     - 10,778
     - no
   * - changes 5 and 6, RVT recovery at a 10 ps aim
     - 93.16
     - +15.3
     - +13.9
     - 10,878
     - aim raised
   * - change 7 (fanout cap 64), recovery at 10 ps
     - 93.07
     - +17.9
     - +14.1
     - 8,484
     - yes
   * - first release run (1501fe9), whole sign-off
     - 93.10
     - +22.4
     - +13.9
     - 8,489
     - views failed
   * - second release run (ffaf843), whole sign-off
     - 93.51
     - +27.3
     - +14.1
     - 8,751
     - release

Flops kept at x1 (run C) saved 0.58 mW of register power, since an SDFHx4
takes about twice the clock-pin power of an SDFHx1, but repair then added
1,900 more buffers, which took 0.48 mW back; the bar was not kept.

Cells barred, and why
---------------------

Synthesis bars only the flops that have no scan twin (DFFHQx4, the latches
and the flops of other kinds), so that every register maps to DFFHQN and
swaps to SDFH. Every xp and x1p cell is allowed. The stock list bars them,
as pin access at detailed routing is the usual reason; the release layout
holds 49,093 instances of them and routes with no violation at the router, at the
sign-off's routing check and at its DRC, so none is barred for that.

Repair bars SLVT (the specification caps SLVT at a quarter of the cells and
repair would swap most cells to it), and setup repair bars INVxp33, INVxp67
and the delay cells HB*, which it strung along long wires that then missed
by up to 60 ps at global routing. Hold repair frees the delay cells and
takes them first.

Vt and the clock tree
---------------------

Registers and clock gates are not all LVT: repair turns registers with slack
to RVT (12,595 SDFHx1_R against 517 SDFHx1_L in the first full run), and the
ECO stage turns more. At the workload an RVT flop takes about three quarters
of the power of an LVT one of its size (SDFHx1 1.07 against 1.44 uW, SDFHx4
2.07 against 2.69 uW, first full run). The swap costs setup slack: the
recovery at a 10 ps aim cost 10.6 ps of sign-off setup for 0.38 mW.

The clock buffers and gates stay LVT. RVT buffers have about 8 to 14% less
internal power in the slow corner's tables, and the tree's buffers take
about 1.4 mW of internal power, so RVT would save about 0.15 mW; they are
also slower, and the core clock's insertion delay, 340 ps at the clock tree
stage and 312 ps routed in the first release run (316 ps in the second, on
the hand-off parasitics) against a 350 ps limit, has no
room for them.

``make clock-cost`` lists the clock tree by level with the sign-off's power
of its drivers. In the first release run:

::

    level drivers                                    nets   flops macros  cells   wire_um internal_uW switching_uW
    0     1 port                                        1       0      0      1        75       0.0       0.0
    1     1 BUFx16f_L                                   1       0      0      1       121       7.0       7.2
    2     1 BUFx12f_L                                   1       0      0      2         1       5.5       3.1
    3     1 BUFx4f_L, 1 ICGx8DC_SL                      2       0      0      5       176       6.0      13.0
    4     3 BUFx8_L, 1 ICGx2_SL, 1 BUFx12f_L            5       0      0     15       415      17.6      38.1
    5     3 BUFx4f_L, 1 BUFx16f_L, 10 BUFx12f_L, 1 ICGx8DC_SL     15       0      0     28       651      73.1      65.0
    6     1 BUFx8_L, 24 BUFx12f_L, 2 ICGx8DC_SL, 1 ICGx6p67DC_SL     28       0      0    337      3496     131.8     401.7
    7     162 BUFx12f_L, 18 BUFx8_L, 157 BUFx4f_L     337   13454     10     51     15115    1128.3    3404.9
    8     18 BUFx4f_L, 1 ICGx8DC_SL, 32 BUFx12f_L      51    1818      0      3      1788      70.1     167.5
    9     3 BUFx4f_L                                    3      61      0      0        53       2.8       7.5
    clock tree: 444 nets, 15333 register clock pins, 21891 um of routed wire, drivers 1442.2 uW internal and 4108.0 uW switching

Nearly all of the clock network's power is switching at the leaves: 15,333
register clock pins of 0.45 fF each make about 6.9 pF, against about
4 pF of routed clock wire (21,891 um at about 0.2 fF/um, an estimate). The tree's buffers, levels and wire could
lose a few tenths of a mW at most; the registers' own clock pins, 15.9 mW of
internal power, and the macros' clock pins, 29.6 mW, are out of their reach.

The targets against release 1.1
-------------------------------

Release 1.2's figures are those of its second release run (ffaf843).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (1.0 where marked)
     - Target
     - Release 1.2
   * - power, sign-off figure, workload at SS
     - 96.3 mW (35.0 outside the macros)
     - at most 91.0 mW
     - 93.5 mW (32.3 outside the macros): missed, pending; 93.1 mW in the first release run
   * - standard-cell area at the floorplan, with the scan swap, no taps or spares
     - 12,486 um2 (1.0)
     - at most 11,500 um2
     - 11,189.4 um2 (make recovery-figures)
   * - buffers that repair and hold fixing add
     - about 13,280 (1.0); 13,426 in 1.1
     - at most 9,000
     - 8,751: 7,833 repair, 918 hold (make recovery-figures)
   * - die area
     - 52,524 um2
     - what 53% gives, at most 52,524 um2
     - 50,052 um2 at 53.0% (goal max 50,053)
   * - setup slack, func, SS
     - +24.8 ps
     - at least +15 ps
     - +27.3 ps (TT +158.3, FF +213.8)
   * - hold slack, FF
     - +12.6 ps
     - at least +10 ps
     - +14.1 ps (TT +23.0, SS +35.1)
   * - spare-cell groups
     - 0
     - at least 20
     - 34, every register within 33.0 um (make spare-cells)
   * - cells with joined inputs
     - 13,877
     - reported
     - 2,873 (scripts/buffer_ends.py)
   * - insertion delay, core_clk / lite_clk
     - 312 / 289 ps
     - 350 / 420 ps
     - 316 / 304 ps, skew 33 / 2 ps (clock_report)
   * - IR drop
     - 1.41%
     - 3%
     - 1.34% (8.45 mV), estimate
   * - SLVT share
     - 0.7%
     - 25%
     - 1.5%
   * - coverage, mutants
     - 98.7 / 97.8%, 93.3 / 75.0%
     - sign-off bars
     - 98.7 / 97.8%, 93.3 / 75.0%
   * - latency, turnaround
     - 27,966 / 30 cycles
     - 33,000 / 33
     - 27,966 / 30 cycles
   * - DRC, router violations
     - 0 / 0
     - 0
     - 0 / 0

Power: three attempts
---------------------

The power target is missed. The three attempts were: the cell list, repair
settings and scan order (changes 1 to 4: 96.3 to 93.5 mW), flops kept at x1
(run C: -0.3 mW, not kept), and RVT recovery in the ECO stage with the fanout
cap (93.5 to 93.1 mW). The second release run, with the scan inputs' port
buffers restored (change 10), reads 93.5 mW, the release figure; 93.1 mW
stays the best seen. What limits it: registers and macros take 78.8 mW of
the 91.0 mW, set by the RTL's clocking, and the clock tree and all logic
take the rest, about 14.7 mW, of which at most a few tenths are within reach
of Vt, sizing or tree settings. Reaching 91 mW needs about 2 mW off the
registers' clock pins, which means gating register banks that hold their
value, a change of the RTL and its clock gates, which stand behind
wfr_clock_gate, and so a later release. Synthesis can infer clock gates, but
that puts clock gates into the netlist that the RTL does not hold, and a
level of gates in the tree that the core clock's insertion limit has no room
for; it was not tried. The goal stays in the pending list with the release
figure.

Spare cells
-----------

``make spare-cells`` on the second release run's final DEF (group centre, the largest distance of a cell from it, and the cells):

::

    group       x um    y um  spread  cells
    g00         22.4    15.5     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g01         64.2    15.5     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g02        106.0    15.5     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g03        147.7    15.5     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g04        189.5    15.5     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g05        231.3    15.5     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g06         22.4    42.3     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g07         64.1    42.3     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g08        105.9    42.3     1.8  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g09        147.7    42.1     2.0  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g10        189.5    42.2     1.9  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g11        231.3    42.3     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g12         22.4    69.0     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g13         64.2    69.0     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g14        106.0    69.0     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g15        147.8    69.1     1.6  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g16        189.6    69.0     1.6  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g17        231.3    69.0     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g18         22.4    95.6     1.6  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g19         64.2    95.7     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g20        106.0    95.8     1.6  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g21        147.7    95.7     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g22        189.5    95.8     1.9  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g23        231.3    95.7     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g24        205.5   193.1     1.1  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g25         48.8   193.4     1.9  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g26        129.0   175.6     1.6  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g27         77.1   147.9     1.2  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g28        176.6   148.6     1.9  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g29        228.3   146.5     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g30         25.3   149.5     1.6  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g31        128.9   133.4     1.0  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g32         99.8   192.8     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g33        176.9   189.5     1.5  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    34 groups, 340 cells, 31.7 um2: 34 AO22x1_ASAP7_75t_R, 34 BUFx2_ASAP7_75t_R, 68 INVx1_ASAP7_75t_R, 68 NAND2xp5_ASAP7_75t_R, 68 NOR2xp33_ASAP7_75t_R, 34 SDFHx1_ASAP7_75t_R, 34 TIELOx1_ASAP7_75t_R
    15299 registers, the farthest 33.0 um from a group: u_intake.partial_row\[15\]\[20\]$_DFFE_PP_ at 47.7 124.3, nearest g19

The groups are named ``spare_gNN_*``: ``get_cells spare_g07_*`` finds one group and ``get_cells spare_*_flop*`` every spare flop. Groups g00 to g23 stand on a grid of six columns and four rows below the macro row; g24 to g33 were added at the registers farthest from every group, up the channels and in the north corners. The spare flops are SDFHx1 on the stall-gated clock in the scan chains, for the reasons in the plan's section Spare cells.

The outline
-----------

The outline was sized from the synthesized netlist as the plan's section Area
and outline derives it: cells with the scan swap 11,189 um2, taps 247 um2,
spare cells estimated at 20 um2 and the macros 14,045 um2 at 53% give a
core of 48,121 um2, 711 rows of 0.27 um (191.970 um) by 4,642 sites of 0.054
um (250.668 um), and with the 2.16 um margin a die of 254.988 x 196.290 um,
50,052 um2 (1.299:1), against 261.468 x 200.880 um (52,524 um2) for releases
1.0 and 1.1. The die area saved is 2,472 um2 (4.7%). The floorplan gives
53.0% (floorplan log of both release runs). The pins are placed by the same
queries on the new edges, the macro row keeps its 10 um pin channels, and
the gaps between pairs shrink from 9.99 to 8.37 um. The global routes of the
first release run leave 0.6% of the die above 100% of what detailed routing can
fill, with every gcell edge still having free tracks, at the channels' mouths
below the macro row as before (congestion map below), so the row stays.

.. image:: release-1.2-layout.png
   :width: 600

.. image:: release-1.2-congestion.png
   :width: 600

The release runs
----------------

First release run (1501fe9). One ``make signoff`` with its default arguments
in a clean clone (/var/cache, an empty home, 53 minutes) gave SIGNOFF OPEN:
27 checks passed; open were the power goal (93.101 mW) and the record, whose
figures had moved with the new outline (both on the pending list). Every own
check passed but sdc_views (func SS setup 11.8 ps in a plain session against
the sign-off's 22.4 ps, 10.6 ps apart against 8). A run with ``--record`` in
the same clone wrote runs/signoff.csv (b6390a8) and the record's pending row
was removed. Its cause, found afterwards, and the fix that followed are
changes 9 and 10 above; those changes made a second release run necessary.

Second release run (ffaf843). One ``make signoff`` with its default
arguments in a clean clone (/var/cache, an empty home, 49 minutes). Its final
DEF equals that of main's build of the same commit byte for byte. The
sign-off command's last lines:

::

    PASS  rtl          7 of 7 items passed, 1694 s
            note: not a full proof: 1268 of 47490 compare points rest on 20000 random cycles (...)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 93.508 (at most 91) [open: 93.1 mW against 91.0 in the runs so far: ...]
    PASS  faults       7 of 7 items passed, 154 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=27966 bench_turnaround_cycles=30 synth_cells=78569 die_area_um2=50052 core_area_um2=48121 cell_area_um2=12410 wire_length_um=8.2257e+05 power_mw=93.508 period_ns=0.909 setup_slack_ns=0.027295 hold_slack_ns=0.014126 timed_endpoints=64336 exceptions=10 excepted_endpoints=8 max_delays_ns=0.909
    SIGNOFF OPEN huntsman_wfr (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels

The one open item is the power goal, on the pending list (its row's reason
still quoted the first run's 93.1 mW; it now gives 93.5). The record passed
against the first run's figures, all within 2%. The lock check read no shared
lock from the clone's folder; in the working copy ``signoff lock`` gave LOCK
PASS. Every one of the project's own checks passed, and ``make signoff``
ended with status 0:

::

    scan_shift_sim PASS 8 chains, 15333 flops, lengths 1916 to 1917
    reset_x_sim PASS rtl: 17 control outputs known for 1000 cycles after reset; synth: 17 control outputs known for 1000 cycles after reset; layout: 17 control outputs known for 1000 cycles after reset
    clock_report: PASS core_clk insertion 316 ps skew 33 ps, lite_clk insertion 304 ps skew 2 ps
    design_figures: PASS utilization 53.0%, die 1.299:1, core 1.306:1, SLVT 1.5%
    lite_reset_entry: PASS tb/lite_reset_entry_tb.sv, every run
    lef_views: PASS 254.988 x 196.290 um, 317 signal pins and 2 supply pins (42 shapes on M9), obstructions on M1+M2+M3+M4+M5+M6+M7+M8, the same in LEF, DEF and GDS
    liberty_views: PASS ff within 2.1 ps of flat, budget slack setup 214.6 hold 15.7 ps, ss within 2.0 ps of flat, budget slack setup 51.1 hold 57.2 ps (tolerance 5 ps)
    sdc_views: PASS setup/hold ps func ff 213.6/14.1, func ss 27.3/35.1, shift ff 843.9/14.1, shift ss 776.3/35.1; at most 0.3 ps from the sign-off (tolerance 8 ps)
    joined_hold: PASS worst hold ps, joined-input timing: ff func 14.5 (alone 14.5), ff shift 14.5 (alone 14.5), tt func 23.4 (alone 23.4), tt shift 23.4 (alone 23.4), ss func 35.3 (alone 35.3), ss shift 35.3 (alone 35.3); 6 of 6 sessions, 0.1 min
    standard-cell area at the floorplan: 11,189.4 um2 in 78,569 cells, at most 11,500 um2 (taps, fill and spares left out)
    buffers that repair and hold fixing add: 8,751 (7,833 repair, 918 hold), at most 9,000
    recovery_figures: PASS
    spare_cells: PASS 34 groups, 15299 registers within 33.0 um of a group (limit 40 um)

The equivalence of the placed netlist with the RTL is unchanged by changes 9
and 10, which act after placement; CI proves it on every commit.

Release run. In the same clone, ``signoff run signoff/huntsman_wfr.toml
--release`` was started after the default run. Its checks up to goals read as
in the default run; goals fails there (FAIL in place of OPEN), because a
release run allows nothing open, and the power goal is. Its faults check,
with the fault that is planted only at a release, had not ended when this
record was written, so the run's last line is not quoted here. The figures
were not written with ``--record``: the record check passed against the first
run's figures (all 17 within 2%), and a recording run is a whole run of its
own, which did not fit in the time.

``.ci/run`` on a clean clone of ffaf843 with an empty home passed in 9.4
minutes.

What was estimated or not run
-----------------------------

- The hand-off folder of the second release run holds the integration notes
  as of ffaf843, whose power and IR figures were still release 1.0's; the
  notes committed after it carry the second run's figures.

- Power and IR drop rest on the macro's typical-only view and power.macro_mw,
  and the activity comes from a run without cell delays, so glitch power is
  left out (the sign-off's notes).
- The trial runs were judged with ``--only slack,power`` (and ``clocks``
  once), not whole sign-offs; only the release runs are whole ones.
- Release 1.1's breakdown is of its layout rebuilt from f66dcd0 here, not of
  the database of its release run; its power, 96.341 mW, equals the recorded
  figure.
- The reason the stock list bars the small cells was not shown to hold
  here: no layout failed with them, so none is barred.
- Synthesis with inferred clock gates was not tried (see Power).
- The ECO stage's recovery put back the whole first round in the first
  release run (1,731 cells), and every round in the second, which therefore
  has no RVT recovery at all: a swapped cell moved a path by a hair under the
  slack it started from, with no swapped cell next to it. The aim was the
  router's slack before recovery (6.9 ps), which the sign-off reads as
  27.3 ps. Most of the second run's 0.41 mW over the first is likely this,
  though no run has separated it. Judging the recovery on parasitics
  extracted as the sign-off extracts, or putting back only the cone of the
  late path, are the next steps; neither was run.
- flow/huntsman_wfr/functional_eco.tcl skips spare cells in its sweep of unread gates, but
  has not been run on a layout with spares.
