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

**Status: release 1.3, signed off.** The release commit is 83732a1 (layout from 65d359a); its
record is `runs/release-1.3.rst`. Release 1.3 is a power release of the RTL:
the ten macros' clocks and three register banks that hold for most cycles
pass clock gates of their own, chosen from the measured duty of each macro
and register group (`make duty`), after a review of the plan's section
Clocking by concrete cases (rows C1 to C10 of the review table). The routed
stages of the flow now time on parasitics extracted as the sign-off
extracts them, so the flow's final setup and hold agree with the sign-off's
and the ECO's RVT recovery holds the sign-off's slack at its aim. The
four-state reset run checks every register that the RTL resets, on the RTL
and both netlists, and it now judges the fault of the datapath clock gate
without its reset, which it catches from any power-up state. That fault's
entry in the sign-off configuration changed from the gate-level runs to this
run: every testbench run passes with the fault in, since it shows only when
`busy` powers up low and keeps the datapath gate closed through the reset,
so random starts catch it only where they happen to give `busy` low (6 of 12
further starts on release 1.2's netlist, none of the sign-off's three fixed
ones). In a clean clone of 83732a1 with an empty home, one `make signoff` with its default arguments gave SIGNOFF PASS (29 checks passed) with every own check passing, in 49 minutes, and `signoff run --release` gave SIGNOFF PASS with nothing open, in 30 minutes. The figures were recorded before them by a run with `--record` on 65d359a (SIGNOFF PASS, `runs/signoff.csv`, 83732a1), whose layout the release runs rebuilt byte for byte.
Release 1.2 (887bb81) was not signed off (power goal and one release-only
fault open); releases 1.1 (97b9790) and 1.0 (be53a25) were. Each rebuilds
from its own commit with `git checkout COMMIT && make signoff` (1.1's layout
by its ECO targets, as its README says).

For the top level, release 1.3 keeps release 1.2's outline and pins (die
254.988 x 196.290 um, the LEF's pins equal to 1.2's by `make pins-equal`),
the function, the port timing and the SDC. The views are new: the Liberty
timing and the netlist follow the new layout, and the power at the workload
falls from 93.1 to 64.0 mW (integration notes, section Views).

## Targets and results

Targets are those of the requirements, the locked limits and release 1.3's
own, at SS (0.63 V, 100 C) with 5% OCV, hold also at FF. Release 1.3's
figures come from its release runs (83732a1), release 1.2's from its third
release run (`runs/release-1.2.rst`).

| target | limit | release 1.3 | release 1.2 |
|---|---|---|---|
| power, workload at SS | <= 85.0 mW (1.3) | 64.0 mW (35.3 macros, 15.2 registers, 4.7 clock, 8.7 logic) | 93.1 mW (61.2 macros, 17.6 registers, 5.6 clock, 8.8 logic) |
| setup slack, `core_clk` 909 ps, SS, 27 ps uncertainty | >= +15 ps | +15.9 ps (TT +155.5, FF +212.4) | +18.1 ps (TT +152.5, FF +210.4) |
| hold slack, 8 ps uncertainty, FF / TT / SS | >= +10 ps at FF | +13.4 / +21.1 / +32.7 ps | +14.1 / +22.9 / +35.1 ps |
| flow's final timing against the sign-off's, setup and hold, SS and FF | within 5 ps | 0.0 to 0.1 ps apart (setup SS 16.0 / 15.9, hold FF 13.4 / 13.4, setup FF 212.3 / 212.4, hold SS 32.7 / 32.7) | 11 to 20 ps apart |
| hold with the router's joined-input timing, FF / TT / SS | >= 0 | +13.4 / +21.1 / +32.7 ps, same as alone | +14.6 / +23.3 / +35.3 ps |
| setup slack in shift at 100 MHz, SS | >= 0 | +750 ps | +768 ps |
| die area; LEF pins | <= 50,053 um2; equal to 1.2's | 254.988 x 196.290 um, 50,052 um2; pins equal (`make pins-equal`) | 50,052 um2 |
| standard-cell area at the floorplan, scan swap, no taps or spares | <= 11,500 um2 | 11,073.5 um2 | 11,189 um2 |
| buffers that repair and hold fixing add | <= 9,000 | 8,715 (7,811 repair, 904 hold) | 8,745 (7,833 repair, 912 hold) |
| spare cell groups | >= 20, every register within 40 um | 33, every register within 32.1 um | 34, within 33.0 um |
| reset registers unknown at the end of reset, four-state, three netlists | 0 | 0 of 1,072 (RTL), 0 of 1,070 (synthesized, routed; 2 removed as unused) | not measured |
| outline aspect ratio; utilization at the floorplan | 1.3:1; 53% | die 1.299:1, core 1.306:1; 52.7% | 1.299:1; 53.0% |
| insertion delay, `core_clk` / `lite_clk` | 350 / 420 ps | 334 / 310 ps | 316 / 304 ps |
| clock skew | 80 ps | 45 / 1 ps | 33 / 2 ps |
| static IR drop per net, estimate | 3% | 0.94% (5.90 mV) VDD, 0.94% (5.94 mV) VSS | 1.34% (8.43 mV) |
| SLVT share of cells | 25% | 1.0% | 1.5% |
| cells (ceiling 100,000) | 100,000 | 77,464 synthesized, 89,602 placed | 78,569 synthesized, 90,705 placed |
| last slope to last phase word, 4 iterations / turnaround | 33,000 / 33 cycles | 27,966 / 30 cycles | same |
| scan: 8 chains, full scan | flush and pattern pass | 1,916 to 1,917 flops, 15,332 with the spares | 1,916 to 1,917 flops |
| lite reset entry run | pass | pass, every run | same |
| DRC / router violations | 0 | 0 / 0 | 0 / 0 |
| coverage, lines / branches; mutants all / control | sign-off bars | 98.7 / 97.2%; 93.3 / 80.0% | 98.7 / 97.8%; 93.3 / 75.0% |
| view checks: lef_views / liberty_views / sdc_views | pass | pass / pass (within 3.1 ps SS, 3.0 ps FF) / pass (0.2 ps from the sign-off) | pass |

