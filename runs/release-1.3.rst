Release 1.3
===========

Release 1.3 is a power release of the RTL. The ten macros' clocks and three
register banks that hold for most cycles now pass clock gates of their own,
the layout flow times its routed stages on parasitics extracted as the
sign-off extracts them, and the four-state reset run checks every register
that the RTL resets. The block keeps release 1.2's outline and pins, so the
top level needs only the new views. Results stay bit-exact, with the same
latency and turnaround.

Figures below name their run. "Release 1.2" figures come from its third
release run (887bb81) and from the sign-off's workload run of that run
(``--record``), which ``make duty`` and ``make breakdown`` read. Trial runs
were made from the working copy, one change at a time, and judged with
``signoff run --only power,slack,clocks``; the release figures come from the
release runs below.

Measured before changing
------------------------

``make duty`` (scripts/duty_table.py) reads the activity that the sign-off's
power check annotated on the final netlist in its workload run (three
frames, 88,432 cycles at 1.1 GHz) together with its power per instance. An
access is a cycle with ``ce_in`` high, and a read one after which the
wrapper's ``read_pending`` is high, so the writes are the rest. For a
register bank the share of cycles in which it takes a new value is at least
that of its busiest bit. Release 1.2's macros:

=========  ===========  ======  =====  =====  ==========  ===========  =============
wrapper    clock edges  access  read   write  we_in high  internal mW  gate saves mW
=========  ===========  ======  =====  =====  ==========  ===========  =============
u_sram_cb        1.000   0.114  0.092  0.022       0.022         2.96           2.62
u_sram_ce        1.000   0.066  0.037  0.030       0.030         2.96           2.77
u_sram_p0        1.000   0.175  0.141  0.034       0.034         2.96           2.45
u_sram_p1        1.000   0.171  0.138  0.033       0.033         2.96           2.46
u_sram_r0        1.000   0.220  0.172  0.048       0.048         2.97           2.31
u_sram_r1        1.000   0.215  0.168  0.047       0.047         2.97           2.33
u_sram_x0        1.000   0.098  0.053  0.045       0.045         2.96           2.67
u_sram_x1        1.000   0.095  0.052  0.044       0.044         2.96           2.68
u_sram_z0        1.000   0.075  0.042  0.034       0.034         2.96           2.74
u_sram_z1        1.000   0.073  0.041  0.033       0.033         2.96           2.75
all                                                             29.63          25.77
=========  ===========  ======  =====  =====  ==========  ===========  =============

Release 1.2's register groups by internal power, the first 12 of 387 (the
load column is the synthesized register's kind, enable or every edge):

====================  ======================================  =====  ==========  =====  =========  ========  ===========  =============
unit                  register                                bits   load        edges  new value  mean bit  internal mW  gate saves mW
====================  ======================================  =====  ==========  =====  =========  ========  ===========  =============
stencil                              u_solver.u_stencil.line   2080  every edge  0.789      0.425     0.266        2.314          1.330
intake                                  u_intake.partial_row   1080      enable  1.000      0.031     0.019        1.143          1.108
transfer                      u_solver.u_transfer.coarse_row   1024      enable  0.936      0.002     0.001        0.949          0.947
scalar and sequencer           u_solver.u_sequencer.site_exp    512      enable  1.000      0.000     0.000        0.527          0.527
stencil                          u_solver.u_stencil.a2_value    144  every edge  0.936      0.469     0.407        0.319          0.169
transfer                     u_solver.u_transfer.accumulator   1140  every edge  0.175      0.089     0.076        0.318          0.290
lanes                 u_solver.u_lanes.g_lane.u_lane.moved_q    200  every edge  0.936      0.430     0.381        0.271          0.155
scalar and sequencer           u_solver.u_sequencer.out_line    161  every edge  1.000      0.791     0.214        0.205          0.043
stencil                       u_solver.u_stencil.a2_centre_g    128  every edge  0.936      0.425     0.259        0.199          0.115
stencil                          u_solver.u_stencil.a1_axial    140  every edge  0.936      0.468     0.403        0.196          0.104
stencil                           u_solver.u_stencil.a1_diag    140  every edge  0.936      0.469     0.400        0.195          0.103
lanes                 u_solver.u_lanes.g_lane.u_lane.moved_p    168  every edge  0.936      0.156     0.104        0.179          0.151
375 more groups                                                8416                                                9.075          7.244
all                                               387 groups  15333                                               15.889         12.284
====================  ======================================  =====  ==========  =====  =========  ========  ===========  =============

