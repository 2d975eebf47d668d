Release 1.1
===========

Release 1.1 is the first change after the hand-off of release 1.0
(be53a25): ``lite_rst_n`` now reaches only its synchronizer. The released
RTL, benches, design file and scripts are unchanged, so ``make`` still
rebuilds release 1.0's database. The change is the patch
``eco/lite_reset.patch``, which make applies to a copy of the sources under
``build/huntsman_wfr_eco/src``, and the ECO stage
``flow/huntsman_wfr/functional_eco.tcl`` on release 1.0's routed database,
signed off by ``signoff/huntsman_wfr_eco.toml``. Release 1.1 is commit
97b9790.

The fault
---------

In release 1.0 the pin also forced the three AXI4-Lite readies low through an
AND gate, and through the transfer enables it reached the AXI4-Lite registers
without a clock. The sign-off passed that path only because
``signoff/huntsman_wfr.toml`` declares it a crossing of scheme other. We ran
the crossing check on release 1.0's build with a copy of that configuration
without the entry (``signoff run COPY --only crossings``, 88 s):

::

  FAIL  crossings    2 of 3 items passed, 88 s
          pass clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
          pass unlisted/func: 0 crossings with no [[crossing]] entry
          fail reset/rst_n: lite_rst_n to u_csr.aw_addr_q[0]: stage 1 of 2 (u_csr.aw_addr_q[0]) must feed
               one flip-flop of its own clock and nothing else, and feeds u_csr.aw_addr_q[0],
               u_csr.bresp_q[1], u_csr.clear_q[0] and 5 more, ... and 56 more

The reset scheme found 60 paths from ``lite_rst_n``: the synchronizer's first
stage and 59 registers of ``u_csr`` (``rdata_q`` 32, ``aw_addr_q`` 8,
``count_q`` 4, ``w_data_q`` 4, ``bresp_q``, ``rresp_q`` and ``clear_q`` 2
each, ``aw_full``, ``w_full``, ``w_strb_q``, ``resp_pending`` and
``rvalid_q``). A fall inside the setup window of a lite edge can leave each
of them at its old or new value until the synchronized reset clears it, and
``count_q`` so at 0 or 12 for a frame that starts in those cycles.

The change
----------

The readies lose the AND with the pin. The synchronized reset is followed by
``lite_hold``, which stops the toggle, and a new third stage,
``lite_gate_hold``, which holds the divider gate open and resets the
AXI4-Lite registers. The port closes at the last lite edge that
``lite_phase`` marks after the fall, and the registers take the reset at
edge 5 (edge 6 after a fall taken one edge late), an edge that
``lite_phase`` never marks. A second new register,
``clear_done``, applies a STATUS clear once. The interface's section
AXI4-Lite reset, the plan's section on resets and the integration notes
give the new timing.

The independent review got the requirements, the interface's reset sections
and the patch, and worked a fall at each core edge of the lite cycle,
during a write response and during a read, together with a core reset, a
rise within four cycles of the fall and power-up through the patched RTL,
most of them in simulation. It showed two faults, which were fixed, and
four wrong or unclear statements of the interface. The four-state reset run
of the ECO found one more. Each is a row of the review table:

==== ============================================================ =========
row  finding                                                      outcome
==== ============================================================ =========
E1   a one-cycle low reopened the port while its registers were    fixed
     in reset; transfers taken at the next marked edge were lost
E2   a STATUS clear at the last marked edge was applied twice and  fixed
     could drop a framing event
E3   a read taken at the first marked edge is answered at the      documents
     second, against the interface
E4   a late fall moves the close and the reset, not the marks;     documents
     two lite edges one core period apart
E5   handshakes after the fall are never answered                  by design
E6   registers launched at edge 4 are taken at edge 5, one core    open
     period later, on paths timed at the lite period
E7   at power-up, four cycles of reset left the AXI4-Lite outputs  minimum
     unknown one cycle after the rise                              now six
==== ============================================================ =========

The lite reset entry bench of the patched copy states the new rule in eight
runs (sweep, fall_edges, write_response, read_pending, core_reset,
short_pulse, status_clear, first_access). All pass on the patch. On release
1.0's RTL without the L4 gate, whose readies are high at the edge where its
registers are cleared, the bench fails in seven of the eight runs with 378
failures (``make eco-own-checks-fail`` runs it so). The copy of the
top-level bench checks the readies and valids from edge 6, and all twelve
of its runs pass on the patched RTL. The model is unchanged, since nothing
it computes is seen differently at the ports.

The ECO
-------

