# Huntsman-WFR

Huntsman-WFR is the wavefront reconstructor for one laser-guide-star sensor of
an adaptive-optics real-time controller. Each frame it takes 60x60 pairs of
slopes on a 64-bit AXI4-Stream, solves the Fried-geometry normal equations on a
64x64 phase grid by conjugate gradient, preconditioned by one multigrid V-cycle
and warm-started from the previous frame, and sends the phase on a 128-bit
AXI4-Stream. It is one flat hard macro in ASAP7 at 1.1 GHz with ten
fakeram_256x128 macros, and its results are bit-exact against the model in
`model/`.

![Final placement of huntsman_wfr, cells coloured by unit](doc/placement.png)

The picture shows the final placement with routing and supplies hidden: the
macro row along the north edge, and the cells coloured by unit (green intake,
cyan stencil, magenta grid transfer, yellow lanes, dark green scalar unit and
sequencer, dark magenta registers and clocks, red output, blue memory read
path; the plan's section Floorplan gives the key).

**Status: release 1.2, not signed off: the power goal and one release-only
fault open.** The release commit is 887bb81; its record is
`runs/release-1.2.rst`. Release 1.2 rebuilds the block from release 1.1's
RTL (the lite reset change now stands in `rtl/` and the benches) and
recovers area and power by implementation alone: synthesis may use the small
cells, placement and repair settings changed at their causes, the scan
chains follow the clock leaves, the ECO stage swaps LVT cells with slack to
RVT, the outline is sized again at 53%, and 34 spare cell groups stand ready
for metal-only ECOs. The hand-off parasitics are extracted as the sign-off
extracts them, and a SAT proof shows every clock gate open while its
domain's reset is asserted. In a clean clone of 887bb81, `signoff run
--release` gave SIGNOFF FAIL, with exactly two items failing: the power goal
(93.1 mW against 91.0 mW, on the pending list after four attempts) and the
fault planted only at a release, the datapath clock gate without its reset,
which the sign-off's gate-level runs from three fixed random starts no
longer catch on this netlist (the new proof catches it; see Open). One
`make signoff` with its default arguments gave SIGNOFF OPEN (28 checks
passed; open only the power goal), every own check passed, and the target
ended with status 0. The figures were then recorded by a run with
`--record` of their own (SIGNOFF OPEN, open only the power goal;
`runs/signoff.csv`, bb4355d).
Release 1.1 (97b9790) and release 1.0 (be53a25) were signed off; each
rebuilds from its own commit with `git checkout COMMIT && make signoff`
(1.1's layout by its ECO targets, as its README says).

For the top level, release 1.2 changes the size (die 254.988 x 196.290 um,
50,052 um2, against 261.468 x 200.880 um), the pin positions (same order,
edges and layers, moved with the edges) and the LEF; the function, port
timing and SDC are those of release 1.1 (integration notes, section Views).

## Targets and results

Targets are those of the requirements, the locked limits and release 1.2's
own, at SS (0.63 V, 100 C) with 5% OCV, hold also at FF. Release 1.2's
figures come from its third release run (887bb81), release 1.1's from its own
(`runs/release-1.1.rst`).

| target | limit | release 1.2 | release 1.1 |
|---|---|---|---|
| setup slack, `core_clk` 909 ps, SS, 27 ps uncertainty | >= +15 ps (1.2) | +18.1 ps (TT +152.5, FF +210.4) | +24.8 ps |
| hold slack, 8 ps uncertainty, FF / TT / SS | >= +10 ps at FF (1.2) | +14.1 / +22.9 / +35.1 ps | +12.6 / +21.3 / +34.0 ps |
| hold with the router's joined-input timing, FF / TT / SS | >= 0 | +14.6 / +23.3 / +35.3 ps (flow), same as alone | +12.8 / +21.5 / +33.9 ps |
| setup slack in shift at 100 MHz, SS | >= 0 | +768 ps | +808 ps |
| power, workload at SS | <= 91.0 mW (1.2) | **93.1 mW, missed** (61.2 macros, 17.6 registers, 5.6 clock, 8.8 logic) | 96.3 mW |
| standard-cell area at the floorplan, scan swap, no taps or spares | <= 11,500 um2 | 11,189 um2 | 12,486 um2 (1.0) |
| buffers that repair and hold fixing add | <= 9,000 | 8,745 (7,833 repair, 912 hold) | 13,426 |
| spare cell groups | >= 20 | 34, every register within 33.0 um | 0 |
| die area at 53% | <= 52,524 um2 | 254.988 x 196.290 um, 50,052 um2, 53.0% | 52,524 um2 |
| outline aspect ratio | 1.3:1 | die 1.299:1, core 1.306:1 | 1.302:1 |
| insertion delay, `core_clk` / `lite_clk` | 350 / 420 ps | 316 / 304 ps | 312 / 289 ps |
| clock skew | 80 ps | 33 / 2 ps | 38 / 2 ps |
| static IR drop per net, estimate | 3% | 1.34% (8.43 mV) | 1.41% |
| SLVT share of cells | 25% | 1.5% | 0.7% |
| cells (ceiling 100,000) | 100,000 | 78,569 synthesized, 90,705 placed | 80,514 / 94,575 |
| cells with joined inputs | reported | 2,873 | 13,877 |
| last slope to last phase word, 4 iterations / turnaround | 33,000 / 33 cycles | 27,966 / 30 cycles | same |
| scan: 8 chains, full scan | flush and pattern pass | 1,916 to 1,917 flops, 15,333 with the spares | 15,299 |
| no control output unknown after reset | 0 unknown | 0 of 17 (RTL, synthesized, routed) | same |
| lite reset entry run | pass | pass, every run | same |
| DRC / router violations | 0 | 0 / 0 | 0 / 0 |
| coverage, lines / branches; mutants all / control | sign-off bars | 98.7 / 97.8%; 93.3 / 75.0% | same |
| view checks: lef_views / liberty_views / sdc_views | pass | pass / pass (within 2.3 ps SS, 2.1 ps FF) / pass (0.0 ps from the sign-off) | pass |

Timing through fakeram_256x128, power and IR drop rest on the macro's
typical-only view and are estimates, as the sign-off command notes.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the model's tests, the sign-off command's function checks on the
sources (lock, design, bench, coverage, mutants), the lite reset entry run,
the clock gates' reset proof and its run on a bad input, synthesis and the
layout through placement with its checks (`signoff --early`,
`scripts/check_floorplan.py`) and the equivalence of the placed netlist with
the RTL.

`make signoff` builds the layout from a clean checkout to GDS and the
hand-off views, runs the whole sign-off (`SIGNOFF_ARGS` passes options, such
as `--record`) and the project's own checks, and fails if either fails. The
own checks (`make own-checks`) are scan shift through every chain, the
four-state reset run, the proof that every clock gate is open while its
domain's reset is asserted, insertion delay and skew, utilization, outline
and SLVT share, the lite reset entry run, hold with the router's joined-input
timing, the three checks of the views, release 1.2's area and buffer
figures (`make recovery-figures`) and the spare cells (`make spare-cells`).
Each has a `-fails` target that runs it on a bad input (`make
own-checks-fail`). `make views` collects the views of release 1.2 in
`build/huntsman_wfr/handoff/` with a manifest that names the release.
`make breakdown` and `make clock-cost` break a routed layout's area and
power down by unit and kind, and its clock tree by level.
`make picture` draws the placement picture above. The integration notes for
the top level are in [doc/integration.rst](doc/integration.rst).

The project needs the machine's sign-off command `signoff` (1.6d), Verilator,
Yosys, OpenROAD, OpenSTA and KLayout, and the ASAP7 kit of OpenROAD-flow-scripts
in `$FLOW_HOME`. Synthesis, placement and routing, simulation and equivalence
use the tools listed, with versions, in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan, arithmetic, interface, integration notes, review table, placement picture |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the lite reset entry bench, cell and macro models |
| `model/` | the bit-exact model and the case generator |
| `tests/` | cases for the bench, model tests, fault inputs of the checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the layout flow, a Tcl script per stage, spare cells, and the functional ECO scripts kept for a later ECO |
| `scripts/`, `mk/` | the project's own checks, the views and their make targets |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |

## Closed and open

Closed, with the commits that landed them:

- The specification, interface and review table (dfe71ce, 2d034b3, 2d1cc76),
  the bit-exact model with its cases (710c6e0), the whole RTL at full size
  and the testbench (27e2c83, 5a5af8d), LANES chosen as 4 from the cell count
  (9db4ab8, `runs/synth-1-lanes.rst`: 131,904 cells at 8 lanes).
- Constraints for `func` and `shift` (ca6a743), the layout flow to GDS
  (d35bcb4, 831d0f3), the project's own checks (d3d7efe), CI (8b96c62,
  11ea2ec, c0e32af, c23703d).
- The first release run with SIGNOFF PASS (`runs/signoff-2-release.rst`).
- The review cases L1 to L7 of the changed architecture, each tested before
  it was changed (91ffa85, 40ecbdd): b's exponent learned like the other
  sites (L1), three more bits of headroom after a saturation (L2), the claim
  for the first frame after a reset corrected (L3), the AXI4-Lite readies
  held low from the reset pin on (L4), SAT_COUNT restarted at each frame's
  first beat (L5), 128 sequencer exponents instead of 143 (L6), and the
  description of `lite_phase` during a lite reset (L7).
- The frozen outline as fixed settings, the westmost VSS strap restored at
  its cause, the rail-to-strap check, the M8 trial (not kept) and the
  placement picture (82ac25b, `runs/pdn-1-m8.rst`).
- The timing misses that the review-case RTL brought: the piston multiplier's
  operand registered (3842739, -20.1 ps to met at global routing), and the
  macro clock buffers fed from leaves at the tree's common depth (9a4b148,
  skew 104.7 to 39.6 ps).
- The allow list names only the unread write data bits (48b4160).
- The hand-off views with a manifest and their three checks, the lite reset
  entry run, the integration notes (12f5145, a2cdf95, d8eb997), and the
  block's own faults in the sign-off configuration (6c0533d).
- Release 1.0 (`runs/release-1.0.rst`).
- Release 1.1, the lite reset ECO (`runs/release-1.1.rst`): the fault shown
  on release 1.0 (the crossing check without the entry of scheme other
  fails on 59 AXI4-Lite registers); the patch in `eco/` with its benches
  (8479ba3), the independent review's findings E1 to E7, each fixed or
  documented with its test (8479ba3, 1c27b36); the ECO stage on release
  1.0's routed database, its sign-off configuration, faults and goals
  (37e1807, 1e8baf5, 0967a3a); the ECO's synthesis built as the release's
  (d71cddf); the own check of hold with the router's joined-input timing
  (b0544bd) and the ECO's equivalence proof (9bc8778).

- Release 1.2 (`runs/release-1.2.rst`): release 1.1 folded into the
  sources (83c9a8f, 98cc5e8); the breakdown of area and power (e03da02); the
  synthesis cell list (6fbbbf1); the new outline, repair settings, scan
  order by clock leaf, spare cells and the area and buffer figures (fc36abe);
  RVT recovery in the ECO stage, the fanout cap and the clock cost by level
  (b543b33); goals and pending rows (1501fe9); the hand-off parasitics
  extracted as the sign-off extracts, which closed the sdc_views miss of the
  first release run (e888fed, edbc87c); the scan chains started behind their
  scan inputs' port buffers, which the new parasitics showed missing
  (cf8a5ab); the clock report on the hand-off parasitics and the
  integration notes' figures brought to release 1.2 (ffaf843); the clock
  gates' reset proof, which catches the datapath gate's fault that the
  gate-level runs from random starts no longer catch (926b94d); the ECO's
  power recovery kept at its cause, the clock arrivals that swapped flops
  move (887bb81, 93.508 to 93.138 mW). Met in the third release run:
  standard-cell area 11,189 um2, 8,745 repair and hold buffers, 34 spare
  groups, die 50,052 um2, setup +18.1 ps, hold +14.1 ps, every own check.

Open, or known weaknesses:

- Release 1.2 misses its power target: 93.1 mW in the third release run
  against 91.0 mW after four attempts (the cell list, repair and scan order;
  flops kept at x1, not kept; RVT recovery with the fanout cap; the
  recovery's tolerance for moved clock arrivals). Registers and macros take
  78.7 mW, set by the RTL's clocking; reaching 91 mW needs register banks
  gated behind wfr_clock_gate, an RTL change. It stands in `tb/pending`.
- The sign-off's fault planted only at a release, the datapath clock gate
  without its reset (design review R3), is no longer caught: its
  gate-level runs from three fixed random starts all begin with the gate
  open on release 1.2's synthesized netlist, so every run passes, and a
  `--release` run fails on it. The same bench from starts 4 to 15 failed
  six times in twelve, so the miss is the draw of the three starts; the
  bench is locked and the draw is not the project's to change.
  `scripts/gate_reset_proof.py` catches the fault on the RTL (a fault entry
  of its own passes). The item is not in `tb/pending`, because a row for a
  fault planted only at a release fails every other run, which does not
  plant it.
- The layout stages time on the router's own extraction, which carries 7.8%
  more capacitance than the sign-off's; the flow's final setup slack reads
  11 to 20 ps under the sign-off's in the release runs. Only the hand-off
  views use the sign-off's extraction, so the ECO's RVT recovery stops where
  the router reads 6.35 ps, which the sign-off reads as +18.1 ps; the margin
  above +15 ps is left unused.
- Release 1.2's `--release` run fails on the power goal, which a release
  run does not allow open, and on the fault above.
- The functional ECO scripts skip spare cells but have not been run on a
  layout with spares.

- Seven mutants survive (93.3% of all, 75% of control mutants caught): bit 27
  of the frame counter, the read-pending chip enable of one SRAM wrapper, the
  16-level constant of the transfer, the restriction clock-gate enable, the
  intake's zero-row restart value, a sequencer idle copy, and the site
  exponent write condition inverted. `tb/README.rst` gives the reason for
  the first six; for the seventh, a reading suggests that the last write in
  each wait carries the same value, which has not been checked in full. A
  run can't start a counter near its carry, because the sign-off's bench
  rules keep a bench out of the design's inside.
- After a core reset every exponent is 7, so a small input takes several
  frames to come through: a 2 LSB tilt straight after a reset gave ramps of
  0, 0, 5, 86 and 117 LSB over its first five frames in the model (the ideal
  is 120). The documents state this; the reset values were not changed.
- From release 1.1 a transfer taken at a lite edge that `lite_phase` marks
  after `lite_rst_n` falls is never answered, which agrees with AXI4 only
  where the pin also resets the master (review row E5). Registers launched
  at edge 4 of a lite reset are taken at edge 5, one core period later, on
  paths that the timer takes at the lite period; every register with a
  reset takes its reset value there, and the three without one are
  reloaded before they are read, but the path is not timed at 909 ps (row
  E6). The late-fall cases were worked by hand only, because every run is
  at zero delay (row E4).
- The ECO copies whole cones where layout repair had rebuilt or pin-swapped
  the gates of an unchanged function, so it added 307 cells and removed 265
  where a hand patch would have touched far fewer. The sign-off's `rtl` and
  `equiv` and the equivalence checker's proof of the ECO's netlist prove
  the result.
- `lite_rst_n` must now be held low for six cycles, two more than in
  release 1.0 (review row E7).
- The macro's timing, power and IR figures are estimates from its
  typical-only view. LVS on this kit is a trace of metal to cell pins, with
  no device extraction.
- The `rtl` equivalence leaves the lanes' product registers to random
  simulation.
- A frame at eight iterations takes longer than 33,000 cycles. The latency
  limit applies at four iterations only, as the requirements state.
- The cell count (78,569 synthesized in release 1.2) is above the plan's 50,000 at the smallest lane count allowed, and below
  the 100,000 ceiling.
- A first version of the ECO hung the new `clear_done` flop on the lite
  clock. Every run of the top-level bench passed on that netlist; the
  sign-off's `rtl` and `equiv` found it. The reason the benches missed it
  was not worked out.
- M8 carries only the supply ring's north and south sides: M8 straps over the
  rows cut rails off, and straps over the macros lowered no drop, because
  the sign-off feeds every M9 strap (`runs/pdn-1-m8.rst`).
- The rail-to-strap check misses one case: with an inner strap removed, the
  rails are 17.0 um from their next strap, under the 17.809 um pitch, so the
  M9 pair check catches that fault instead.
- 2,873 cells have two or more inputs on one net in release 1.2 (13,877 in
  1.1), mostly AO32x1, OAI322xp33 and AOI322xp5 covers. Timed with the
  router's joined-input timing, release 1.2 has the same worst hold as with
  each input alone (`make joined-hold`).
