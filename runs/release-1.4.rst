Release 1.4
===========

Release 1.4 mends review row E6 as a block is mended after tape-out: a
metal-only ECO on release 1.3's routed database. One spare AO22 that was
placed in release 1.3 takes the divider's gate hold, and four nets are
rerouted on M2 to M4. No cell is added, removed, moved or resized, the clock
tree and every wire from M5 up stay as they are, and the abstract is equal
to release 1.3's. The release also answers findings M1 to M6 of the
release 1.3 review.

Figures name their run. "Release 1.3" figures come from its recording run
(65d359a), whose sign-off folder was kept, and "release 1.4" figures from
the runs below.

The fault and the fix
---------------------

When ``lite_rst_n`` falls with the marks of ``lite_phase`` at edges 2 and 4,
release 1.3 held the divider gate open from edge 5, one core period after
the last marked edge, at which ``lite_rst`` was still low. Values launched
at edge 4 were taken at edge 5 on paths that the sign-off times at 1,818 ps.
The fix is one line of RTL (``eco/lite_edge_spacing.patch``): the third
stage of the lite reset takes ``lite_hold & ~lite_toggle``, so the first
held-open edge always comes two core edges after the last marked one. The
plan's subsection Lite clock at a lite reset gives the rule that it keeps,
the edge table and why every lite register is safe at the closer edges that
follow. It needs no register.

The plan and the patch were reviewed by cases before the patch was
committed (rows F1 to F11 of the review table). In small benches of its
own, which are not in the repository, the review ran every 12-cycle
sequence of ``lite_rst_n`` at both toggle phases, where release 1.3
broke the rule 4,551 times and the patch never, and a random run with
stalls, core resets and a random master (2,071 against 0). Its findings
changed the documents (F2, F4 to F8), made the spare cell check take a spare
in use (F3), and stated an outcome that the fix changes: a synchronized low
of one cycle at marks 2 and 4 now resets nothing (F1), which is below the
interface's minimum of six cycles.

The bench change (``eco/lite_edge_spacing_bench.patch``) takes the reset
edge from the marks in the copy of the lite reset entry bench and adds an
assertion that no ``lite_clk`` edge comes less than 1,818 ps after one at
which ``lite_rst`` was low, at every edge of every run and fall offset. A
probe bound into the clock module gives the bench the lite clock and reset,
so that the bench also builds on the sign-off's flattened copies for
mutants, where it says that the spacing was not checked. The make targets
require the check to have run.

======================================  =======  ===========================================
run                                     verdict  lite clock edges checked / within two core
                                                 periods / after ``lite_rst`` low
======================================  =======  ===========================================
patched RTL (eco-lite-reset-entry)      PASS     5,575 / 907 / 0
ECO's routed netlist (-netlist)         PASS     5,575 / 907 / 0
release 1.3's RTL (-fails)              FAIL     5,681 / 1,119 / 106
release 1.3's routed netlist (-fails)   FAIL     5,681 / 1,119 / 106
======================================  =======  ===========================================

On release 1.3, 24 of the 48 sweep trials fail, exactly those with marks at
2 and 4, and 106 of the 228 failures come from the new assertion. The first
line is the same on the RTL and the netlist::

  FAIL trial 2 (sweep): lite clock spacing: lite_clk rose at 117.845 ns, 0.910 ns after
  its rise at edge 4 after the fall with lite_rst low (offset 1, fall at a falling edge,
  responses taken, low for 6 cycles) (cycle 130)

The ECO's sign-off configuration has the fix reverted as a fault
(``tests/faults/eco_fix_reverted.patch``), which that bench must fail.

The ECO stage
-------------

``make eco-layout`` runs three sessions on release 1.3's final database.
The first finds the divider's registers by name, checks that the D input
of ``lite_gate_hold`` is driven only by an inverter of ``lite_hold``'s QN,
picks the free spare AO22 nearest the three registers, moves its A1 and A2
from the group's tie and connects its output to D, and removes the wires of
the nets that it touched. The second reads that DEF, holds every other net
as special wiring and routes the four nets on M2 to M4. A script splices
their wiring back into the edited DEF, and the third session writes the
final database, runs the router's checks and extracts the layout.

::

  metal eco: gate hold D on _021698_ from _087967_, toggle QN on _015255_
  metal eco: spare spare_g02_ao0 (AO22x1_ASAP7_75t_R) at 12.42 um from the divider's registers
  metal eco: spare_g02_ao0/A1 from spare_g02_tie to _021698_
  metal eco: spare_g02_ao0/A2 from spare_g02_tie to _015255_
  metal eco: spare_g02_ao0/Y and u_clocks.lite_gate_hold$_DFF_P_/D on eco_lite_gate_hold_d
  metal eco: 94975 nets held as special wiring, 2111376 shapes
  metal eco: touched nets routed, 0 violations
  metal eco: 0 routing violations, 0 antenna violations

``scripts/eco_changes.py`` compares the final DEF with release 1.3's:

========================  ==========================================  =====================  ==================
net                       reason                                      pins                   layers changed
========================  ==========================================  =====================  ==================
``_021698_``              lite_hold, now to the AO22's A1 and no      2                      M1 M2 M3 M4 V1 V2
                          longer to D                                                        V3
``_015255_``              the toggle's QN, one more load (A2)         8                      M1 M2 M3 V1 V2
``spare_g02_tie``         the group's tie, A1 and A2 left it          15                     M1 M2 M3 V1 V2
``eco_lite_gate_hold_d``  new, the AO22's Y to D                      2                      M1 M2 M3 V1 V2
========================  ==========================================  =====================  ==================

Cells added, removed, moved and resized are 0, and no other section of the
DEF changed. The layers whose shapes changed are M1, V1, M2, V2, M3, V3 and
M4, so a metal-only revision of release 1.3 remakes those seven masks. M1
changes only by the pin-access shapes of the new vias. The old route of
``_015255_`` is kept whole, with six pieces added for the new load.

The picture shows the ECO on its routed layout (``make eco-picture``): the
spare AO22 ``spare_g02_ao0`` and the divider's three registers in red, the
four rerouted nets in yellow, with every other net hidden. The routed
picture and the congestion map of the whole layout are beside it.

.. image:: release-1.4-eco.png
   :width: 480

Rebuild of release 1.3
----------------------

The frozen design rebuilds byte for byte. In the clean clone of release
1.4's recording run (7d1a71f), the final DEF of release 1.3's flow has the
same SHA-256 as that of release 1.3's recording run (65d359a)::

  9a58a2f25969df4d315330e9f83d64a370f8790d29ce2d993c8685a558be8381  release 1.3 recording run
  9a58a2f25969df4d315330e9f83d64a370f8790d29ce2d993c8685a558be8381  release 1.4 recording run

The ECO's final DEF had the same sum in that clone and in the working
build (866f7b24 ... c484), so the ECO stage repeats exactly too.

Timing
------

