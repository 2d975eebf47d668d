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

**Status: release 1.0, signed off.** The release commit is be53a25. From a
clean clone of it, `make signoff` gave SIGNOFF PASS in both modes with every
own check passing, and `signoff run signoff/huntsman_wfr.toml --release` gave
SIGNOFF PASS with nothing open and all six of the block's faults caught
(`runs/release-1.0.rst`). The RTL is frozen, and the outline is frozen at a
die of 261.468 x 200.880 um (52,524 um2).

## Targets and results

Targets are those of the requirements and the locked limits, at SS
(0.63 V, 100 C) with 5% OCV, hold also at FF. Figures come from the release
run (`runs/release-1.0.rst`) unless the row names another; the previous
release run (`runs/signoff-2-release.rst`) is given where a figure moved.

| target | limit | measured | previous |
|---|---|---|---|
| setup slack, `core_clk` 909 ps, SS, 27 ps uncertainty | >= 0 | +24.8 ps (TT +174.9, FF +223.9) | +21.8 ps |
| hold slack, 8 ps uncertainty, FF / TT / SS | >= 0 | +12.6 / +21.3 / +34.0 ps | +13.6 / +22.6 / +35.4 ps |
| setup slack in shift at 100 MHz, SS | >= 0 | +808 ps | +812 ps |
| `lite_clk` 1,818 ps, AXI4-Lite budget 1,000 ps | met | in the setup figure above | |
| insertion delay, `core_clk` / `lite_clk` (routed, extracted, SS) | 350 / 420 ps | 312 / 288 ps | 311 / 282 ps |
| clock skew, `core_clk` / `lite_clk` | 80 ps | 38 / 1 ps (sign-off: 32.5 ps, port skew 9.6 ps) | 39 / 1 ps |
| static IR drop per net, macros at their Liberty power plus 3 mW | 3% | 1.41% VDD (8.86 mV), 1.09% VSS, estimate | 1.77% (VSS) |
| die area, frozen outline | 52,524 um2 | 261.468 x 200.880 um, 52,524 um2 | same |
| utilization at the floorplan | 53% | 53.0% (55.6% routed) | 53.0% |
| outline aspect ratio | 1.3:1 | die 1.302:1, core 1.308:1 | same |
| SLVT share of cells | 25% | 0.7% (677 of 94,533) | 0.6% |
| signal layers / supply layers | M1-M7 / M8-M9 | M2-M7 routed; M9 straps, M8 ring | same |
| cells (ceiling; plan about 50,000) | 100,000 | 79,798 synthesized, 94,533 placed | 79,466 / 93,137 |
| last slope to last phase word, 4 iterations | 33,000 cycles (30 us) | 27,966 cycles | same |
| scalar turnaround | 33 cycles | 30 cycles | same |
| stall run: same words, exactly the stalled cycles extra | pass | pass, two seeds | pass |
| bit-exact against the model | pass | pass, 12 bench runs | 10 runs |
| scan: 8 chains, full scan | flush and pattern pass | 8 chains of 1,912 to 1,913 flops | 8 x 1,914 |
| no control output unknown after reset | 0 unknown | 0 of 17 (RTL, synthesized, routed) | same |
| no AXI4-Lite transfer taken once `lite_rst_n` falls | 0 | 0 in 24 trials (`lite_reset_entry`) | not tested |
| DRC / router violations | stock classes only | 0 / 0 | 0 / 0 |
| coverage, lines / branches | 90% | 98.7% / 97.8% | 98.4% / 97.1% |
| mutants caught, all / control | sign-off bar | 93.3% / 75.0% | 86.7% / 75.0% |
| power, workload at SS | not limited | 96.3 mW (61.3 mW macros, estimate) | 96.6 mW |

Setup margin grew by 3.0 ps and hold margin at FF shrank by 1.0 ps against
the previous release. Both moved with the RTL changes of the review cases and
the new power grid, which changed the placement; no margin was given away
in the flow, whose repair margins are unchanged. Timing through
fakeram_256x128, power and IR drop rest on the macro's typical-only view and
are estimates, as the sign-off command notes.

The hand-off views were checked as the top level will use them
(`runs/release-1.0.rst`):

| check | figure |
|---|---|
| `lef_views`: LEF against the routed DEF and the GDS | size, 317 signal and 2 supply pins, layers and positions agree |
| `liberty_views`: the block as one cell in a wrapper, port budgets and flat timing | budgets met (SS setup 86.0 / hold 49.6 ps, FF 227.8 / 11.3 ps); arcs within 3.4 ps of flat timing (tolerance 5 ps) |
| `sdc_views`: the written SDC in a fresh timing session | worst setup and hold in both modes within 7.8 ps of the sign-off (tolerance 8 ps) |

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the model's tests, the sign-off command's function checks on the
sources (lock, design, bench, coverage, mutants), the lite reset entry run,
synthesis and the layout through placement with its checks
(`signoff --early`, `scripts/check_floorplan.py`) and the equivalence of the
placed netlist with the RTL.

`make signoff` rebuilds the block from a clean checkout to GDS and the hand-off
views, runs the whole sign-off and the project's own checks (`make own-checks`:
scan shift through every chain, the four-state reset run, insertion delay and
skew, utilization, outline and SLVT share, the lite reset entry run, and the
three checks of the views). Each own check has a `-fails` target that runs it
on a bad input (`make own-checks-fail`). `make views` collects GDS, LEF,
Liberty at SS and FF, the netlist with and without physical cells, SPEF, SDC
by mode and the model with its cases in `build/huntsman_wfr/handoff/`, with a
manifest. `make picture` draws the placement picture above. The integration
notes for the top level are in [doc/integration.rst](doc/integration.rst).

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
| `flow/` | the layout flow, a Tcl script per stage |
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
- `lite_rst_n` forces the AXI4-Lite readies low without a clock. A fall
  inside a lite edge's setup window can leave the AXI4-Lite registers
  unknown for the two cycles before the synchronized reset clears them, and
  a frame that starts in those cycles could copy an unknown iteration count.
  The sign-off lists this path as a crossing of scheme other, which it takes
  on its reason alone.
- The macro's timing, power and IR figures are estimates from its
  typical-only view. LVS on this kit is a trace of metal to cell pins, with
  no device extraction.
- The `rtl` equivalence leaves the lanes' product registers to random
  simulation.
- A frame at eight iterations takes longer than 33,000 cycles. The latency
  limit applies at four iterations only, as the requirements state.
- The cell count (79,798 synthesized) is above the plan's 50,000 at the
  smallest lane count allowed, and below the 100,000 ceiling.
- M8 carries only the supply ring's north and south sides: M8 straps over the
  rows cut rails off, and straps over the macros lowered no drop, because
  the sign-off feeds every M9 strap (`runs/pdn-1-m8.rst`).
- The rail-to-strap check misses one case: with an inner strap removed, the
  rails are 17.0 um from their next strap, under the 17.809 um pitch, so the
  M9 pair check catches that fault instead.
- A probe of the views found that the router times two inputs of one gate on
  the same net as switching together, which OpenSTA does not. OpenSTA, and so
  the sign-off, may be up to about 14 ps optimistic for hold on internal
  paths through such gates; this was not measured inside the block.
