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

The picture shows release 1.6's final placement at 1,100 MHz with routing and supplies hidden: the
macro row along the north edge, and the cells coloured by unit (green intake,
cyan stencil, magenta grid transfer, yellow lanes, dark green scalar unit and
sequencer, dark magenta registers and clocks, red output, blue memory read
path; the plan's section Floorplan gives the key).

**Status:**

| release | grade | verdict | commit | record |
|---|---|---|---|---|
| 1.6 | 1,100 MHz (`huntsman_wfr`, core clock 909 ps) | SIGNOFF PASS | f31e120 | `runs/release-1.6.rst` |
| 1.6 | 1,200 MHz (`huntsman_wfr_1200`, core clock 833 ps) | SIGNOFF PASS | f31e120 | `runs/release-1.6.rst` |

Release 1.6 mends two faults of the function that releases 1.4 and 1.5
share, and lays the mended function out afresh at both grades in release
1.4's outline and pins. The slope port no longer takes a beat at the edge at
which a core reset acts, and the exponents after a frame that saturates are
widened so that the block recovers from a step of 16 within two frames
(review rows K1 and K2). Both grades take the same netlist: release 1.3's
RTL with the patches in `eco/`, synthesized once. The 1,200 MHz grade's
LEF equals the 1,100 MHz grade's (`make lef-equal`), so the top level can
place either; the GDS, netlists, parasitics, Liberty and SDC are each
grade's own. Releases 1.4 and 1.5 carry both faults and are superseded.
Earlier releases and their records are listed in
[runs/README.rst](runs/README.rst), and the integration notes give what
differs between the grades.

## Targets and results

Targets are those of the requirements, the locked limits and the
releases' own, at SS (0.63 V, 100 C) with 5% OCV, hold also at FF. Where a
limit differs between the grades, the 1,200 MHz grade's is given second.
Release 1.6's figures come from `make signoff` in a clean clone of 05a279a,
which recorded both levels (`--record`), gave SIGNOFF PASS at both and ran
every own check with status 0. The release commit f31e120 adds the
recorded figures and the documents, and `--release` on both levels in the
same clone at f31e120 gave SIGNOFF PASS with nothing open (30 checks passed
at each level) and the same figures.

| target | limit | 1,100 MHz | 1,200 MHz |
|---|---|---|---|
| setup slack, `core_clk` at 909 / 833 ps, SS, 27 ps uncertainty | >= +15 ps | +16.9 ps (TT +155.3, FF +219.0) | +16.3 ps (TT +118.1, FF +163.3) |
| hold slack, 8 ps uncertainty, FF / TT / SS | >= +10 ps at FF | +13.0 / +19.5 / +30.7 ps | +13.1 / +20.8 / +32.5 ps |
| hold with the router's joined-input timing, FF / TT / SS | >= 0 | +13.0 / +19.5 / +30.7 ps, same as alone | +13.1 / +20.8 / +32.5 ps, same as alone |
| setup slack in shift at 100 MHz, SS | >= 0 | +761.0 ps | +713.3 ps |
| power, workload at SS | <= 66.0 / 75.0 mW | 64.0 mW (35.3 macros, 15.0 sequential, 4.9 clock, 8.8 logic) | 68.1 mW (35.7 macros, 16.7 sequential, 5.4 clock, 10.3 logic) |
| die area | <= 50,053 um2 | 254.988 x 196.290 um, 50,052 um2 | same |
| abstract (LEF) | pins and outline of release 1.2; the 1,200 MHz grade's equal to the 1,100 MHz grade's | `make pins-equal` pass | `make lef-equal` pass |
| standard-cell area at the floorplan, scan swap, no taps or spares | <= 11,500 / 11,690 um2 | 11,498.0 um2 (83,393 cells) | 11,498.0 um2 |
| standard-cell area after repair, no taps or fill | recorded | 12,617 um2 | 12,847 um2 |
| buffers that repair and hold fixing add | <= 9,000 / 10,000 | 8,906 (8,179 repair, 727 hold) | 9,576 (8,537 repair, 1,039 hold) |
| spare cell groups | >= 20 complete, every register within 40 um | 33, each complete (none in use), every register within 33.3 um | 33, each complete (none in use), every register within 32.6 um |
| reset registers unknown at the end of reset, four-state, three netlists | 0 | 0 of 1,202 (patched RTL), 0 of 1,200 (synthesized, routed; synthesis removes 2) | same |
| insertion delay, `core_clk` / `lite_clk` | 350 / 420 ps | 334 / 305 ps | 340 / 300 ps |
| clock skew | 80 ps | 45 / 1 ps | 56 / 1 ps |
| static IR drop per net, estimate | 3% | 1.19% | 1.24% |
| SLVT share of cells | 25% (the 1,200 MHz plan aims at 20%) | 1.2% (1,145 of 94,452) | 3.2% (3,037 of 96,282) |
| cells (ceiling 100,000) | 100,000 | 83,403 synthesized, 94,452 placed | 96,282 placed |
| last slope to last phase word, 4 iterations / turnaround | 33,000 / 33 cycles | 27,966 / 30 cycles, 25.4 us | 27,966 / 30 cycles, 23.3 us |
| scan: 8 chains, full scan | flush and pattern pass | 1,932 to 1,933 flops, 15,461 with the spares | same |
| DRC / router violations | 0 | 0 / 0 | 0 / 0 |
| coverage, lines / branches; mutants all / control | sign-off bars | 98.7 / 97.2%; 90.0 / 80.0% | same |
| flow timing against the sign-off | within 5 ps | +16.8 against +16.9 ps setup, 13.0 against 13.0 ps hold | +16.3 against +16.3 ps setup, 13.1 against 13.1 ps hold |
| view checks: lef_views / liberty_views / sdc_views | pass | pass / pass (within 3.4 ps SS, 3.1 ps FF) / pass (0.2 ps from the sign-off) | pass / pass (within 3.0 ps SS, 2.9 ps FF) / pass (0.6 ps from the sign-off) |
| equivalence: the sign-off's `rtl` and `equiv` | pass | pass, against the patched RTL | pass, against the patched RTL |
| lite clock edges less than two core periods after an edge with `lite_rst` low, lite reset entry bench | 0 | 0 of 907 edges (patched RTL; the routed netlist too) | 0 of 907 edges (the routed netlist) |
| recovery from a step of 16 (model, `test_step_recovery`, cosine case at 4 iterations) | no saturation in the next frame, <= 32 LSB from the second | SAT_COUNT 216, 0 and 0 in frames 2 to 4; frame 4 within 3 LSB | the same function |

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
inputs, the synthesis of the patched copy and the 1,100 MHz grade's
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
| `eco/` | the patches of releases 1.4 and 1.6 to the RTL and the benches, which make applies to a copy |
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

Open, or known weaknesses:

- Finding M5 of the release 1.3 review (setup paths losing more than 10 ps
  to their clock branches) stays open. In release 1.6's recording run at
  1,100 MHz the five worst setup paths lose 25.6 to 28.1 ps after the
  reconvergence credit, launched from the stencil's branches (`u_g2_gate`,
  `u_datapath_gate`) at 304 to 307 ps and captured at 257 to 259 ps
  (at 1,200 MHz 17.3 to 37.9 ps); release 1.5's lost 10.6 to 22.6 ps. No setting of the
  tree was tried for it in release 1.6.
