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

**Status: release 1.4, signed off** (SIGNOFF PASS on both levels, release
commit 7cb6d52, record `runs/release-1.4.rst`). Release 1.4 is release 1.3
(83732a1) with one metal-only ECO on its spare cells, which fixes the lite
clock's edge spacing at a lite reset (review row E6).

For the top level, release 1.4 keeps release 1.3's abstract (the LEF is
equal, `make lef-equal`), outline, pins, port timing and SDC. The GDS, the
netlists, the parasitics and the Liberty views are new, and the AXI4-Lite
registers take a lite reset at the second core edge after the last lite
edge that `lite_phase` marks (edge 5 or 6 after the fall, interface section
AXI4-Lite reset). Earlier releases and their records are listed in
[runs/README.rst](runs/README.rst).

## Targets and results

Targets are those of the requirements, the locked limits and the
releases' own, at SS (0.63 V, 100 C) with 5% OCV, hold also at FF. Release
1.4's figures come from its release runs (7cb6d52), which repeat its
recording run (7d1a71f), and its own checks; the lite clock spacing row
comes from `make eco-lite-reset-entry` and its `-fails` run on release
1.3's RTL. Release 1.3's figures come from its release runs (83732a1).

| target | limit | release 1.4 | release 1.3 |
|---|---|---|---|
| lite clock edges less than 1,818 ps after an edge with `lite_rst` low, lite reset entry bench | 0 | 0 of 907 edges within two core periods | 106 of 1,119 |
| cells added / removed / moved / resized by the ECO | 0 each | 0 / 0 / 0 / 0 | not an ECO |
| nets rerouted by the ECO; layers changed | <= 40 (goal 4); none from M5 up | 4; M1 to M4, V1 to V3 | not an ECO |
| abstract (LEF) against release 1.3's | equal | equal (`make lef-equal`) | equal to 1.2's pins |
| power, workload at SS | <= 66.0 mW | 64.0 mW (35.3 macros, 15.2 sequential, 4.7 clock, 8.7 logic) | 64.0 mW |
| setup slack, `core_clk` 909 ps, SS, 27 ps uncertainty | >= +15 ps | +15.9 ps (TT +155.5, FF +212.4) | +15.9 ps (TT +155.5, FF +212.4) |
| hold slack, 8 ps uncertainty, FF / TT / SS | >= +10 ps at FF | +13.4 / +21.1 / +32.7 ps | +13.4 / +21.1 / +32.7 ps |
| hold with the router's joined-input timing, FF / TT / SS | >= 0 | +13.4 / +21.1 / +32.7 ps, same as alone | same |
| setup slack in shift at 100 MHz, SS | >= 0 | +750 ps | +750 ps |
| die area | <= 50,053 um2 | 254.988 x 196.290 um, 50,052 um2 | same |
| standard-cell area at the floorplan, scan swap, no taps or spares | <= 11,500 um2 | 11,073.5 um2 (release 1.3's floorplan) | 11,073.5 um2 |
| buffers that repair and hold fixing add | <= 9,000 | 8,715 (unchanged) | 8,715 (7,811 repair, 904 hold) |
| spare cell groups | >= 20 complete, every register within 40 um | 33, 32 complete (g02's AO22 in use), within 32.1 um | 33, within 32.1 um |
| reset registers unknown at the end of reset, four-state, three netlists | 0 | 0 of 1,072 (RTL), 0 of 1,070 (synthesized, routed) | same |
| insertion delay, `core_clk` / `lite_clk` | 350 / 420 ps | 334 / 310 ps | 334 / 310 ps |
| clock skew | 80 ps | 45 / 1 ps | 45 / 1 ps |
| static IR drop per net, estimate | 3% | 0.94% VDD, 0.94% VSS | same |
| SLVT share of cells | 25% | 1.0% | 1.0% |
| cells (ceiling 100,000) | 100,000 | 89,602 placed, as 1.3 (the patched RTL synthesizes to 81,265) | 77,464 synthesized, 89,602 placed |
| last slope to last phase word, 4 iterations / turnaround | 33,000 / 33 cycles | 27,966 / 30 cycles | same |
| scan: 8 chains, full scan | flush and pattern pass | 1,916 to 1,917 flops, 15,332 with the spares | same |
| DRC / router violations | 0 | 0 / 0 | 0 / 0 |
| coverage, lines / branches; mutants all / control | sign-off bars | 98.7 / 97.2%; 93.3 / 80.0% | 98.7 / 97.2%; 93.3 / 80.0% |
| view checks: lef_views / liberty_views / sdc_views | pass | pass / pass (within 3.1 ps SS, 3.0 ps FF) / pass (0.2 ps from the sign-off) | pass |

Timing through fakeram_256x128, power and IR drop rest on the macro's
typical-only view and are estimates, as the sign-off command notes.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the model's tests, the sign-off command's function checks on the
sources (lock, design, bench, coverage, mutants), the lite reset entry run,
the clock gates' reset proof and the four-state reset run of the RTL with
their runs on bad inputs, synthesis and the layout through placement with
its checks (`signoff --early`, `scripts/check_floorplan.py`), the
equivalence of the placed netlist with the RTL, and `make eco-ci`: the same
function checks on release 1.4's patched copy and its lite reset entry
bench on the patched RTL and on release 1.3's, where it must fail.

`make signoff` builds release 1.3's layout from a clean checkout to GDS and
the hand-off views, then release 1.4's ECO on it, and runs the whole
sign-off and the project's own checks on both levels (`signoff/huntsman_wfr.toml`
and `signoff/huntsman_wfr_eco.toml`). It fails if any part fails.
`SIGNOFF_ARGS` and `ECO_SIGNOFF_ARGS` pass options to each level's run, such
as `--record`. The own checks (`make own-checks`, and `make eco-own-checks`
on the ECO's folder) are scan shift through every chain, the four-state
reset run (every register that the RTL resets known at the end of its
domain's reset, on the RTL and both netlists), the proof that every clock
gate with a reset behind it is open while its domain's reset is asserted,
each macro clocked by a gate of its own, insertion delay and skew,
utilization, outline and SLVT share, the lite reset entry run (with the
lite clock spacing on release 1.4's patched RTL and routed netlist), hold
with the router's joined-input timing, the three checks of the views, the
abstract's pins against release 1.2's, the area and buffer figures, the
spare cells, and for release 1.4 its abstract against release 1.3's (`make
lef-equal`). Each has a `-fails` target that runs it on a bad input (`make
own-checks-fail`, `make eco-own-checks-fail`).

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
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the layout flow, a Tcl script per stage, spare cells, and release 1.4's metal-only ECO stage |
| `scripts/`, `mk/` | the project's own checks, the views and their make targets |
| `signoff/` | the sign-off configurations of release 1.3 and of release 1.4's ECO, and the locked limits |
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

Open, or known weaknesses:

- Finding M5 of the release 1.3 review stays open, because a metal-only ECO
  can't change the tree: core clock skew is 45 ps, the gated branches
  arrive up to about 50 ps apart, and the buffers that repair and hold
  fixing add, 8,715 against the limit of 9,000, leave little room (8,999 in
  one trial).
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
- The patched copy's synthesis, which the sign-off's equivalence check
  compares the ECO's layout with, gives 81,265 cells against release 1.3's
  77,464; synthesis restructures the design for a one-line change. The
  layout keeps release 1.3's netlist with one spare connected.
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