``make eco-layout`` takes about a minute at 4 threads after the release's
database exists. The steps, with the figures of the release run:

- ``make eco-sources`` copies ``rtl/`` and ``tb/`` and applies the patch, and
  the copy's design file names the copy.
- ``make eco-synth`` synthesizes the copy with the release's script, built
  as the release's run chose its operators (324 of 324 operators built as
  in the release). 80,514 cells, 15,299 registers.
- ``functional_eco_cones.tcl`` writes the fan-in cones of the 124 sinks of
  ``u_clocks`` and ``u_csr`` in that netlist: register data, clock gate
  enables, the AXI4-Lite outputs and ``lite_phase``, 317 gates in all.
- ``functional_eco.tcl`` opens release 1.0's final database and matches
  each cone gate with a gate of the same function on the same signals,
  looking through buffers, and creates the rest. 76 sinks take a new cone.
  The two new registers become scan flops: ``lite_gate_hold`` on the clock
  leaf and in the chain of ``lite_hold``, which drives it, and
  ``clear_done`` on a leaf of the free-running clock, behind
  ``u_core_sync.q``. 237 gates are created, and 265 gates of the old cones,
  with the buffers and hold buffers that repair had put on them, are left
  with nothing to drive and removed. The new cells start at the centre of
  the pins they connect to and are legalized with every other cell locked,
  after 21,737 fill cells around them were taken out.
- Incremental global and detailed routing gave 0 violations. 22 endpoints
  then missed hold, because the new cones had lost the hold buffers of the
  gates they replaced; hold repair on the routed cones inserted 70 hold
  buffers and resized 21 cells, and the second detailed route gave 0
  violations. 21,650 fill cells went back, and the database, DEF, netlists,
  abstract and parasitics were written as in the release's final stage.

The matching goes by structure. Where layout repair had rebuilt a gate (an
AND2 and an inverter into a NAND2, say) or swapped its pins, the old gate
does not match, and the sink takes the synthesized cone although its
function is unchanged: ``core_fresh`` and the stall gate's enable are two
such, and most of the 32 ``rdata_q`` bits keep their read multiplexer in
function but not in structure. A hand patch would have touched far fewer
cells. The sign-off's ``rtl`` and ``equiv`` checks prove the result either
way, and the equivalence checker proves the routed netlist against the
patched RTL.

A first version of the stage hung each new flop on the clock leaf of the
register that drives it. ``clear_done`` then sat on the lite clock behind
``clear_q``. All twelve runs of the top-level bench passed on that netlist,
and the sign-off's ``rtl`` and ``equiv`` found the register's next state
wrong (1 of 15,300). The stage now takes a register of the new flop's own
clock, from the synthesized netlist. A second version synthesized the copy
without the release's operator choices, so its lane multipliers differed
in structure from the database's, and ``equiv`` left 94 product registers
undecided; with the choices it passes (6 of 6).

The sign-off's frozen check, against release 1.0's final DEF with ports,
pins, pin order, outline, placement and clock tree kept:

========================== =====
figure                     ECO
========================== =====
cells added                307
cells removed              265
cells resized              11
cells moved                0
nets rerouted              967
========================== =====

Only the 265 removed gates and the two new registers, a change of the
clock tree's sinks, are listed under ``except``; the list is written by
``scripts/eco_except.py`` from the stage's change report. The goals bound
the ECO at these figures. The ECO's abstract equals release 1.0's:

::

  lef_equal: PASS size 261.468 x 200.88, 319 pins, 8 obstruction shapes on M1 M2 M3 M4 M5 M6 M7 M8, equal in both


Hold with joined inputs
-----------------------

About 13,900 of the 94,500 cells of release 1.0's final netlist have two or
three inputs on one net: 8,251 are AO32x1 with A2 and A3 joined, most others
OA332, AO332, OA331 and AO331. Synthesis writes them so because it covers a
function with the cheapest cell that computes it, and in the kit a larger
cell with an input repeated can be the cheaper one. AO32x1 has an area of
0.117 um2 against 0.131 um2 for AO22x1 (RVT), so an AND-OR of two pairs
becomes an AO32x1 with two inputs on one signal. The cure belongs to a later
job that resynthesizes, for example with such covers barred; an ECO on the
frozen netlist can't change it.

OpenSTA, and so the sign-off, times each input of such a gate alone, while
the router by default times them as switching together. ``make joined-hold``
times a layout with the router's default, the sign-off's constraints and
the layout's extracted parasitics, at FF, TT (TT Liberty with the SS
parasitics, since the kit has one set of extraction rules) and SS in both
modes, then times each input alone in the same session for comparison:

