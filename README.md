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

The picture shows release 1.8's final placement at 1,100 MHz with routing and supplies hidden: the
macro row along the north edge, and the cells coloured by unit (green intake,
cyan stencil, magenta grid transfer, yellow lanes, dark green scalar unit and
sequencer, dark magenta registers and clocks, red output, blue memory read
path; the plan's section Floorplan gives the key).

**Status:**

| release | grade | verdict | commit | record |
|---|---|---|---|---|
| 1.8 | 1,100 MHz (`huntsman_wfr`, core clock 909 ps) | SIGNOFF PASS | 48cf4bc | `runs/release-1.8.rst` |
| 1.8 | 1,200 MHz (`huntsman_wfr_1200`, core clock 833 ps) | SIGNOFF PASS | 48cf4bc | `runs/release-1.8.rst` |

Release 1.8 mends the floors of release 1.7 under the exponents of F0.r and
F2.r, which left room for twice the frame's lead, so that at one iteration
the frame after a step of 14 to 16 on a cosine across the pupil saturated
(review row K4). Both floors now come from bounds on their own values, and
the mended function is laid out afresh at both grades in release 1.4's
outline and pins. Every pass narrows at no less than a floor from the
frame's lead, b keeps room for exactly 16 times its frame, and the block
recovers from a step of up to 16 at every iteration count (rows K3 and K4).
Release 1.6's mend of the slope port (row K1) stays as it was. Both grades
take the same netlist:
release 1.3's RTL with the patches in `eco/`, synthesized once. The 1,200
MHz grade's LEF equals the 1,100 MHz grade's (`make lef-equal`), so the top
level can place either; the GDS, netlists, parasitics, Liberty and SDC are
each grade's own. Release 1.7 carries the fault and is superseded.
Earlier releases and their records are listed in
[runs/README.rst](runs/README.rst), and the integration notes give what
differs between the grades.

## Targets and results

Targets are those of the requirements, the locked limits and the
releases' own, at SS (0.63 V, 100 C) with 5% OCV, hold also at FF. Where a
limit differs between the grades, the 1,200 MHz grade's is given second.
Release 1.8's figures come from `make signoff` in a clean clone of 48cf4bc,
which recorded both levels (`--record`), gave SIGNOFF PASS at both and ran
every own check with status 0. `--release` in the recording clone gave
SIGNOFF PASS with nothing open at both levels. The release commit 2386b5a
adds the recorded figures and the documents, and CI on a clean clone of 56bf1e6,
whose later commits change documents only, passed in 18 min 50 s.

| target | limit | 1,100 MHz | 1,200 MHz |
|---|---|---|---|
| setup slack, `core_clk` at 909 / 833 ps, SS, 27 ps uncertainty | >= +15 ps | +15.4 ps (TT +160.2, FF +218.5) | +16.0 ps (TT +112.7, FF +157.8) |
| hold slack, 8 ps uncertainty, FF / TT / SS | >= +10 ps at FF | +13.5 / +22.8 / +36.2 ps | +13.0 / +17.7 / +24.5 ps |
| hold with the router's joined-input timing, FF / TT / SS | >= 0 | +13.5 / +22.8 / +36.2 ps, same as alone | +13.0 / +17.8 / +24.5 ps, same as alone |
| setup slack in shift at 100 MHz, SS | >= 0 | +782.0 ps | +701.4 ps |
| power, workload at SS | <= 66.0 / 75.0 mW | 63.5 mW (35.3 macros, 14.9 sequential, 4.8 clock, 8.4 logic) | 68.3 mW (35.7 macros, 16.9 sequential, 5.3 clock, 10.4 logic) |
| die area | <= 50,053 um2 | 254.988 x 196.290 um, 50,052 um2 | same |
| abstract (LEF) | pins and outline of release 1.2; the 1,200 MHz grade's equal to the 1,100 MHz grade's | `make pins-equal` pass | `make lef-equal` pass |
| standard-cell area at the floorplan, scan swap, no taps or spares | <= 11,500 / 11,690 um2 | 11,400.2 um2 (82,436 cells) | 11,400.2 um2 |
| standard-cell area after repair, no taps or fill | recorded | 12,329 um2 | 12,218 um2 |
| buffers that repair and hold fixing add | <= 9,000 / 10,000 | 7,220 (6,558 repair, 662 hold) | 7,093 (6,245 repair, 848 hold) |
| spare cell groups | >= 20 complete, every register within 40 um | 31, each complete (none in use), every register within 36.0 um | 33, each complete (none in use), every register within 32.2 um |
| reset registers unknown at the end of reset, four-state, three netlists | 0 | 0 of 1,096 (patched RTL), 0 of 1,094 (synthesized, routed; synthesis removes 2) | same |
| insertion delay, `core_clk` / `lite_clk` | 350 / 420 ps | 331 / 303 ps | 313 / 285 ps |
| clock skew | 80 ps | 52 / 1 ps | 45 / 1 ps |
| static IR drop per net, estimate | 3% | 1.18% | 1.64% |
| SLVT share of cells | 25% (the 1,200 MHz plan aims at 20%) | 1.5% (1,362 of 91,287) | 21.8% (19,762 of 90,652) |
| cells (ceiling 100,000) | 100,000 | 82,436 synthesized, 91,287 placed | 90,652 placed |
| last slope to last phase word, 4 iterations / turnaround | 33,000 / 33 cycles | 27,966 / 30 cycles, 25.4 us | 27,966 / 30 cycles, 23.3 us |
| scan: 8 chains, full scan | flush and pattern pass | 1,919 to 1,920 flops, 15,359 with the spares | 1,920 to 1,921 flops, 15,361 with the spares |
| DRC / router violations | 0 | 0 / 0 | 0 / 0 |
| coverage, lines / branches; mutants all / control | sign-off bars | 98.2 / 96.6%; 93.3 / 80.0% | 98.2 / 96.6%; 93.3 / 80.0% |
| flow timing against the sign-off | within 5 ps | +15.5 against +15.4 ps setup, 13.5 against 13.5 ps hold | +16.0 against +16.0 ps setup, 13.0 against 13.0 ps hold |
| view checks: lef_views / liberty_views / sdc_views | pass | pass / pass (within 1.9 ps SS, 2.2 ps FF) / pass (1.3 ps from the sign-off) | pass / pass (within 2.8 ps SS, 2.9 ps FF) / pass (0.8 ps from the sign-off) |
| equivalence: the sign-off's `rtl` and `equiv` | pass | pass, against the patched RTL | pass, against the patched RTL |
| lite clock edges less than two core periods after an edge with `lite_rst` low, lite reset entry bench | 0 | 0 of 907 edges (patched RTL; the routed netlist too) | 0 of 907 edges (the routed netlist) |
| recovery from a step of up to 16 at 1 to 8 iterations and over 8, 4, 8 (model: `test_step_recovery`, 16 sequences; `tests/model/step_search.py`, 28,000 cases) | no saturation in the next frame, <= 32 LSB from the unclamped solve from the second | each step of up to 16 in the test: SAT_COUNT 0 from the step frame on, equal to the unclamped solve (the step far beyond 16 saturates in its step frame only); search: 0 misses in 26,970 cases within x's range, 3,226 of them pupil-wide cosines at one iteration | the same function |

Timing through fakeram_256x128, power and IR drop rest on the macro's
typical-only view and are estimates, as the sign-off command notes.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the model's tests, the patched copy of the sources
(`make eco-sources`: release 1.3's RTL and benches with the patches in
`eco/`), the sign-off command's function checks on it (lock, design,
bench, coverage, mutants), its lite reset entry bench on the patched RTL
and on release 1.3's, where it must fail, the clock gates' reset proof
and the four-state reset run of the patched RTL with their runs on bad
inputs, the synthesis of the patched copy (with the operator choices of
release 1.6's synthesis, which make rebuilds first) and the 1,100 MHz grade's
layout through placement with its checks (`signoff --early`,
`scripts/check_floorplan.py`), the equivalence of the placed netlist with
the patched RTL, and `make grade-ci`: the 1,200 MHz grade's placement
with `signoff --early` and the floorplan check.

`make signoff` builds both grades from a clean checkout to GDS and the
hand-off views, and runs the whole sign-off and the project's own checks on
both levels (`signoff/huntsman_wfr.toml` and
`signoff/huntsman_wfr_1200.toml`). It fails if any part fails.
`SIGNOFF_ARGS` and `GRADE_SIGNOFF_ARGS` pass options to each level's run,
such as `--record`. The own checks (`make own-checks` on the 1,100 MHz
grade and `make grade-own-checks` on the 1,200 MHz grade's folder) are
scan shift through every chain, the four-state reset run (every register
that the RTL resets known at the end of its domain's reset, on the patched
RTL and both netlists), the proof that every clock gate with a reset
behind it is open while its domain's reset is asserted, each macro clocked
by a gate of its own, insertion delay and skew, utilization, outline and
SLVT share, the lite reset entry bench with the lite clock spacing on the
patched RTL and each grade's routed netlist, hold with the router's
joined-input timing, the three checks of the views, the abstract's pins
against release 1.2's, the area and buffer figures, the spare cells, and
for the 1,200 MHz grade the abstract against the 1,100 MHz grade's (`make
lef-equal`). Each has a `-fails` target that runs it on a bad input (`make
own-checks-fail`, `make grade-own-checks-fail`).

The default make lays out the 1,100 MHz grade in `build/huntsman_wfr`. A
make with `GRADE=1200` runs the same layout stages in
`build/huntsman_wfr_1200`, with constraints that make writes from the
1,100 MHz grade's at 833 ps and the grade's settings in
`flow/huntsman_wfr/grade_1200.tcl`; `make grade-layout` and `make
grade-views` run it from the top. `make frame-latency` gives the frame
latency at four and five iterations, `make path-classes` the worst slack by
class of path, and `make synth-units` the syntheses' cells by unit.

Release 1.4's metal-only ECO on release 1.3's database (`make eco-layout`,
`eco-views`, `eco-own-checks`, `eco-ci`, `signoff/huntsman_wfr_eco.toml`)
no longer fits the patched function and is outside `make signoff` and CI;
commit 84c71dd runs it. `make worst-paths SIGNOFF_OUT=DIR` lists the five
worst setup and hold paths of a sign-off run with their clock arrivals.
`make breakdown`, `make clock-cost` and `make duty` break a routed layout's
power down by unit, clock level and gate duty. `make picture` draws the
placement picture above. The integration notes for the top level are in
[doc/integration.rst](doc/integration.rst).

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
| `eco/` | the patches of releases 1.4, 1.6, 1.7 and 1.8 to the RTL and the benches, which make applies to a copy |
| `model/` | the bit-exact model and the case generator |
| `tests/` | cases for the bench, model tests, fault inputs of the checks |
| `constraints/` | SDC for the modes `func` and `shift`, from which make writes the 1,200 MHz grade's |
| `flow/` | the layout flow, a Tcl script per stage, spare cells, the 1,200 MHz grade's settings, and release 1.4's metal-only ECO stage (out of the build) |
| `scripts/`, `mk/` | the project's own checks, the views and their make targets |
| `signoff/` | the sign-off configurations of both grades and of release 1.4's ECO (out of the build), and the locked limits of both grades |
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
  (`runs/release-1.5.rst`).
- Review rows K1 (a slope beat taken at the edge at which a core reset
  acts) and K2 (saturation in the frame after a step of 16), both grades
  laid out again, and the early sign-off checks in CI for every level that
  `make signoff` builds: release 1.6 (`runs/release-1.6.rst`).
- Review row K3 (a step of up to 16 saturating at any count, and the
  promise narrowed to four to eight iterations), both grades laid out
  again: release 1.7 (`runs/release-1.7.rst`).
- Review row K4 (the frame after a step of 14 to 16 saturating at one
  iteration, where F0.r's and F2.r's floors left room for only twice the
  lead), both grades laid out again: release 1.8 (`runs/release-1.8.rst`).

Open, or known weaknesses:

- Finding M5 of the release 1.3 review (setup paths losing more than 10 ps
  to their clock branches) stays open. In release 1.8's recording run at
  1,100 MHz the five worst setup paths lose 8.9 to 26.7 ps after the
  reconvergence credit, launched from the datapath's and the stencil's
  branches (`u_datapath_gate`, `u_g2_gate`) at 296 to 300 ps and captured
  in the datapath's at 253 to 258 ps; at 1,200 MHz they lose 11.5 to 25.9
  ps (`make worst-paths`). Release 1.7's lost 11.5 to 17.8 ps and 13.4 to
  26.9 ps. No setting of the tree was tried for it in release 1.7 or 1.8.
- The exponent floors cost precision on large inputs. Against an exact
  solve (`tests/model/floor_cost.py`), screens of 15,000 LSB with a tilt of
  40 and 25 LSB lie up to 54 LSB off at one iteration and 23 LSB at four to
  eight, where release 1.6's rule kept them within 6 LSB; the workload and
  small screens are within 2 to 5 LSB as before.
- The floors of F0.r and F2.r are bounds up to rounding only: the rounding
  of x and of r in each iteration moves ``A x`` and the stored residual by
  a few units, which no proof covers, and how close the tested cases came
  to a clamp was not measured.
- In the bench's twelve runs the recovery sequence at four iterations
  runs with stalls (`stalls +seed=2`), and recovery_8, the three step
  cases of release 1.7 (recovery_6, recovery_mix, recovery_2) and the two
  of release 1.8 (recovery_1, recovery_1y) run without them; with stalls
  they run only as diagnostic runs. recovery_1y is the bench's only step
  along y. `stalls +seed=2` now takes 614,188 cycles of its 700,000-cycle
  watchdog and `steps` 648,694. No recovery sequence
  saturates under the floors, and the bench checks SAT_COUNT on its own only
  in the frame right after each step; the match with the unclamped solve is
  the model test's alone. A
  core reset whose fall lands close to a `clk` edge, so that it acts at
  edge 4, is never simulated, since every run is at zero delay.
- Synthesis builds 28 of the patched copy's 328 operators afresh, not as
  release 1.6's choices file tells, and which ones was not found, since
  synthesis reports only the count. With release 1.3's choices file, as in
  release 1.6, the 1,200 MHz grade could not be routed (`tools/README.rst`,
  `runs/release-1.7.rst`).
- The layout figures of the integration notes (port arrivals, clock
  branches, power by unit) are release 1.3's and were not measured again on
  release 1.8's layouts; the README's table and the run record Release
  1.8 give release 1.8's.
- Release 1.5's plan section was written, and reviewed, after its first
  two layout attempts, not before the first layout run as its work order
  asked. The 1,200 MHz grade was signed off at 833 ps only.
- From release 1.4 a synchronized low of `lite_rst_n` of one cycle, when
  `lite_phase` marks edges 2 and 4, resets no AXI4-Lite register (row F1).
  Such a low is below the interface's minimum of six cycles.
- The top-level bench's own lite reset runs fall only with the marks at
  edges 1 and 3; the marks at 2 and 4 are covered by the lite reset entry
  bench alone. The lite reset entry bench checks the lite clock spacing on
  the RTL and on netlists in the project's own runs, but not inside the
  sign-off's mutant runs, whose flattened design has no clock module to
  probe.
- The design relies on a macro holding its output while its clock is
  closed (review row C10); no assertion checks that `rdata` loads exactly
  one edge after a read.
- The testbench never raises `scan_en`, so the scan-mode side of the four
  gated-clock assertions is not covered.
- Six mutants survive in release 1.8's recording run at both grades
  (93.3% of all and 80.0% of control mutants caught, against bars of 85%
  and 70%), the same six as in release 1.7's run at 1,100 MHz. Five are
  release 1.3's, with their reasons in `tb/README.rst`: bit 27 of the frame
  counter, the read-pending chip enable of one SRAM wrapper, the
  restriction clock-gate enable, the intake's zero-row restart value and a
  sequencer idle copy. The sixth has no test: bit 3 of level 16's active
  count inverted (16 read as 24) in the grid transfer's row and column
  checks, so that row and column 16 of the 16-point level would count as
  active. It first survived in release 1.7, and why no run sees it was not
  worked out. A run can't start a counter near its carry, because the
  sign-off's bench rules keep a bench out of the design's inside.
- The 1,100 MHz grade's setup slack (+15.4 ps) is 0.4 ps over its target,
  and the 1,200 MHz grade's SLVT share (21.8%) is over its plan's aim of 20%,
  under the limit of 25%. Both grades came from the first layout attempt,
  and neither was worked further.
- The global router's last report at 1,100 MHz lists 4,089 overflowing
  tracks (release 1.7: 2,492; its first pass gave 4,245, of which 3,879 on
  M6), and the congestion picture puts the demand over and below the macro
  row; at 1,200 MHz 2,559. Detailed routing ends with 0 violations at both
  grades. Why the 1,100 MHz count rose was not looked into.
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
- `lite_rst_n` must be held low for six cycles, two more than in release
  1.0 (review row E7).
- The macro's timing, power and IR figures are estimates from its
  typical-only view. LVS on this kit is a trace of metal to cell pins, with
  no device extraction.
- The `rtl` equivalence leaves the lanes' product registers to random
  simulation.
- A frame at eight iterations takes longer than 33,000 cycles. The latency
  limit applies at four iterations only, as the requirements state.
- The cell count (82,436 synthesized in release 1.8) is above the plan's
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
- Synthesis covers some 2+2 AND-ORs with three-input cells on joined
  inputs (2,873 cells in release 1.2); `make joined-hold` times each
  layout with the router's joined-input timing.