The sign-off's timing of the ECO's layout equals release 1.3's to 0.1 ps.
The changed endpoint, D of ``lite_gate_hold``, has 636.8 ps of setup slack
at SS (through the inverter and the AO22) and 57.7 ps of hold slack at FF
(from the toggle's QN), by the ECO stage's own timing on the extracted
layout.

The tables come from ``make worst-paths`` on the sign-off folder of release
1.4's recording run (7d1a71f). The same script on release 1.3's recording
run (65d359a) gives the same ten rows, figure for figure. Each clock
arrival is read at the register's clock pin from the expanded clock tree,
with the last clock gate on its way. Launch and capture arrivals are each
timed late or early as the check needs, so their difference overstates the
skew by the reconvergence credit in the last column but one.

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
     - 15.9
     - ``u_solver.u_stencil.a2_value[27]$_DFF_P_``
     - 295.4 ``u_solver.u_datapath_gate``
     - ``u_solver.u_transfer.restrict_value[66]$_DFFE_PP_``
     - 249.1 ``u_solver.u_restrict_gate``
     - 17.9
     - core_clk
   * - 2
     - 17.7
     - ``u_solver.u_lanes.r_sum[2]$_DFFE_PP_``
     - 298.4 ``u_solver.u_datapath_gate``
     - ``u_solver.u_lanes.r_scaled[40]$_DFF_P_``
     - 252.0 ``u_solver.u_datapath_gate``
     - 34.3
     - core_clk
   * - 3
     - 17.8
     - ``u_solver.u_sequencer.out_line[8][4]$_DFF_P_``
     - 310.8 ``u_clocks.u_stall_gate``
     - ``u_solver.u_transfer.restrict_value[94]$_DFFE_PP_``
     - 249.4 ``u_solver.u_restrict_gate``
     - 17.9
     - core_clk
   * - 4
     - 19.7
     - ``u_solver.u_stencil.a2_value[27]$_DFF_P_``
     - 295.4 ``u_solver.u_datapath_gate``
     - ``u_solver.u_transfer.restrict_value[81]$_DFFE_PP_``
     - 249.9 ``u_solver.u_restrict_gate``
     - 17.9
     - core_clk
   * - 5
     - 20.8
     - ``u_solver.u_stencil.a2_value[27]$_DFF_P_``
     - 295.4 ``u_solver.u_datapath_gate``
     - ``u_solver.u_transfer.half_word[25]$_DFFE_PP_``
     - 249.8 ``u_solver.u_restrict_gate``
     - 17.9
     - core_clk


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
     - ``u_solver.u_scalar.shift_p[0]$_DFFE_PP_``
     - 155.5 ``u_solver.u_scalar_gate``
     - ``u_solver.u_scalar.shift_p[6]$_DFFE_PP_``
     - 182.3 ``u_solver.u_scalar_gate``
     - 26.4
     - core_clk
   * - 2
     - 13.5
     - ``u_solver.u_sequencer.src_line[4][0]$_DFF_P_``
     - 158.5 ``u_clocks.u_stall_gate``
     - ``u_solver.u_sequencer.cmd_addr[52]$_DFF_P_``
     - 185.1 ``u_clocks.u_stall_gate``
     - 26.3
     - core_clk
   * - 3
     - 13.6
     - ``u_solver.u_stencil.a2_centre_m[16]$_DFF_P_``
     - 155.0 ``u_solver.u_datapath_gate``
     - ``u_solver.u_lanes.g_lane[3].u_lane.centre_d3[9]$_DFF_P_``
     - 182.2 ``u_solver.u_datapath_gate``
     - 26.6
     - core_clk
   * - 4
     - 13.6
     - ``u_solver.u_stencil.a2_centre_m[33]$_DFF_P_``
     - 155.4 ``u_solver.u_datapath_gate``
     - ``u_solver.u_lanes.g_lane[2].u_lane.centre_d1[1]$_DFF_P_``
     - 182.5 ``u_solver.u_datapath_gate``
     - 26.6
     - core_clk
   * - 5
     - 13.6
     - ``u_solver.u_stencil.next_j[1]$_DFF_P_``
     - 153.2 ``u_solver.u_g2_gate``
     - ``u_solver.u_stencil.next_j[24]$_DFF_P_``
     - 181.2 ``u_solver.u_g2_gate``
     - 27.5
     - core_clk

Every one of the five worst setup paths lies in ``u_solver`` on
``core_clk``, and four end in the transfer unit behind
``u_restrict_gate``, whose branch arrives 28 to 44 ps before the launching
registers' branches once the reconvergence credit is taken off. The five
worst hold paths end at scan inputs (SI) of neighbours behind one gate, so
their real skew is under 1 ps and their slack is the hold repair's margin.

Review findings of release 1.3
------------------------------

=====  =====================================================================
M1     The power goal is 66.0 mW in both configurations (release 1.4 measures
       64.0 mW).
M2     The tables above give the five worst setup and hold paths with their
       clock arrivals, from ``make worst-paths`` on each sign-off folder.
M3     The release 1.1 record describes the equivalence proof of the ECO's
       netlist in the project's words.
M4     The spares are used by the metal-only stage above. The functional ECO
       scripts are retired (they never ran on a layout with spares, their
       extraction needed a command that no target passed, and a change that
       adds cells can't be made in metal); release 1.1's commit keeps them.
M5     Open for a later release: a metal-only ECO can't change the tree.
M6     The README's status is the release, its verdict and its commit.
=====  =====================================================================

Release runs
------------

The release runs ran on clean clones of 7cb6d52, each with an empty home.
Commits after it change only documents and the picture script.

One ``make signoff`` with its default arguments built release 1.3's layout,
its views, the ECO and its views, and ran both levels' sign-off and own
checks in 102 minutes, and ended with status 0. Its last lines for each
level::

  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       10 of 10 items passed, 196 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS huntsman_wfr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  PASS  frozen       16 of 16 items passed, 485 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       1 of 1 items passed, 4 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS huntsman_wfr_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

Every own check of both levels passed in that run, among them on the ECO's
folder::

  spare_cells: PASS 33 groups, 15299 registers within 32.1 um of a group (limit 40 um),
    1 spare cells in use, 32 groups complete
  lef_equal: PASS size 254.988 x 196.29, 319 pins, 8 obstruction shapes on M1 M2 M3 M4 M5
    M6 M7 M8, equal in both
  sdc_views: PASS setup/hold ps func ff 212.3/13.4, func ss 15.9/32.7, shift ff 830.6/13.4,
    shift ss 750.3/32.7; at most 0.2 ps from the sign-off
  lite_reset_entry: PASS build/huntsman_wfr_eco/src/tb/lite_reset_entry_tb.sv, every run

The figures were recorded before, by ``signoff run
signoff/huntsman_wfr_eco.toml --record`` in a clean clone of 7d1a71f
(SIGNOFF PASS, 29 passed, 15 figures written to ``runs/signoff.csv`` and
committed in 7cb6d52). ``signoff run signoff/huntsman_wfr_eco.toml
--release`` in a second clean clone of 7cb6d52 ended::

  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       1 of 1 items passed, 4 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS huntsman_wfr_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

A first ``--release`` run, started beside ``make signoff``, was stopped by
the kernel for lack of memory after nine minutes (equiv had passed), and
was run again alone. The lock check is not applicable in a clone, which
has no locked copy beside it; ``signoff lock`` in the working copy passed.
The
``rtl`` check rests 1,267 of its 47,496 compare points (the lanes' product
registers) on random simulation, as in earlier releases.

CI (``.ci/run``) on a clean clone of 548c590 with an empty home passed in
15 minutes, with ``make eco-ci`` at its end.

What was not run
----------------

The late-fall cases are still worked by hand in the project's benches (row
E4). The top-level bench's own lite reset runs fall only with the marks at
edges 1 and 3, so the marks at 2 and 4 are covered by the lite reset entry
bench alone. The changed clock-gating enable of the lite gate was not
reported apart from the sign-off's slack check, which passed over every
endpoint.
