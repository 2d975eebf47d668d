# Huntsman-WFR

Huntsman-WFR is the wavefront reconstructor for one laser-guide-star sensor of
an adaptive-optics real-time controller. Each frame it takes 60x60 pairs of
slopes on a 64-bit AXI4-Stream, solves the Fried-geometry normal equations on a
64x64 phase grid by conjugate gradient, preconditioned by one multigrid V-cycle
and warm-started from the previous frame, and sends the phase on a 128-bit
AXI4-Stream. It is one flat hard macro in ASAP7 at 1.1 GHz, with a 1.2 GHz
speed grade of the same outline and pins, and ten fakeram_256x128 macros,
and its results are bit-exact against the model in `model/`.

![Final placement of huntsman_wfr, cells coloured by unit](doc/placement.png)

The picture shows release 1.3's final placement with routing and supplies hidden: the
macro row along the north edge, and the cells coloured by unit (green intake,
cyan stencil, magenta grid transfer, yellow lanes, dark green scalar unit and
sequencer, dark magenta registers and clocks, red output, blue memory read
path; the plan's section Floorplan gives the key).

**Status:**

| release | grade | verdict | commit | record |
|---|---|---|---|---|
| 1.5 | 1,200 MHz (`huntsman_wfr_1200`, core clock 833 ps) | SIGNOFF PASS | 43eb437 | `runs/release-1.5.rst` |
| 1.4 | 1,100 MHz (`huntsman_wfr_eco`, core clock 909 ps) | SIGNOFF PASS | 7cb6d52 | `runs/release-1.4.rst` |

Release 1.5 is a 1,200 MHz speed grade of release 1.4: the same function
(release 1.4's patched sources), laid out afresh in the same outline and
pins. Its LEF equals release 1.4's (`make lef-equal`), so the top level can
place either grade; the GDS, netlists, parasitics, Liberty and SDC are the
grade's own, and the clock is 833 ps. Release 1.4 is release 1.3 (83732a1)
with one metal-only ECO on its spare cells, which fixes the lite clock's
edge spacing at a lite reset (review row E6). Earlier releases and their
records are listed in [runs/README.rst](runs/README.rst), and the
integration notes give what differs between the grades.

## Targets and results

Targets are those of the requirements, the locked limits and the
releases' own, at SS (0.63 V, 100 C) with 5% OCV, hold also at FF. Where a
limit differs between the grades, the 1,200 MHz grade's is given second.
Release 1.5's figures come from its recording run (d279fbc) and its
release runs (43eb437: `make signoff` and `--release`, both SIGNOFF PASS),
which gave the same figures and the same final DEF, and its own checks in
`make signoff`. Release 1.4's come from its release
runs (7cb6d52) and its own checks.

| target | limit | release 1.5, 1,200 MHz | release 1.4, 1,100 MHz |
|---|---|---|---|
| setup slack, `core_clk` at 909 / 833 ps, SS, 27 ps uncertainty | >= +15 ps | +16.1 ps (TT +124.5, FF +167.9) | +15.9 ps (TT +155.5, FF +212.4) |
| hold slack, 8 ps uncertainty, FF / TT / SS | >= +10 ps at FF | +13.4 / +21.5 / +34.2 ps | +13.4 / +21.1 / +32.7 ps |
| hold with the router's joined-input timing, FF / TT / SS | >= 0 | +13.4 / +21.5 / +34.2 ps, same as alone | +13.4 / +21.1 / +32.7 ps, same as alone |
| setup slack in shift at 100 MHz, SS | >= 0 | +698 ps | +750 ps |
| reset pins into their synchronizers | 909 / 833 ps | 833 ps in both modes, +698 ps | 909 ps |
| power, workload at SS | <= 66.0 / 75.0 mW | 68.0 mW (35.7 macros, 16.7 sequential, 5.3 clock, 10.3 logic) | 64.0 mW (35.3 macros, 15.2 sequential, 4.7 clock, 8.7 logic) |
| die area | <= 50,053 um2 | 254.988 x 196.290 um, 50,052 um2 | same |
| abstract (LEF) | equal to the release before | equal to release 1.4's (`make lef-equal`) | equal to release 1.3's |
| standard-cell area at the floorplan, scan swap, no taps or spares | <= 11,500 / 11,690 um2 | 11,294.1 um2 (53.2%, 81,265 cells) | 11,073.5 um2 |
| standard-cell area after repair, no taps or fill | recorded | 12,760 um2 | 12,359 um2 |
| buffers that repair and hold fixing add | <= 9,000 / 10,000 | 9,498 (8,294 repair, 1,204 hold) | 8,715 (7,811 repair, 904 hold) |
| spare cell groups | >= 20 complete, every register within 40 um | 31, each complete (none in use), every register within 35.1 um | 33, 32 complete (g02's AO22 in use), within 32.1 um |
| reset registers unknown at the end of reset, four-state, three netlists | 0 | 0 of 1,072 (RTL), 0 of 1,070 (synthesized, routed) | same |
| insertion delay, `core_clk` / `lite_clk` | 350 / 420 ps | 331 / 305 ps | 334 / 310 ps |
| clock skew | 80 ps | 40 / 1 ps | 45 / 1 ps |
| clock branches: loss of the five worst setup paths after the reconvergence credit (finding M5) | <= 10 ps | 10.6 to 22.6 ps, open | 12.1 to 43.5 ps |
| static IR drop per net, estimate | 3% | 1.47% | 0.94% |
| SLVT share of cells | 25% (the grade's plan aims at 20%) | 1.6% (1,508 of 95,072; 30,594 LVT, 62,970 RVT) | 1.0% |
| cells (ceiling 100,000) | 100,000 | 81,265 synthesized, 95,072 placed | 89,602 placed (release 1.3's netlist, 77,464 synthesized) |
| last slope to last phase word, 4 iterations / turnaround | 33,000 / 33 cycles | 27,966 / 30 cycles, 23.3 us | 27,966 / 30 cycles, 25.4 us |
| scan: 8 chains, full scan | flush and pattern pass | 1,916 to 1,917 flops, 15,330 with the spares | 1,916 to 1,917 flops, 15,332 with the spares |
| DRC / router violations | 0 | 0 / 0 | 0 / 0 |
| coverage, lines / branches; mutants all / control | sign-off bars | 98.7 / 97.2%; 93.3 / 80.0% | same |
| flow timing against the sign-off | within 5 ps | +16.2 against +16.1 ps setup, 13.4 against 13.4 ps hold | within 0.1 ps |
| view checks: lef_views / liberty_views / sdc_views | pass | pass / pass (within 3.0 ps SS, 2.7 ps FF) / pass (2.8 ps from the sign-off) | pass / pass (within 3.1 ps SS, 3.0 ps FF) / pass (0.2 ps from the sign-off) |
| equivalence: the sign-off's `rtl` and `equiv` | pass | pass, against release 1.4's patched RTL | pass |
| lite clock edges less than two core periods after an edge with `lite_rst` low, lite reset entry bench | 0 | 0 of 907 edges (RTL; the routed netlist too) | 0 of 907 edges |
| cells added / removed / moved / resized, nets rerouted | release 1.4's ECO: 0 each, 4 nets | not an ECO | 0 / 0 / 0 / 0, 4 nets on M1 to M4 |

Timing through fakeram_256x128, power and IR drop rest on the macro's
typical-only view and are estimates, as the sign-off command notes.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the model's tests, the sign-off command's function checks on the
sources (lock, design, bench, coverage, mutants), the lite reset entry run,
the clock gates' reset proof and the four-state reset run of the RTL with
their runs on bad inputs, synthesis and the layout through placement with
its checks (`signoff --early`, `scripts/check_floorplan.py`), the
equivalence of the placed netlist with the RTL, `make eco-ci`: the same
function checks on release 1.4's patched copy, `signoff --early` on that
copy's synthesis (a level that CI doesn't place, so no taps are judged),
and its lite reset entry bench on the patched RTL and on release 1.3's,
where it must fail, and
`make grade-ci`: the 1,200 MHz grade's synthesis and placement with
`signoff --early` and the floorplan check.

`make signoff` builds release 1.3's layout from a clean checkout to GDS and
the hand-off views, then release 1.4's ECO on it, then the 1,200 MHz grade
of release 1.5, and runs the whole sign-off and the project's own checks on
the three levels (`signoff/huntsman_wfr.toml`, `signoff/huntsman_wfr_eco.toml`
and `signoff/huntsman_wfr_1200.toml`). It fails if any part fails.
`SIGNOFF_ARGS`, `ECO_SIGNOFF_ARGS` and `GRADE_SIGNOFF_ARGS` pass options to
each level's run, such as `--record`. The own checks (`make own-checks`,
`make eco-own-checks` on the ECO's folder and `make grade-own-checks` on
the grade's) are scan shift through every chain, the four-state
reset run (every register that the RTL resets known at the end of its
domain's reset, on the RTL and both netlists), the proof that every clock
gate with a reset behind it is open while its domain's reset is asserted,
each macro clocked by a gate of its own, insertion delay and skew,
utilization, outline and SLVT share, the lite reset entry run (with the
lite clock spacing on release 1.4's patched RTL and routed netlist), hold
with the router's joined-input timing, the three checks of the views, the
abstract's pins against release 1.2's, the area and buffer figures, the
spare cells, and for releases 1.4 and 1.5 the abstract against the
release before (`make lef-equal`). Each has a `-fails` target that runs it
on a bad input (`make own-checks-fail`, `make eco-own-checks-fail`, `make
grade-own-checks-fail`).

A make with `GRADE=1200` runs the layout stages in `build/huntsman_wfr_1200`
with the same scripts, from release 1.4's patched synthesis, with
constraints that make writes from the 1,100 MHz grade's at 833 ps and the
grade's settings in `flow/huntsman_wfr/grade_1200.tcl`; `make grade-layout`
and `make grade-views` run it from the top. `make frame-latency` gives the
frame latency at four and five iterations, `make path-classes` the worst
slack by class of path, and `make synth-units` the syntheses' cells by
unit.

The ECO stage (`make eco-layout`) reconnects one spare cell on release
1.3's final database and routes only the nets that it touched, and `make
eco-views` collects release 1.4's views in `build/huntsman_wfr_eco/handoff/`
with a manifest that names the release. `make worst-paths SIGNOFF_OUT=DIR`
lists the five worst setup and hold paths of a sign-off run with their
clock arrivals. `make breakdown`, `make clock-cost` and `make duty` break a
routed layout's power down by unit, clock level and gate duty. `make
picture` draws the placement picture above. The integration notes for the
top level are in [doc/integration.rst](doc/integration.rst).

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
| `eco/` | release 1.4's patches of the RTL and the lite reset entry bench, which make applies to a copy |
| `model/` | the bit-exact model and the case generator |
| `tests/` | cases for the bench, model tests, fault inputs of the checks |
| `constraints/` | SDC for the modes `func` and `shift`, from which make writes the 1,200 MHz grade's |
| `flow/` | the layout flow, a Tcl script per stage, spare cells, release 1.4's metal-only ECO stage, and the 1,200 MHz grade's settings |
| `scripts/`, `mk/` | the project's own checks, the views and their make targets |
| `signoff/` | the sign-off configurations of release 1.3, of release 1.4's ECO and of the 1,200 MHz grade, and the locked limits of both grades |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |

## Closed and open

Closed, each with its record in `runs/` (the commits are listed there):

- The specification, model, RTL and testbench at full size, the constraints,
  the layout flow to GDS, the own checks and CI, and the first release run
  with SIGNOFF PASS (`runs/signoff-2-release.rst`).
- Review cases L1 to L7, the frozen outline and the hand-off views: release
  1.0 (`runs/release-1.0.rst`).
- The lite reset ECO on release 1.0, review rows E1 to E5 and E7: release
  1.1 (`runs/release-1.1.rst`).
- The new outline, spare cells and extraction as the sign-off's: release
  1.2 (`runs/release-1.2.rst`).
- Clock gating for power, review rows C1 to C10: release 1.3
  (`runs/release-1.3.rst`).
- Review row E6 by a metal-only ECO on release 1.3's spares, review rows F1
  to F11, and findings M1 to M4 and M6 of the release 1.3 review: release
  1.4 (`runs/release-1.4.rst`).
- The 1,200 MHz speed grade, review rows P1 to P5 and G1 to G5, and
  finding N1 of the release 1.4 review: release 1.5
  (`runs/release-1.5.rst`). Finding M5 stays open (below).

Open, or known weaknesses:

- Finding M5 of the release 1.3 review stays open after release 1.5's
  layout. Its five worst setup paths lose 10.6 to 22.6 ps to their clock
  branches after the reconvergence credit (release 1.4: 12.1 to 43.5 ps),
  over the 10 ps that closes it. The part of a gate's subtree that two
  registers don't share, with its 5% derate, costs 10.6 to 12.8 ps even
  under one gate; a tighter skew for the tree and the tree builder's useful skew
  were tried and gave nothing (run record Release 1.5, attempts 3 and 4).
  Release 1.4 keeps its tree, since a metal-only ECO can't change it.
- Release 1.5's plan section was written, and reviewed, after its first
  two layout attempts, not before the first layout run as its work order
  asked. The review's findings (G1 to G5) changed the plan's text only.
- In release 1.5 the worst macro write path (+30.7 ps) carries two hold
  buffers of 106 ps at SS while its pin keeps +54.8 ps of hold at FF, and
  about half of each macro's read registers are placed more than 20 um from
  it (rows G1, G2). Neither is needed at 833 ps.
- The 1,200 MHz grade was signed off at 833 ps only.
- Release 1.4 used group g02's only AO22, so 32 of the 33 spare groups are
  complete. A later ECO near the divider has the next AO22 about 38 um
  away.
- From release 1.4 a synchronized low of `lite_rst_n` of one cycle, when
  `lite_phase` marks edges 2 and 4, resets no AXI4-Lite register (row F1).
  Such a low is below the interface's minimum of six cycles.
- The top-level bench's own lite reset runs fall only with the marks at
  edges 1 and 3; the marks at 2 and 4 are covered by the lite reset entry
  bench alone. The lite reset entry bench checks the lite clock spacing on
  the RTL and on netlists in the project's own runs, but not inside the
  sign-off's mutant runs, whose flattened design has no clock module to
  probe.
- The patched copy's synthesis, which release 1.5 is laid out from, gives
  81,265 cells against release 1.3's 77,464, because with release 1.3's
  operator choices synthesis keeps its medium-effort build, which is larger
  and faster (finding N1, `make synth-units`). The two can't be compared by
  cell count.
- The design relies on a macro holding its output while its clock is
  closed (review row C10); no assertion checks that `rdata` loads exactly
  one edge after a read.
- The testbench never raises `scan_en`, so the scan-mode side of the four
  gated-clock assertions is not covered (branch coverage 97.2%).
- The flow's headline setup figure at SS includes the path from `scan_en` to
  `scan_out[0]`, which only the flow times at the functional clock; the
  functional paths agree with the sign-off within 1 ps. The route stage
  reads its constraints before routing, so its own report keeps the port
  budgets' reference from placement.
- Six mutants survive (93.3% of all, 80.0% of control mutants caught): bit
  27 of the frame counter, the read-pending chip enable of one SRAM wrapper,
  the 16-level constant of the transfer, the restriction clock-gate enable,
  the intake's zero-row restart value and a sequencer idle copy, each with
  its reason in `tb/README.rst`. A run can't start a counter near its carry,
  because the sign-off's bench rules keep a bench out of the design's
  inside.
- After a core reset every exponent is 7, so a small input takes several
  frames to come through: a 2 LSB tilt straight after a reset gave ramps of
  0, 0, 5, 86 and 117 LSB over its first five frames in the model (the ideal
  is 120). The documents state this; the reset values were not changed.
- From release 1.1 a transfer taken at a lite edge that `lite_phase` marks
  after `lite_rst_n` falls is never answered, which agrees with AXI4 only
  where the pin also resets the master (review row E5). The late-fall
  cases were worked by hand only in the project's benches, because every
  run is at zero delay (row E4); the release 1.4 review simulated them by
  landing the fall just after edge 1 (row F10), which the benches don't.
- `lite_rst_n` must now be held low for six cycles, two more than in
  release 1.0 (review row E7).
- The macro's timing, power and IR figures are estimates from its
  typical-only view. LVS on this kit is a trace of metal to cell pins, with
  no device extraction.
- The `rtl` equivalence leaves the lanes' product registers to random
  simulation.
- A frame at eight iterations takes longer than 33,000 cycles. The latency
  limit applies at four iterations only, as the requirements state.
- The cell count (77,464 synthesized in release 1.3) is above the plan's
  50,000 at the smallest lane count allowed, and below the 100,000
  ceiling.
- A first version of release 1.1's ECO hung the new `clear_done` flop on
  the lite clock. Every run of the top-level bench passed on that netlist; the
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