============ ===================== ============== ======================
corner, mode worst hold, joined    under 0        joined gates among the
             (alone), 1.0 / 1.1                   100 worst paths, 1.0
============ ===================== ============== ======================
FF func      +12.8 (+12.8) / +12.8 0 / 0          12 (3 entered by a
                                                  joined input)
FF shift     +12.8 (+12.8) / +12.8 0 / 0          9 (3)
TT func      +21.5 (+21.5) / +21.5 0 / 0          0
TT shift     +21.5 (+21.5) / +21.5 0 / 0          0
SS func      +33.9 (+33.9) / +33.9 0 / 0          0
SS shift     +33.9 (+33.9) / +33.9 0 / 0          0
============ ===================== ============== ======================

The worst hold paths are scan paths into SI pins and pass no joined gate,
so the worst slack is the same either way, and it agrees with the
sign-off's (+12.6 ps at FF) within 0.2 ps. Among the 100 worst endpoints at
FF, joined timing costs up to 12.2 ps in function (``cmd_wsel[12]`` into
``u_sram_z0`` through an AO332x2 with A2 and A3 joined, 15.1 against 27.3
ps, entered by B2) and 6.9 ps in shift; at TT and SS it costs nothing. With
40 ps more hold uncertainty, joined timing put 141 more FF endpoints under 0
than alone, so the effect is real near the margin but leaves every endpoint
met. No endpoint failed, so the ECO repairs none.


The sign-off runs
-----------------

All runs below started from one clean clone of 0967a3a with an empty home
folder, placed where the locked limits are visible, on 15 cores. Release
1.1's commit 97b9790 differs from it only in the recorded figures that these
runs wrote and in documents. The ECO's final DEF of the clone is byte for
byte that of the working build.

``make signoff SIGNOFF_ARGS="-j 12" ECO_SIGNOFF_ARGS="--release --record -j
12"`` rebuilt release 1.0 from synthesis to GDS and its views, applied the
ECO and built its GDS and views, and took 55 minutes. Release 1.0's
configuration ended:

::

  PASS  rtl          7 of 7 items passed, 1809 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       5 of 5 items passed, 123 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS huntsman_wfr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and all nine of its own checks passed, with the same figures as release
1.0's run (``joined_hold`` is new: FF +12.8, TT +21.5, SS +33.9 ps in both
modes). The equivalence proof of the ECO's netlist passed beside them: the
ECO's routed netlist was proved equivalent to the patched RTL, with a checked
proof certificate, and the proof ended with status 0. The make target that
ran it is not in later releases.

The sign-off command refused the ECO's arguments, since a release run
compares its figures with a record that an own run must write first:

::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the ECO's ``sdc_views``, which reads that run's report, could not run.
In the same clone, ``signoff run signoff/huntsman_wfr_eco.toml --record -j
12`` then ran every check and wrote the 15 figures of ``huntsman_wfr_eco``
to ``runs/signoff.csv`` (committed in 97b9790):

::

  PASS  frozen       7 of 7 items passed, 426 s
  PASS  rtl          7 of 7 items passed, 1860 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       2 of 2 items passed, 2 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS huntsman_wfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``make -k eco-own-checks`` then passed every own check on the ECO's layout
and views:

::

  scan_shift_sim: PASS 8 chains, 15299 flops, lengths 1912 to 1913
  reset_x_sim: PASS rtl: 17 control outputs known for 1000 cycles after reset; synth: 17 ...; layout: 17 ...
  clock_report: PASS core_clk insertion 312 ps skew 38 ps, lite_clk insertion 289 ps skew 2 ps
  design_figures: PASS utilization 53.0%, die 1.302:1, core 1.308:1, SLVT 0.7%
  lite_reset_entry: PASS build/huntsman_wfr_eco/src/tb/lite_reset_entry_tb.sv, every run
  lef_views: PASS 261.468 x 200.880 um, 317 signal pins and 2 supply pins (42 shapes on M9), ...
  liberty_views: PASS ff within 3.1 ps of flat, budget slack setup 226.6 hold 15.2 ps, ss within 3.4 ps ...
  sdc_views: PASS setup/hold ps func ff 224.5/12.8, func ss 17.1/33.9, shift ff 858.9/12.8, shift ss 806.7/33.9; at most 7.8 ps ...
  joined_hold: PASS worst hold ps, joined-input timing: ff func 12.8 (alone 12.8), ... ss shift 33.9 (alone 33.9)
  lef_equal: PASS size 261.468 x 200.88, 319 pins, 8 obstruction shapes on M1 M2 M3 M4 M5 M6 M7 M8, equal in both

