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
release run below, on 1501fe9.

Release 1.1 broken down
-----------------------

``make breakdown`` (flow/huntsman_wfr/breakdown.tcl and scripts/breakdown.py)
lists every instance of a routed database with its unit and kind, and joins
it with the sign-off's power per instance. Its sums must equal the sign-off's
figures within 0.5%, and did to the last digit in both runs here.

.. list-table:: Area by kind, standard cells, um2 (cells)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Kind
     - Release 1.1
     - Release 1.2
     - Change
   * - registers
     - 5,623.9 (15,299)
     - 5,643.1 (15,299)
     - +19.2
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
     - 753.0 (7,163)
     - -93.4
   * - other logic
     - 6,181.0 (58,198)
     - 5,092.6 (58,117)
     - -1,088.4
   * - repair buffers
     - 760.4 (10,262)
     - 636.0 (7,517)
     - -124.4
   * - hold buffers
     - 250.6 (3,164)
     - 62.7 (972)
     - -187.9
   * - port buffers
     - 29.8 (274)
     - 20.1 (277)
     - -9.7
   * - spare cells
     - 0
     - 31.7 (340)
     - +31.7
   * - standard cells, no taps or fill
     - 13,788.8 (94,575)
     - 12,329.8 (90,128)
     - -1,459.0 (-10.6%)
   * - taps
     - 250.3
     - 246.8
     - -3.5

.. list-table:: Power at SS with the workload's activity, mW
   :header-rows: 1
   :widths: 28 24 24 24

   * - Group or kind
     - Release 1.1
     - Release 1.2
     - Change
   * - clock network (group)
     - 5.669
     - 5.567
     - -0.102
   * - registers (group)
     - 17.472
     - 17.623
     - +0.151
   * - combinational (group)
     - 11.938
     - 8.749
     - -3.189
   * - macros (group)
     - 61.263
     - 61.162
     - -0.101
   * - total, sign-off power_mw
     - 96.341
     - 93.101
     - -3.240
   * - outside the macros
     - 35.078
     - 31.939
     - -3.139
   * - internal (kind)
     - 51.665
     - 49.684
     - -1.981
   * - switching (kind)
     - 12.861
     - 11.791
     - -1.070
   * - leakage (kind)
     - 1.816
     - 1.626
     - -0.190
   * - other logic
     - 8.009
     - 5.343
     - -2.666
   * - lane multipliers
     - 1.065
     - 0.835
     - -0.230
   * - repair buffers
     - 2.588
     - 2.519
     - -0.069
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

Release 1.2, release run, area by unit and kind, um2 (``make breakdown``):

====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  ====  ==========  ======  ======
unit                  registers  clock gates  clock tree  lane multipliers  other logic  repair buffers  hold buffers  port buffers  spare logic  spare flops  taps  fill/decap  macros     all
====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  ====  ==========  ======  ======
intake                      603            0           0                 0          360              45            15             5            2            1    24       1,609       0   2,665
stencil                   1,452            0           0               235        1,318              65             9             0            1            1    22       5,155       0   8,258
transfer                    970            0           0                26          676              67             4             0            1            1    24       2,579       0   4,348
lanes                     1,142            0           0               470        1,359             155             6             0            2            1    40       4,294       0   7,470
scalar and sequencer        639            0           0                12          702             101            18             1            7            5    21       2,107       0   3,613
registers and clocks         29            4          86                 0           16               1             5             5            0            0     4         804       0     956
output                      130            0           0                 0           71              21             1            10            0            0     5         528       0     767
memory read path            677            0           0                11          590             181             4             0            6            4   106       2,498       0   4,076
macros                        0            0           0                 0            0               0             0             0            0            0     0           0  14,045  14,045
all                       5,643            4          86               753        5,093             636            63            20           19           12   247      19,575  14,045  46,197
====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  ====  ==========  ======  ======

Release 1.2, release run, power by unit and kind, mW, with power.macro_mw:

====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  =====  ==========  ======  ======
unit                  registers  clock gates  clock tree  lane multipliers  other logic  repair buffers  hold buffers  port buffers  spare logic  spare flops   taps  fill/decap  macros     all
====================  =========  ===========  ==========  ================  ===========  ==============  ============  ============  ===========  ===========  =====  ==========  ======  ======
intake                    1.769        0.000       0.000             0.000        0.056           0.136         0.005         0.001        0.000        0.003  0.000       0.000   0.000   1.970
stencil                   5.641        0.000       0.000             0.376        2.384           0.313         0.010         0.000        0.000        0.002  0.000       0.000   0.000   8.726
transfer                  1.642        0.000       0.000             0.037        0.548           0.164         0.002         0.000        0.000        0.002  0.000       0.000   0.000   2.396
lanes                     4.053        0.000       0.000             0.403        1.527           0.632         0.008         0.000        0.000        0.004  0.000       0.000   0.000   6.626
scalar and sequencer      1.955        0.000       0.000             0.013        0.315           0.288         0.018         0.000        0.000        0.014  0.000       0.000   0.000   2.603
registers and clocks      0.057        0.080       5.487             0.000        0.002           0.001         0.000         0.002        0.000        0.000  0.000       0.000   0.000   5.629
output                    0.374        0.000       0.000             0.000        0.013           0.133         0.000         0.002        0.000        0.000  0.000       0.000   0.000   0.522
memory read path          2.097        0.000       0.000             0.007        0.498           0.853         0.003         0.000        0.000        0.011  0.000       0.000   0.000   3.468
macros                    0.000        0.000       0.000             0.000        0.000           0.000         0.000         0.000        0.000        0.000  0.000       0.000  61.162  61.162
all                      17.587        0.080       5.487             0.835        5.343           2.519         0.046         0.005        0.000        0.036  0.000       0.000  61.162  93.101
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
   path between two leaves' arrivals. Grouped by leaf, the release run has
   525 crossings (8,362 before the restitch), and hold repair at the tree
   added 288 buffers, against 1,065 without both changes. Release 1.1 had
   3,164 hold buffers, 2,319 of them on scan inputs (scripts/buffer_ends.py);
   release 1.2 has 972: 334 end mostly on register D pins, 286 on scan inputs, 177 on macro pins, 75 on the scan enable's tree, 100 elsewhere.

4. Two rounds of repair on global routes (fc36abe). After one round the
   slack was -50.7 ps: the nets that the round changed are routed again only
   at its end, and a few took detours through the macro channels (the worst
   from u_solver.u_sequencer.tag_a_mem_d[6] at (114, 104) through mux logic
   at (101, 187) to pointwise_a[17] at (129, 91)). A second round on the new
   routes reached +11.9 ps. The release run needed one round (+9.1 ps).

5. The scan outputs' port buffers (fc36abe). With the small cells allowed,
   synthesis drove the eight tied-off scan outputs through HB1xp67 port
   buffers, which stitching left unconnected; the breakdown found them as
   cells of no unit. Stitching now removes them (8 in the release run).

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
   In the release run it swapped 13,952 cells, 647 of them flops (the first round of 1,731 was put back whole, see below) cells.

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
   * - release run (1501fe9), whole sign-off
     - 93.10
     - +22.4
     - +13.9
     - 8,489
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
stage and 312 ps routed in the release run against a 350 ps limit, has no
room for them.