Timing through fakeram_256x128, power and IR drop rest on the macro's
typical-only view and are estimates, as the sign-off command notes.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the model's tests, the sign-off command's function checks on the
sources (lock, design, bench, coverage, mutants), the lite reset entry run,
the clock gates' reset proof and the four-state reset run of the RTL with
their runs on bad inputs, synthesis and the
layout through placement with its checks (`signoff --early`,
`scripts/check_floorplan.py`) and the equivalence of the placed netlist with
the RTL.

`make signoff` builds the layout from a clean checkout to GDS and the
hand-off views, runs the whole sign-off (`SIGNOFF_ARGS` passes options, such
as `--record`) and the project's own checks, and fails if either fails. The
own checks (`make own-checks`) are scan shift through every chain, the
four-state reset run (every register that the RTL resets known at the end
of its domain's reset, on the RTL and both netlists), the proof that every
clock gate with a reset behind it is open while its domain's reset is
asserted, each macro clocked by a gate of its own (`make
macro-clock-gates`), insertion delay and skew, utilization, outline and
SLVT share, the lite reset entry run, hold with the router's joined-input
timing, the three checks of the views, the abstract's pins against release
1.2's (`make pins-equal`), the area and buffer figures (`make
recovery-figures`) and the spare cells (`make spare-cells`).
Each has a `-fails` target that runs it on a bad input (`make
own-checks-fail`). `make views` collects the views of release 1.3 in
`build/huntsman_wfr/handoff/` with a manifest that names the release.
`make breakdown` and `make clock-cost` break a routed layout's area and
power down by unit and kind, and its clock tree by level; `make duty` gives
each macro's access rate, each register group's rate of change and each
clock gate's enable duty in the sign-off's workload run.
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

- Release 1.3 (`runs/release-1.3.rst`): the locked die goal at release
  1.2's outline (c8eeeb0); the duty of macros and register groups measured
  and the plan's section Clocking with its budget (1bec5a5, c1b86a6); the
  records' wording (599db3b); the abstract's pins checked against 1.2's
  (98a98f4); the review of the plan, rows C1 to C10 (39565e0); the
  four-state reset run over every reset register (e3e1802); the gated RTL,
  its assertions, the reset proof's named exceptions and the fault entries
  (5c5825c); the macro gates in the clock tree (3686487, 2eb781e); clock
  slew, the scan enable's timing and the router retry (bf1de67); the routed
  stages timed as the sign-off times (265cb64, 6c3e8ff, 85fac93, aa46792);
  the hold margins (d40dc63). Met in the release runs: power 64.0 mW, setup +15.9 ps, hold +13.4 ps, flow against sign-off within 0.1 ps, area 11,073.5 um2, 8,715 buffers, 33 spare groups, pins equal to 1.2, 0 reset registers unknown, every own check.

Open, or known weaknesses:

- Review row E6 (registers launched at edge 4 of a lite reset taken at edge
  5) stays open; it is planned as a metal-only ECO on the spare cells in the
  next release.
- The buffers that repair and hold fixing add, 8,715 against the limit of
  9,000, leave little room (8,999 in one trial): the gated tree's branches differ by up to about
  50 ps of clock arrival, and the paths between them take most of the
  repair.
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
- The functional ECO scripts skip spare cells but have not been run on a
  layout with spares, and their call of the shared extraction needs the
  extraction command in their environment, which no make target passes.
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
- The cell count (77,464 synthesized in release 1.3) is above the plan's 50,000 at the smallest lane count allowed, and below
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
