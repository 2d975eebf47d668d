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

**Status: release 1.1, signed off.** The release commit is 97b9790. Release
1.1 is an ECO on release 1.0 (be53a25): `lite_rst_n` now reaches only its
synchronizer, and the AXI4-Lite port closes at the last lite edge that
`lite_phase` marks after the fall. The released RTL, benches and scripts
are unchanged and still rebuild release 1.0. The change is the patch
`eco/lite_reset.patch`, applied by make to a copy of the sources, and a
scripted ECO stage on release 1.0's routed database, signed off by its own
configuration `signoff/huntsman_wfr_eco.toml`. In a clean clone,
`make signoff` gave SIGNOFF PASS for release 1.0's configuration with every
own check passing and proved the ECO's routed netlist equal to the patched
RTL. The ECO's configuration then gave SIGNOFF PASS in a run that recorded
its figures and again with `--release`, with nothing open, and every own
check on the ECO's layout and views passed (`runs/release-1.1.rst`, which
also says why the ECO's run inside `make signoff` did not start). The outline is
frozen at a die of 261.468 x 200.880 um (52,524 um2), and 1.1's abstract
equals 1.0's.

For the top level, release 1.1 changes three things: a transfer taken at a
marked lite edge after `lite_rst_n` falls is taken and never answered
(1.0 refused it), the readies fall after the last marked lite edge and the
valids at edge 5 of the reset, rather than with the pin, and `lite_rst_n` must be held low for six cycles of
`clk` rather than four (Huntsman-WFR interface, section AXI4-Lite reset;
integration notes, section Resets). GDS, LEF size, pins, layers and
obstructions, the port timing and the SDC are otherwise as in 1.0.

## Targets and results

Targets are those of the requirements and the locked limits, at SS
(0.63 V, 100 C) with 5% OCV, hold also at FF. Figures of release 1.1 come
from its release run (`runs/release-1.1.rst`), those of release 1.0 from
its own (`runs/release-1.0.rst`).

| target | limit | release 1.1 | release 1.0 |
|---|---|---|---|
| setup slack, `core_clk` 909 ps, SS, 27 ps uncertainty | >= 0 | +24.8 ps (TT +172.8, FF +222.3) | +24.8 ps (TT +174.9, FF +223.9) |
| hold slack, 8 ps uncertainty, FF / TT / SS | >= 0 | +12.6 / +21.3 / +34.0 ps | same |
| hold slack with the router's joined-input timing, FF / TT / SS | >= 0 | +12.8 / +21.5 / +33.9 ps, no endpoint under 0 | same |
| setup slack in shift at 100 MHz, SS | >= 0 | +808 ps | +808 ps |
| `lite_clk` 1,818 ps, AXI4-Lite budget 1,000 ps | met | in the setup figure above | same |
| insertion delay, `core_clk` / `lite_clk` (routed, extracted, SS) | 350 / 420 ps | 312 / 289 ps | 312 / 288 ps |
| clock skew, `core_clk` / `lite_clk` | 80 ps | 38 / 2 ps (sign-off: 32.6 ps, port skew 9.7 ps) | 38 / 1 ps (32.5, 9.6) |
| static IR drop per net, macros at their Liberty power plus 3 mW | 3% | 1.41% (8.86 mV), estimate | same |
| die area, frozen outline | 52,524 um2 | 261.468 x 200.880 um, 52,524 um2 | same |
| utilization at the floorplan | 53% | 53.0% (55.6% routed) | same |
| outline aspect ratio | 1.3:1 | die 1.302:1, core 1.308:1 | same |
| SLVT share of cells | 25% | 0.7% | 0.7% |
| signal layers / supply layers | M1-M7 / M8-M9 | M2-M7 routed; M9 straps, M8 ring | same |
| cells (ceiling; plan about 50,000) | 100,000 | 80,514 synthesized (patched copy), 94,575 placed | 79,798 / 94,533 |
| ECO size against release 1.0 (goals) | 307 / 265 / 967 | 307 cells added, 265 removed, 11 resized, 0 moved, 967 nets rerouted | n/a |
| abstract equal to release 1.0's | equal | size, 319 pins, layers and obstructions equal | n/a |
| last slope to last phase word, 4 iterations | 33,000 cycles (30 us) | 27,966 cycles | same |
| scalar turnaround | 33 cycles | 30 cycles | same |
| stall run: same words, exactly the stalled cycles extra | pass | pass, two seeds | same |
| bit-exact against the model | pass | pass, 12 bench runs | same |
| scan: 8 chains, full scan | flush and pattern pass | 8 chains of 1,912 to 1,913 flops, 15,299 in all | 15,297 flops |
| no control output unknown after reset | 0 unknown | 0 of 17 (RTL, synthesized, routed), six cycles of `lite_rst_n` | 0 of 17, four cycles |
| `lite_rst_n` reaches only its synchronizer | sign-off reset scheme | crossings pass with no crossing of scheme other | scheme other, 59 registers |
| no transfer taken at an edge where the AXI4-Lite registers take the reset | 0 | 0 in 216 trials of 8 runs (`lite_reset_entry`) | 0 in 24 trials |
| DRC / router violations | stock classes only | 0 / 0 | 0 / 0 |
| coverage, lines / branches | 90% | 98.7% / 97.8% | same |
| mutants caught, all / control | sign-off bar | 93.3% / 75.0% | same |
| power, workload at SS | not limited | 96.3 mW (61.3 mW macros, estimate) | same |