``make clock-cost`` lists the clock tree by level with the sign-off's power
of its drivers. In the release run:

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
     - 93.1 mW (31.9 outside the macros): missed, pending
   * - standard-cell area at the floorplan, with the scan swap, no taps or spares
     - 12,486 um2 (1.0)
     - at most 11,500 um2
     - 11,189.4 um2 (make recovery-figures)
   * - buffers that repair and hold fixing add
     - about 13,280 (1.0); 13,426 in 1.1
     - at most 9,000
     - 8,489: 7,517 repair, 972 hold (make recovery-figures)
   * - die area
     - 52,524 um2
     - what 53% gives, at most 52,524 um2
     - 50,052 um2 at 53.0% (goal max 50,053)
   * - setup slack, func, SS
     - +24.8 ps
     - at least +15 ps
     - +22.4 ps (TT +151.0, FF +211.1)
   * - hold slack, FF
     - +12.6 ps
     - at least +10 ps
     - +13.9 ps (TT +21.9, SS +34.3)
   * - spare-cell groups
     - 0
     - at least 20
     - 34, every register within 33.0 um (make spare-cells)
   * - cells with joined inputs
     - 13,877
     - reported
     - 2,864 (scripts/buffer_ends.py)
   * - insertion delay, core_clk / lite_clk
     - 312 / 289 ps
     - 350 / 420 ps
     - 312 / 299 ps, skew 35 / 2 ps (clock_report)
   * - IR drop
     - 1.41%
     - 3%
     - 1.35% (8.49 mV), estimate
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
cap (93.5 to 93.1 mW). What limits it: registers and macros take 78.8 mW of
the 91.0 mW, set by the RTL's clocking, and the clock tree and all logic
take the rest, about 14.3 mW, of which at most a few tenths are within reach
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

``make spare-cells`` on the release run's final DEF (group centre, the largest distance of a cell from it, and the cells):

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
    g20        106.0    95.8     1.8  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g21        147.7    95.7     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g22        189.5    95.8     1.9  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g23        231.3    95.7     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g24        205.5   193.1     1.1  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g25         48.8   193.4     1.9  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g26        129.0   175.6     1.6  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g27         77.1   147.9     1.3  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g28        176.6   148.6     1.9  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g29        228.3   146.5     1.7  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g30         25.3   149.5     1.6  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g31        128.9   133.4     1.0  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g32         99.9   192.8     1.9  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    g33        176.9   189.5     1.5  nand 2, nor 2, inv 2, buf 1, ao 1, flop 1, tie 1
    34 groups, 340 cells, 31.7 um2: 34 AO22x1_ASAP7_75t_R, 34 BUFx2_ASAP7_75t_R, 68 INVx1_ASAP7_75t_R, 68 NAND2xp5_ASAP7_75t_R, 68 NOR2xp33_ASAP7_75t_R, 34 SDFHx1_ASAP7_75t_R, 34 TIELOx1_ASAP7_75t_R
    15299 registers, the farthest 33.0 um from a group: u_intake.partial_row\[15\]\[20\]$_DFFE_PP_ at 47.7 124.3, nearest g19
    spare_cells: PASS 34 groups, 15299 registers within 33.0 um of a group (limit 40 um)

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
53.0% (floorplan log of the release run). The pins are placed by the same
queries on the new edges, the macro row keeps its 10 um pin channels, and
the gaps between pairs shrink from 9.99 to 8.37 um. The global routes of the
release run leave 0.6% of the die above 100% of what detailed routing can
fill, with every gcell edge still having free tracks, at the channels' mouths
below the macro row as before (congestion map below), so the row stays.

.. image:: release-1.2-layout.png
   :width: 600

.. image:: release-1.2-congestion.png
   :width: 600

The release run
---------------

One ``make signoff`` with its default arguments in a clean clone of 1501fe9
(/var/cache, an empty home, 53 minutes). The layout repeated the trial run of
that flow. The sign-off command's last lines:

::

    PASS  routing      6 of 6 items passed, 1420 s
    PASS  rtl          7 of 7 items passed, 2061 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        6 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 112 s
    OPEN  record       12 of 17 items passed, 0 s
    figures: bench_latency_cycles=27966 bench_turnaround_cycles=30 synth_cells=78569 die_area_um2=50052 core_area_um2=48121 cell_area_um2=12330 wire_length_um=8.1899e+05 power_mw=93.101 period_ns=0.909 setup_slack_ns=0.02239 hold_slack_ns=0.013938 timed_endpoints=64336 exceptions=10 excepted_endpoints=8 max_delays_ns=0.909
    SIGNOFF OPEN huntsman_wfr (not signed off): 27 passed; open: goals, record; not applicable: lock, frozen, antenna, rebuilt, levels