The ten macros' clock pins took 29.63 mW of the 93.14 mW, 25.77 mW of it in
cycles without an access, because the macro's Liberty gives a flat energy
for every clock edge. The registers' internal power was 15.89 mW, and 12.28
mW of it fell in cycles in which the busiest bit of the group did not change.

The budget
----------

A gate saves its group's clock-pin power in the cycles that it closes, and
costs its own clock pin in every cycle (about 3 uW for an ICGx2 at 1.1 GHz,
the datapath gate of release 1.2) and the short gated net behind it. The
budget in the plan's section Clocking, and what each gate saved, from the
duty table of the trial run on the layout of release 1.3 (``make duty`` on
the recording run of 65d359a, whose enable duty is the activity on each gate's ENA pin):

.. list-table:: Budget and saving of each gate, internal power of what it clocks, mW
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Gate
     - Enable duty
     - Release 1.2
     - Release 1.3
     - Saved
     - Budget
   * - ten macro gates
     - 0.066 to 0.220
     - 29.63
     - 3.90
     - 25.73
     - 25.8
   * - partial sums and second intake stage (1,203 flops)
     - 0.062
     - 1.273
     - 0.110
     - 1.163
     - 1.1
   * - coarse rows (1,024)
     - 0.023
     - 0.949
     - 0.026
     - 0.923
     - 0.9
   * - site exponents (512)
     - 0.002
     - 0.527
     - 0.001
     - 0.526
     - 0.5
   * - the gates themselves, all 20
     -
     - 0.026 (7 gates)
     - 0.044
     - -0.018
     - about -0.05

Each macro gate's enable duty equals its macro's access rate, as the plan
expects. The gates cost less than budgeted, since each new one sees only
its share of the stalled clock and is small; the gated nets behind them
are part of the clock tree's power in the breakdown below. The sign-off's
power fell from 93.138 to 63.964 mW, 29.17 mW, against 28.3 mW budgeted;
the RVT recovery and the smaller clock tree (4.73 against 5.57 mW) make
up the rest.

The read registers (1.2 mW) were left out, because they are the latest
sinks of the tree (316 ps of the 350 ps allowed in release 1.2) and a gate
adds its own delay to exactly those (review row C1). Every other group
changes in a large share of cycles or is worth less than 0.2 mW.

Review of the plan
------------------

The plan's section Clocking was written first, then reviewed by working
concrete cases through it and release 1.2's RTL: a stall while a gated
macro's read is in flight, a core reset in mid-access and from an unknown
power-up state, scan shift and capture, the first access after a long idle,
back-to-back accesses, and read data used several cycles after the read.
Part of it ran as a small four-state simulation of the planned wrapper. No
case failed. The findings are rows C1 to C10 of doc/design_review.rst, each
with its test or run, and were committed (39565e0) before the RTL changed.
The major one, C1, is the insertion delay that new gate levels add to the
latest sinks; the others asked for the macro gate's place in the tree (C2),
an assertion that each gate closes (C3), a check of the gates with no reset
behind them (C4), wording (C5 to C7), caveats on the power figures (C8) and
two notes (C9, C10).

Changes, causes and what they moved
-----------------------------------

1. The RTL (5c5825c). Each macro's clock passes a ``wfr_clock_gate`` in
   ``wfr_sram`` enabled by its ``ce``; the intake's partial sums and second
   stage (1,275 bits) have a gate enabled by ``s1_valid``, the transfer
   unit's coarse rows (1,024) one enabled by ``coarse_load`` below the
   datapath gate, and the sequencer's site exponents (512) one enabled by
   the wait cycle that updates a site and held open by the core reset. Each
   gate takes ``scan_en`` as its test enable. Each gated clock asserts at
   its edges that its enable is not low while ``scan_en`` is low. The
   testbench passed 15 of 15 runs, latency 27,966 cycles and turnaround 30,
   as before.

2. The reset proof (5c5825c). scripts/gate_reset_proof.py proves the eight
   gates with a reset behind them open while their domain's reset is
   asserted, lists the twelve others with their reason, and checks on the
   flattened RTL that no register behind them has the core reset in its
   input cone; it finds 512 of 512 behind the site gate as a control.
   ``make gate-reset-proof-fails`` sees it fail on the datapath gate without
   its reset and on the partial sums given a reset behind their gate.

3. The macro gates in the clock tree (3686487). The tree builder would give
   the macros a tree of their own, so a gate's clock pin leaves the net for
   the build and joins the net that feeds the nearest leaf buffer
   afterwards, in the place of the buffer that each macro pin had. Four
   trials at the tree stage, in the flow's report on placement estimates:

   .. list-table::
      :header-rows: 1
      :widths: 40 20 20 20

      * - Macro gate
        - Macros, ps
        - Latest register, ps
        - Result
      * - ICGx2 (the wrapper's) on the leaf's feed net
        - 369.6 to 394.5
        - 364.8
        - macros 40 to 60 ps late
      * - ICGx2, up to two levels above the leaf, chosen by arrival
        - 314.7 to 346.6
        - 368.0
        - long wires on trunk nets; global routes -29.7 ps
      * - ICGx8DC on the leaf's feed net
        - 326.1 to 359.1
        - 382.8
        - 5.7 fF clock pin slowed every leaf on that net by 25 ps
      * - ICGx5 on the leaf's feed net (kept)
        - 340.0 to 366.7
        - 364.6
        - 2.1 fF clock pin, like ICGx2

   The first full layout with ICGx5 read setup +0.8 ps in the flow's timing
   and +10.6 ps in the sign-off's, hold +14.0 ps at FF, power 64.2 mW, and
   failed the sign-off's clocks check: two read registers of the x channel
   saw 69.5 ps of clock slew at TT, against 60 ps.

4. Clock slew built to 50 ps (bf1de67). With ``-max_slew 50`` the tree came
   out 24 ps shorter at the tree stage (343.3 against 366.7 ps) and the
   clocks check passed (16 of 16 items). A tighter skew bound (25 ps against
   40) gave 400 ps of insertion and was stopped at the tree.

5. The scan enable timed as the shift mode states (bf1de67). The layout
   above had 9,764 repair and hold buffers against the limit of 9,000, with
   1,315 hold buffers against 912 in release 1.2. 410 of them ended on scan
   flops' SE pins: the flow frees ``scan_en`` from its case analysis so that
   shift paths get hold repair, and gave it no delay from the clock's
   source, so every SE pin had to hold for the whole clock latency, about
   300 ps, and the later gated branches tipped hundreds of them over. The
   shift mode states the budget from the registers' mean clock arrival, and
   with that reference hold buffers fell to 760 and all buffers to 8,922.
   The first stage's repair on placement estimates added 252 hold buffers
   against 783.

6. Global routes may miss by 30 ps (bf1de67). With the gated tree the paths
   from ``src_row_i`` on the datapath gate's branch into ``g1_x_i`` on the
   first step clock's branch missed by 17 to 27 ps at global routing, with
   about 50 ps of clock skew between the branches. The ECO stage's Vt swap
   closes that much; detailed routing took the same layouts to +11.7 and
   +12.8 ps in the router's own timing. Two rounds of repair on global
   routes are kept; one round left -33 ps in one trial.

7. A retry for markers at a pin (bf1de67). One trial ended detailed routing
   with two end-of-line markers on one M2 pin of ``t_last[11]``, which the
   router could not clear by routing its net again. The route stage now
   gives each cell named in at most 20 markers a site of padding, places it
   and its neighbours within 3 um again with the rest locked, and routes
   them again: 0 markers in that trial and in the release layout.

8. The routed stages time as the sign-off does (6c3e8ff, 265cb64, 85fac93).
   See the next section.

9. Hold margins (d40dc63). With the routed stages timed as the sign-off
   times, the ECO stage repairs hold to 11 ps, 1 ps over the goal, and the
   stages before routing keep 5 ps in hand on their estimates: 8,999 repair
   and hold buffers with 10 and 12 ps, 8,939 (786 hold) with 5 and 11 ps,
   and 13.5 against 14.4 ps of hold at FF.

10. Pins from release 1.2's abstract (65d359a). The first release run
    (d40dc63, below) failed ``make pins-equal``: given the new netlist, the
    pin placer had put 287 of the 317 signal pins elsewhere on their edges,
    in the same regions. The floorplan now places each signal pin at the
    layer and rectangle of tests/lef/release-1.2.pins, the table that
    scripts/lef_pins.py wrote from release 1.2's hand-off abstract, and the
    floorplan's pins equal the table. The same run failed ``make
    joined-hold``: the sign-off's extraction writes no net for the 31
    reserved inputs, which have a pin and no wire, and the check counted
    an input port as loaded; it now counts a port's loads as it counts a
    pin's.

Flow timing against the sign-off
--------------------------------

The router's own extraction gave 148.0 pF over all nets of release 1.2's
final DEF against the sign-off's 136.6 pF (+8.3%), in the stage's session
and in a fresh one alike, with most of the difference on short nets (a 0.43
um M2 net between two cuts read 102.6 aF against 80.2 aF). The router also
timed two inputs of a gate on one net as switching together, which took up
to 26.6 ps of setup from 665 endpoints and up to 25.6 ps of hold from 1,124
against the sign-off, which times them one at a time, and the port budgets
counted from a register picked before the parasitics were read. The route,
ECO and final stages now hand their saved DEF to a child session that runs
the hand-off extraction script with the sign-off's steps and via
resistances (its file equals the sign-off's byte for byte past the header),
time with the router's joined-input timing off, and read the constraints
after the parasitics. The ECO stage's repair after routing, its RVT
recovery and the recovery's put-back all act on that timing, and the
recovery aims at 16 ps, 1 ps over the goal.

On release 1.2's layout (887bb81 rebuilt with the change): flow against
sign-off, setup at SS 14.5 / 16.7 ps (16.8 / 16.7 on functional paths), hold
at FF 14.7 / 14.7, setup at FF 214.8 / 214.8, hold at SS 35.8 / 35.8. Before
the change the flow read 6.8 ps of setup at SS where the sign-off read 18.1.

On release 1.3's layout (the recording run of 65d359a, whose layout the
release runs rebuild byte for byte), the flow's final report against the
sign-off's, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Flow
     - Sign-off
     - Apart
   * - setup, SS
     - +16.0
     - +15.9
     - 0.1
   * - hold, FF
     - +13.4
     - +13.4
     - 0.0
   * - setup, FF
     - +212.3
     - +212.4
     - 0.1
   * - hold, SS
     - +32.7
     - +32.7
     - 0.0

The sign-off also gives TT (setup +155.5, hold +21.1), which the flow does
not time. The first release run's layout (d40dc63) agreed as closely
(setup at SS 16.3 against 16.3, setup at FF 207.4 against 208.7). The
recovery aimed at 16 ps and the sign-off reads +15.9 ps, where
release 1.2's recovery stopped at 6.35 ps in the flow's timing and the
sign-off read +18.1.

The rest of the difference at SS setup is the path from ``scan_en`` to
``scan_out[0]``, which only the flow times at the functional clock (the
sign-off holds ``scan_en`` constant in both modes), with a budget register
that is picked again in each session.

The four-state reset run
------------------------

scripts/reset_registers.py lists the registers that the RTL resets on every
run: a bit whose next value is a known constant with the core or the
AXI4-Lite reset forced high and everything else unknown, but unknown with
the reset unknown too. Of 15,504 register bits, 1,025 take the core reset,
47 the AXI4-Lite reset, 4 are constant and 14,428 have no reset. The
harness starts from all-unknown and checks each at the end of its domain's
reset (the falling edge after the last reset edge, edge 6 for the core
domain and 13 for the AXI4-Lite domain); a netlist bit without a flop fails
unless the synthesis register record gives its reason. On release 1.3's RTL
and netlists:

::

    reset_x_sim: PASS rtl: 1,072 reset register bits known at the end of reset, 0 unknown; 14,432 bits without reset; 17 control outputs known for 1000 cycles after reset
    synth: 1,070 reset register bits known at the end of reset, 0 unknown, 2 removed by synthesis; 14,432 bits without reset; 17 control outputs known for 1000 cycles after reset
    layout: 1,070 reset register bits known at the end of reset, 0 unknown, 2 removed by synthesis; 14,432 bits without reset; 17 control outputs known for 1000 cycles after reset

With tests/faults/datapath_gate_no_reset.patch in, the RTL run fails from
every start:

::

    reset_x_sim: FAIL rtl: 1,038 reset register bits known at the end of reset, 34 unknown (34 whose clock never rose from 0 to 1 during the reset); 14,432 bits without reset; 17 control outputs known

The 34 bits are the lanes' count and saturation registers with
``piston_phase`` and ``piston_half[15]``. In the RTL view a bit counts as
known only if its clock also rose cleanly from 0 to 1 while its domain's
reset was high, because a four-state simulator takes a clock that goes from
0 to unknown as a rising edge, and the faulty gate's clock does exactly that.

Every run of the locked testbench passes on the RTL with that fault in,
built in Verilator as the sign-off's bench check builds it, with the clock
at 909 ps: workload, stalls (seeds 1 and 2), core_reset, lite_reset,
iterations, framing, extremes, tilt, tiny, small_tilt and steps, 12 of 12
``BENCH PASS``. The core reset run's resets in mid-solve, mid-intake and
mid-output all start from a state in which ``busy`` was known, so the lanes
take their reset there; the fault shows only from a power-up state in which
``busy`` is low, when the datapath gate is closed during the whole reset.
The gate-level runs from random starts therefore catch it only where the
random start gives ``busy`` low: 6 of 12 further starts did on release 1.2's
netlist, and none of the sign-off's three fixed starts. From random starts
1 to 3 of the simulator's own two-state mode, the RTL with the fault failed
from starts 1 and 2 and passed from start 3, where the gate starts open.
The fault's entry in signoff/huntsman_wfr.toml now names the four-state
run on the RTL (``make reset-x-sim-rtl``), which catches it from every
start; the proof's entry stays.

Coverage and mutants
--------------------

The sign-off's coverage and mutant checks on release 1.3's RTL: lines
98.7%, branches 97.2% (97.8% before; the four new uncovered branches are
the scan-mode side of the gated-clock assertions, since the testbench never
raises ``scan_en``); mutants 93.3% of all (as before) and 80.0% of control
mutants (75.0% before). Six survivors are left, against seven: the
site-exponent survivor of release 1.2 no longer survives. The others are
those of release 1.2, each with its reason in tb/README.rst. The testbench
is locked, so no survivor was answered with a change to it. The fault
macro_gate_open (every macro gate held open), which changes only power,
fails the testbench through the assertion on the gated clock's enable.

Breakdown before and after
--------------------------

``make breakdown`` on release 1.2's third release run and on release 1.3's
recording run; each sums to the sign-off's figures.

.. list-table:: Power at SS with the workload's activity, mW
   :header-rows: 1
   :widths: 28 24 24 24

   * - Group or kind
     - Release 1.2
     - Release 1.3
     - Change
   * - clock network (group)
     - 5.571
     - 4.733
     - -0.838
   * - registers (group)
     - 17.562
     - 15.194
     - -2.368
   * - combinational (group)
     - 8.841
     - 8.726
     - -0.115
   * - macros (group, with 30 mW of power.macro_mw)
     - 61.164
     - 35.311
     - -25.853
   * - all, the sign-off's power_mw
     - 93.138
     - 63.964
     - -29.174
   * - internal (kind, without power.macro_mw)
     - 49.706
     - 21.363
     - -28.343
   * - switching (kind)
     - 11.822
     - 10.993
     - -0.829
   * - leakage (kind)
     - 1.610
     - 1.608
     - -0.002

.. list-table:: Area by kind, standard cells, um2 (cells)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Kind
     - Release 1.2
     - Release 1.3
     - Change
   * - registers
     - 5,644.2 (15,299)
     - 5,658.6 (15,299)
     - +14.4
   * - clock gates
     - 4.5 (7)
     - 9.8 (20)
     - +5.3
   * - clock tree
     - 86.1 (436)
     - 94.0 (445)
     - +7.9
   * - lane multipliers
     - 770.8 (7,285)
     - 770.2 (7,119)
     - -0.6
   * - other logic
     - 5,120.0 (58,309)
     - 5,029.5 (57,389)
     - -90.5
   * - repair buffers
     - 672.2 (7,833)
     - 690.0 (7,811)
     - +17.8
   * - hold buffers
     - 59.1 (912)
     - 55.5 (904)
     - -3.6
   * - port buffers
     - 20.7 (284)
     - 20.1 (285)
     - -0.6
   * - spare cells
     - 31.7 (340)
     - 30.8 (330)
     - -0.9
   * - standard cells, no taps or fill
     - 12,409.2 (90,705)
     - 12,358.6 (89,602)
     - -50.6

The macros' internal power fell from 29.63 to 3.90 mW and the registers' from
15.89 to 13.41 mW. The clock tree's own power fell by 0.8 mW, because the
gated nets switch only with their enables. One spare group fewer was placed
(33 against 34), since the spare grid follows the free rows, and every
register is within 32.1 um of one.

The targets against release 1.2
-------------------------------

Release 1.3's figures are those of its recording run (65d359a), which the
release runs below repeat.

.. list-table:: 
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2
     - Target
     - Release 1.3
   * - power, sign-off figure, workload at SS
     - 93.1 mW
     - at most 85.0 mW
     - 64.0 mW (63.964)
   * - setup slack, func, SS
     - +18.1 ps
     - at least +15 ps
     - +15.9 ps (TT +155.5, FF +212.4)
   * - hold slack, FF
     - +14.1 ps
     - at least +10 ps
     - +13.4 ps (TT +21.1, SS +32.7)
   * - flow against sign-off, setup and hold, SS and FF
     - 11 to 20 ps apart
     - within 5 ps
     - 0.0 to 0.1 ps apart
   * - die; LEF pins
     - 50,052 um2
     - at most 50,053 um2; pins equal to 1.2's
     - 50,052 um2; equal (make pins-equal)
   * - standard-cell area at the floorplan
     - 11,189 um2
     - at most 11,500 um2
     - 11,073.5 um2 (make recovery-figures)
   * - buffers that repair and hold fixing add
     - 8,745
     - at most 9,000
     - 8,715: 7,811 repair, 904 hold
   * - spare groups
     - 34
     - at least 20, every register within 40 um
     - 33, within 32.1 um (make spare-cells)
   * - registers with a reset unknown at the end of reset
     - not measured
     - 0
     - 0 of 1,072 (RTL), 0 of 1,070 (synthesized, routed)
   * - SLVT share
     - 1.5%
     - at most 25%
     - 1.0%
   * - IR drop, VDD / VSS
     - 1.34% / 1.18%
     - 3%
     - 0.94% (5.90 mV) / 0.94% (5.94 mV)
   * - setup in shift at 100 MHz, SS
     - +768 ps
     - at least 0
     - +750 ps
   * - latency, 4 iterations / turnaround
     - 27,966 / 30 cycles
     - 33,000 / 33 cycles
     - 27,966 / 30 cycles
   * - cells synthesized / placed
     - 78,569 / 90,705
     - 100,000
     - 77,464 / 89,602

The release runs
----------------

First release run (d40dc63). One ``make signoff`` with its default
arguments in a clean clone outside the checkout, with an empty home, 61
minutes, gave SIGNOFF FAIL: 27 checks passed, and the two that failed were
expected on that commit, the pending row of the power goal with nothing
left under it (64.310 mW against 85.0) and the record, whose power and
wire length had moved from release 1.2's figures. Two own checks failed,
pins_equal and joined_hold, whose causes and fixes are change 10. Its other
own checks passed, and its figures are in the table of the runs.

Recording run (65d359a, tb/pending emptied in 409095a). In a clean clone
with an empty home, ``make final gds views`` and then ``signoff run
signoff/huntsman_wfr.toml --record`` gave SIGNOFF PASS (28 passed, the
record written, not compared) in 33 minutes; runs/signoff.csv was committed
in 83732a1.

Release runs (83732a1). In a clean clone with an empty home, one ``make
signoff`` with its default arguments rebuilt the layout, whose final DEF
equals the recording run's byte for byte, and gave SIGNOFF PASS in 49
minutes, with every own check passing and status 0. The sign-off command's
last lines:

::

    PASS  rtl          7 of 7 items passed, 1603 s
            note: not a full proof: 1269 of 47496 compare points rest on 20000 random cycles (...)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 135 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=27966 bench_turnaround_cycles=30 synth_cells=77464 die_area_um2=50052 core_area_um2=48121 cell_area_um2=12359 wire_length_um=8.4564e+05 power_mw=63.964 period_ns=0.909 setup_slack_ns=0.015929 hold_slack_ns=0.013427 timed_endpoints=64360 exceptions=10 excepted_endpoints=8 max_delays_ns=0.909
    SIGNOFF PASS huntsman_wfr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The own checks:

::

    scan_shift_sim: PASS 8 chains, 15332 flops, lengths 1916 to 1917
    clock_report: PASS core_clk insertion 334 ps skew 45 ps, lite_clk insertion 310 ps skew 1 ps
    design_figures: PASS utilization 52.7%, die 1.299:1, core 1.306:1, SLVT 1.0%
    lite_reset_entry: PASS tb/lite_reset_entry_tb.sv, every run
    gate_reset_proof: PASS 8 of 8 clock gates proved open while their domain's reset is asserted, from any register state; 12 gates clock no register with the core reset (...)
    lef_views: PASS 254.988 x 196.290 um, 317 signal pins and 2 supply pins (42 shapes on M9), obstructions on M1+M2+M3+M4+M5+M6+M7+M8, the same in LEF, DEF and GDS
    liberty_views: PASS ff within 3.0 ps of flat, budget slack setup 214.2 hold 11.9 ps, ss within 3.1 ps of flat, budget slack setup 43.8 hold 51.1 ps (tolerance 5 ps)
    sdc_views: PASS setup/hold ps func ff 212.3/13.4, func ss 15.9/32.7, shift ff 830.6/13.4, shift ss 750.3/32.7; at most 0.2 ps from the sign-off (tolerance 8 ps)
    macro_clock_gates: PASS 10 macros, each clocked by a gate of its own whose enable has the source of its ce_in
    lef_pins: PASS 254.988 x 196.290 um, 319 pins in 359 shapes, equal to tests/lef/release-1.2.pins
    joined_hold: PASS worst hold ps, joined-input timing: ff func 13.4 (alone 13.4), ... ss shift 32.7 (alone 32.7); 6 of 6 sessions
    recovery_figures: PASS (11,073.5 um2; 8,715 buffers, 7,811 repair and 904 hold)
    spare_cells: PASS 33 groups, 15299 registers within 32.1 um of a group (limit 40 um)

and the four-state reset run as given above. Then ``signoff run
signoff/huntsman_wfr.toml --release`` in a clean clone of 83732a1 holding a
copy of that layout gave SIGNOFF PASS with nothing open (29 passed, record
17 of 17, faults 10 of 10) in 30 minutes. Its last line:

::

    SIGNOFF PASS huntsman_wfr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check reads no shared lock from a clone's folder; in the working
copy ``signoff lock`` gave LOCK PASS. The hand-off views and their manifest
name release 1.3. The clock report places the macros' clock pins at 315.5
to 333.7 ps and the registers at 289.1 to 329.4 ps (mean 299.5 ps), so the
macros arrive with the latest registers, as the plan asks.

.. image:: release-1.3-layout.png
   :width: 600

.. image:: release-1.3-congestion.png
   :width: 600


What was estimated or not run
-----------------------------

- Power and IR drop rest on the macro's typical-only view and
  power.macro_mw, and the activity comes from a run without cell delays, so
  glitch power is left out (the sign-off's notes). The macros' clock-pin
  power, which the gates save, is the macro Liberty's flat energy per edge.
- The trials were judged with ``--only power,slack,clocks``; only the
  release runs are whole sign-offs.
- The budget's savings for the register banks used the busiest bit's rate
  of change; the figures of what they saved come from the gates' enable
  duty in the trial run.
- The design relies on a macro holding its output while its clock is closed
  (review row C10); no assertion checks that ``rdata`` is loaded exactly one
  edge after a read.
- flow/huntsman_wfr/functional_eco.tcl keeps its own in-session extraction,
  and its call of the shared extraction now needs the extraction command in
  its environment, which no make target passes; it has not been run on this
  release.
- The route stage reads its constraints before routing, so its own report
  keeps the port-budget reference picked at placement; only the ECO and
  final stages read them after the parasitics.
- The ECO stage extracts the route DEF again (about a minute), although the
  route stage already has.