Then ``signoff run signoff/huntsman_wfr_eco.toml --release -j 12`` ran
every check again with the release bars and no open item allowed:

::

  PASS  frozen       7 of 7 items passed, 420 s
  PASS  rtl          7 of 7 items passed, 1770 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       2 of 2 items passed, 2 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS huntsman_wfr_eco: 31 passed; not applicable: antenna, rebuilt, levels

in 30 minutes. Nothing is pending, so nothing was open, and the record check
compared 17 figures with those just recorded.

The hand-off folder of the clone, ``build/huntsman_wfr_eco/handoff``, held
the views of release 1.1, with a manifest that names the release; release
1.0's views stayed buildable in ``build/huntsman_wfr/handoff``.

Against release 1.0:

======================================== ========================== ==========================
figure                                   release 1.0                release 1.1
======================================== ========================== ==========================
setup slack SS / TT / FF                 +24.8 / +174.9 / +223.9 ps +24.8 / +172.8 / +222.3 ps
hold slack FF / TT / SS                  +12.6 / +21.3 / +34.0 ps   +12.6 / +21.3 / +34.0 ps
hold, joined inputs, FF / TT / SS        +12.8 / +21.5 / +33.9 ps   +12.8 / +21.5 / +33.9 ps
setup slack in shift, SS                 +808 ps                    +808 ps
clock latency, skew, port skew (SS)      271 ps, 32.5 ps, 9.6 ps    271 ps, 32.6 ps, 9.7 ps
insertion core / lite (clock_report)     312 / 288 ps               312 / 289 ps
IR drop                                  1.41%                      1.41%
die area                                 52,524 um2                 52,524 um2
utilization floorplan / routed           53.0% / 55.6%              53.0% / 55.6%
cells synthesized / placed               79,798 / 94,533            80,514 / 94,575
scan flops                               15,297                     15,299
wire length                              908,486 um                 909,968 um
power, of it macros                      96.3 mW, 61.3 mW           96.3 mW, 61.3 mW
latency, turnaround                      27,966 cycles, 30 cycles   same
coverage lines / branches                98.7% / 97.8%              98.7% / 97.8%
mutants all / control                    93.3% / 75.0%              93.3% / 75.0%
crossings of scheme other                1 (59 registers)           0
lite reset entry trials                  24                         216 in 8 runs
minimum low of ``lite_rst_n``            4 cycles                   6 cycles
DRC, router violations                   0, 0                       0, 0
======================================== ========================== ==========================


What was estimated or not run
-----------------------------

From the command's notes and from what the runs leave out:

- paths through fakeram_256x128, its power and so the IR drop rest on its
  typical-only view and the 3 mW a macro that the specification adds;
- LVS traced the GDS's metal and vias to the cells' pins, because the kit has
  no LVS deck, and the macros are black boxes taken as their LEF pins;
- DRC judged the stock classes only (70,568 markers in rules that stock
  blocks also break were not judged);
- the ``rtl`` equivalence left 1,360 of 47,461 compare points, the lanes'
  product registers among them, to 20,000 random cycles;
- power comes from a zero-delay activity, so glitch power is left out;
- the lite reset entry bench is an extra bench, which counts for coverage
  and mutants but not at a release and not in the bench check; it ran as an
  own check, and the ECO's two faults are judged by it;
- no run lands a fall of ``lite_rst_n`` inside a setup window, because the
  benches and the gate-level runs are at zero delay, so the late-fall cases
  of the interface (review row E4) were worked by hand only; nor does any run
  miss a short low in the synchronizer;
- the paths from registers launched at edge 4 to edge 5 of a lite reset (row
  E6) are timed at the lite period, not at the one core period they have;
- the status_clear run calibrates the framing event's timing from the ports
  outside a reset, so a fault that moved a clear in the same way inside and
  outside a reset would not be caught;
- no bench checks that a frame starting between a write at a marked edge
  after the fall and edge 5 runs the written count;
- TT hold in ``make joined-hold`` uses the SS parasitics, which equal the
  sign-off's TT parasitics in this kit;
- ``make eco-own-checks-fail`` ran on the working build before the release
  runs, not in the clone, and every bad input failed. The three faults of
  ``sdc_views`` first failed only for want of the ECO's sign-off report;
  run again with the report of a whole ECO sign-off on the same layout
  (byte for byte the clone's DEF), they failed for the fault (36.8 ps and
  20.0 ps from the sign-off, and the sourced helper);
- seven mutants survive, as in release 1.0, and the antenna check has no
  rules in this kit.