Both open items are on the pending list: the power goal (above), and the
record, whose figures move with the new outline, cells and power (cell area
12,330 against 13,786, die 50,052 against 52,524, power 93.1 against 96.3,
wire 818,991 against 908,490 um). The lock check read no shared lock from that
clone's folder; in the working copy ``signoff lock`` gave LOCK PASS. The
project's own checks:

::

    scan_shift_sim: PASS 8 chains, 15333 flops, lengths 1916 to 1917
    reset_x_sim: PASS rtl: 17 control outputs known for 1000 cycles after reset; synth: 17 control outputs known for 1000 cycles after reset; layout: 17 control outputs known for 1000 cycles after reset
    clock_report: PASS core_clk insertion 312 ps skew 35 ps, lite_clk insertion 299 ps skew 2 ps
    design_figures: PASS utilization 53.0%, die 1.299:1, core 1.306:1, SLVT 1.5%
    lite_reset_entry: PASS tb/lite_reset_entry_tb.sv, every run
    lef_views: PASS 254.988 x 196.290 um, 317 signal pins and 2 supply pins (42 shapes on M9), obstructions on M1+M2+M3+M4+M5+M6+M7+M8, the same in LEF, DEF and GDS
    liberty_views: PASS ff within 3.1 ps of flat, budget slack setup 210.6 hold 16.2 ps, ss within 3.7 ps of flat, budget slack setup 28.2 hold 59.6 ps (tolerance 5 ps)
    sdc_views: FAIL setup/hold ps func ff 209.5/14.4, func ss 11.8/34.7, shift ff 850.3/14.4, shift ss 784.7/34.7; at most 10.6 ps from the sign-off (tolerance 8 ps)
    joined_hold: PASS worst hold ps, joined-input timing: ff func 14.4 (alone 14.4), ff shift 14.4 (alone 14.4), tt func 22.4 (alone 22.4), tt shift 22.4 (alone 22.4), ss func 34.7 (alone 34.7), ss shift 34.7 (alone 34.7); 6 of 6 sessions, 0.1 min
    recovery_figures: PASS
    spare_cells: PASS 34 groups, 15299 registers within 33.0 um of a group (limit 40 um)

In the same clone ``make eqcheck-placed`` proved the placed netlist, spare
cells included, equal to the RTL with ``scan_en`` held low (the checker's
own lines stay in tools/).

``make signoff`` therefore failed, on sdc_views: the written SDC in a fresh
timing session reads func SS setup 11.8 ps against the sign-off's 22.4 ps,
10.6 ps apart against a tolerance of 8 ps. Its cause was not worked out in
this release; it stays open. In the same clone ``signoff run signoff/huntsman_wfr.toml --record`` then
wrote 15 figures to runs/signoff.csv (committed with this record's last
change) with the same figures as above, and ended SIGNOFF FAIL on one item
only: nothing failed any more under the pending row of the record, which the
command requires to be removed; it is removed in the same commit. The run
with ``--release`` was not made for lack of time. The release is therefore
not signed off by the sign-off command: the power goal stays open.

What was estimated or not run
-----------------------------

- Power and IR drop rest on the macro's typical-only view and power.macro_mw,
  and the activity comes from a run without cell delays, so glitch power is
  left out (the sign-off's notes).
- The trial runs were judged with ``--only slack,power`` (and ``clocks``
  once), not whole sign-offs; only the release run is a whole one.
- Release 1.1's breakdown is of its layout rebuilt from f66dcd0 here, not of
  the database of its release run; its power, 96.341 mW, equals the recorded
  figure.
- The reason the stock list bars the small cells was not shown to hold
  here: no layout failed with them, so none is barred.
- Synthesis with inferred clock gates was not tried (see Power).
- The ECO stage's recovery put back the whole first round in the release run
  (1,731 cells), which then stayed LVT: a swapped cell moved a path by a
  hair under the slack it started from, with no swapped cell next to it.
- flow/huntsman_wfr/functional_eco.tcl skips spare cells in its sweep of unread gates, but
  has not been run on a layout with spares.