The ECO left timing where release 1.0 had it: the worst paths lie
elsewhere, and the hold buffers that the new cones lost were put back on
the routed cones. Timing through fakeram_256x128, power and IR drop rest on
the macro's typical-only view and are estimates, as the sign-off command
notes.

The hand-off views of release 1.1 were checked as the top level will use
them (`runs/release-1.1.rst`):

| check | figure |
|---|---|
| `lef_views`: LEF against the routed DEF and the GDS | size, 317 signal and 2 supply pins, layers and positions agree |
| `lef_equal`: 1.1's LEF against 1.0's | size, pins, layers and obstructions equal |
| `liberty_views`: the block as one cell in a wrapper, port budgets and flat timing | budgets met (SS setup 84.0 / hold 55.7 ps, FF 226.6 / 15.2 ps); arcs within 3.4 ps of flat timing (tolerance 5 ps) |
| `sdc_views`: the written SDC in a fresh timing session | worst setup and hold in both modes within 7.8 ps of the sign-off (tolerance 8 ps) |

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the model's tests, the sign-off command's function checks on the
sources (lock, design, bench, coverage, mutants) for release 1.0 and, on the
patched copy, for release 1.1, the lite reset entry run, synthesis and the
layout through placement with its checks (`signoff --early`,
`scripts/check_floorplan.py`) and the equivalence of the placed netlist with
the RTL.

`make signoff` rebuilds release 1.0 from a clean checkout to GDS and the
hand-off views, applies the ECO of release 1.1 to its routed database
(`make eco-layout eco-gds eco-views`), runs the whole sign-off on both
configurations and the project's own checks on both layouts, and proves the
ECO's routed netlist equal to the patched RTL with the equivalence checker
(tools/README.rst).
`SIGNOFF_ARGS` and `ECO_SIGNOFF_ARGS` pass options to the two sign-off runs
(`-j 12` served; `--record` for the ECO where its figures moved, and
`--release` in a run of its own afterwards, since the command takes no
`--release` beside `--record`). The own
checks (`make own-checks`, `make eco-own-checks`) are scan shift through
every chain, the four-state reset run, insertion delay and skew,
utilization, outline and SLVT share, the lite reset entry run, hold with the
router's joined-input timing, the three checks of the views, and for the ECO
the equality of its abstract with release 1.0's. Each has a `-fails` target
that runs it on a bad input (`make own-checks-fail`,
`make eco-own-checks-fail`). `make eco-views` collects the views of release
1.1 in `build/huntsman_wfr_eco/handoff/` (`make views` those of 1.0 in
`build/huntsman_wfr/handoff/`): GDS, LEF, Liberty at SS and FF, the netlist
with and without physical cells, SPEF, SDC by mode and the model with its
cases, with a manifest that names the release. `make picture` draws the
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
| `model/` | the bit-exact model and the case generator |
| `tests/` | cases for the bench, model tests, fault inputs of the checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the layout flow, a Tcl script per stage, and the functional ECO stage |
| `eco/` | the patch of release 1.1, which make applies to a copy of the sources |
| `scripts/`, `mk/` | the project's own checks, the views and their make targets |
| `signoff/` | the sign-off configurations of release 1.0 and its ECO, and the locked limits |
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

Open, or known weaknesses:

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
- The cell count (79,798 synthesized, 80,514 for the patched copy of 1.1)
  is above the plan's 50,000 at the smallest lane count allowed, and below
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
- About 13,900 cells have two or three inputs on one net, because synthesis
  covers a function with the cheapest cell (AO32x1 with A2 and A3 joined is
  smaller than AO22x1). Timed with the router's joined-input timing, which
  OpenSTA and so the sign-off do not use, release 1.0 and 1.1 both have FF
  hold +12.8 ps, TT +21.5 ps and SS +33.9 ps in both modes, no endpoint
  under 0, and the same worst slack as with each input alone; among the 100
  worst FF endpoints joined timing costs up to 12.2 ps (`make joined-hold`,
  `runs/release-1.1.rst`). Resynthesis without such covers is left to a
  later job.