- The 1,100 MHz grade's standard-cell area at the floorplan is 11,498.0
  um2 against its limit of 11,500, so any further logic needs room from
  elsewhere first.
- Recovery from a step is promised at four to eight iterations. In a search
  on the model (`tests/model/step_search.py`: 8 cosine phases and 9
  screens, steps of 2 to 16, 1 to 8 iterations) no frame after a step
  saturated at any count, but at one to three iterations 84 of 255 cases
  stayed more than 32 LSB from the unclamped solve from the second frame
  after it, 16 of 17 at one iteration and a step of 16 (Huntsman-WFR
  arithmetic, section Write sites and exponents).
- In the bench's twelve runs the recovery sequence at four iterations
  runs with stalls (`stalls +seed=2`) and recovery_8 without
  (`steps`); recovery_8 with stalls runs only as a diagnostic run. A
  core reset whose fall lands close to a `clk` edge, so that it acts at
  edge 4, is never simulated, since every run is at zero delay.
- Synthesis builds 26 of the patched copy's 332 operators afresh, not as
  release 1.3's choices file tells, and which ones was not found, since
  synthesis reports only the count; the lanes have 574 more cells and the stencil 181 fewer than in
  release 1.4's synthesis (`tools/README.rst`).
- The layout figures of the integration notes (port arrivals, clock
  branches, power by unit) are release 1.3's and were not measured again on
  release 1.6's layouts; the README's table and the run record Release
  1.6 give release 1.6's.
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
- Seven mutants survive in release 1.6's recording run at 1,100 MHz
  (90.0% of all and 80.0% of control mutants caught, against bars of 26 of
  30 and 14 of 20). Five are release 1.3's, with their reasons in
  `tb/README.rst`: bit 27 of the frame counter, the read-pending chip
  enable of one SRAM wrapper, the restriction clock-gate enable, the
  intake's zero-row restart value and a sequencer idle copy. Two are in the
  mended logic and got no test: bit 0 of an exponent stuck at 0 in the
  widening's comparison with 12, which shows only when an exponent of 13 is
  widened (a site value of 2^26 internal units or more in a saturating
  frame, which no case reaches), and one site's learned flag taking the
  flag of every site's update, which differs only where that site does not
  learn in a saturating frame in which others do. A run can't start a
  counter near its carry, because the sign-off's bench rules keep a bench
  out of the design's inside.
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
- The cell count (83,403 synthesized in release 1.6) is above the plan's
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
