# Huntsman-WFR

Huntsman-WFR is the wavefront reconstructor for one laser-guide-star sensor of
an adaptive-optics real-time controller. Each frame it takes 60x60 pairs of
slopes on a 64-bit AXI4-Stream, solves the Fried-geometry normal equations on a
64x64 phase grid by conjugate gradient, preconditioned by one multigrid V-cycle
and warm-started from the previous frame, and sends the phase on a 128-bit
AXI4-Stream. It is one flat hard macro in ASAP7 at 1.1 GHz with ten
fakeram_256x128 macros, and its results are bit-exact against the model in
`model/`.

![Routed layout of huntsman_wfr](doc/layout.png)

**Status: signed off.** A whole `make signoff` from a clean clone of commit
857540c (RTL and layout flow of c0e32af) gave SIGNOFF PASS in both modes, and
every own check passed (record: `runs/signoff-2-release.rst`). Every figure
below comes from that run unless the row says otherwise. The RTL is ready to
freeze at 79,466 synthesized cells (25,129 um2 of cell area in synthesis,
13,768 um2 of standard cells placed and routed without taps and fill, plus
14,045 um2 of macros). The outline that 53% utilization gives, and that we
propose to freeze, is a die of 261.468 x 200.880 um (52,524 um2) around a
core of 257.148 x 196.560 um (50,545 um2).

## Targets and results

Targets are those of the requirements and the locked limits, at SS
(0.63 V, 100 C) with 5% OCV, hold also at FF.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, `core_clk` 909 ps, SS, 27 ps uncertainty | >= 0 | +21.8 ps (TT +160.6, FF +213.4) | signoff-2 |
| hold slack, 8 ps uncertainty, FF / TT / SS | >= 0 | +13.6 / +22.6 / +35.4 ps | signoff-2 |
| setup slack in shift at 100 MHz, SS | >= 0 | +812 ps | signoff-2 |
| `lite_clk` 1,818 ps, AXI4-Lite budget 1,000 ps | met | in the setup figure above | signoff-2 |
| insertion delay, `core_clk` / `lite_clk` (routed, extracted, SS) | 350 / 420 ps | 311 / 282 ps | signoff-2, clock_report |
| clock skew, `core_clk` / `lite_clk` | 80 ps | 39 / 1 ps (sign-off: 34.9 ps, port skew 11.7 ps) | signoff-2, clock_report |
| static IR drop per rail, macros at 3 mW | 3% | 1.77% (11.2 mV), estimate | signoff-2 |
| utilization at the floorplan | 53% | 53.0% (55.5% routed) | signoff-2, design_figures |
| outline aspect ratio | 1.3:1 | die 1.302:1, core 1.308:1 | signoff-2, design_figures |
| SLVT share of cells | 25% | 0.6% (558 of 93,137) | signoff-2, design_figures |
| signal layers / supply layers | M1-M7 / M8-M9 | M2-M7 routed, straps on M8 ring and M9 | signoff-2 |
| cells (ceiling; plan about 50,000) | 100,000 | 79,466 synthesized, 93,137 placed | signoff-2 |
| last slope to last phase word, 4 iterations | 33,000 cycles (30 us) | 27,966 cycles | signoff-2, bench |
| scalar turnaround | 33 cycles | 30 cycles | signoff-2, bench |
| stall run: same words, exactly the stalled cycles extra | pass | pass, two seeds | signoff-2, bench |
| bit-exact against the model | pass | pass, 9 bench runs | signoff-2, bench |
| scan: 8 chains, full scan | flush and pattern pass | 8 x 1,914 flops | signoff-2, scan_shift_sim |
| no control output unknown after reset | 0 unknown | 0 of 17 (RTL, synthesized, routed) | signoff-2, reset_x_sim |
| DRC / router violations | stock classes only | 0 / 0 | signoff-2 |
| coverage, lines / branches | 90% | 98.4% / 97.1% | signoff-2 |
| mutants caught, all / control | sign-off bar | 86.7% / 75.0% | signoff-2 |
| power, workload at SS | not limited | 96.6 mW (61.3 mW macros, estimate) | signoff-2 |

Timing through fakeram_256x128, power and IR drop rest on the macro's
typical-only view and are estimates, as the command notes.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the model's tests, the sign-off command's function checks on the
sources (lock, design, bench, coverage, mutants), synthesis and the layout
through placement with its checks (`signoff --early`, `scripts/check_floorplan.py`)
and the equivalence of the placed netlist with the RTL.

`make signoff` rebuilds the block from a clean checkout to GDS and the hand-off
views, runs the whole sign-off and the project's own checks (`make own-checks`:
scan shift through every chain, the four-state reset run, insertion delay and
skew, utilization, outline and SLVT share). Each own check has a `-fails`
target that runs it on a bad input. `make views` collects GDS, LEF, Liberty at
SS and FF, netlist, SPEF and SDC by mode, and the model in
`build/huntsman_wfr/handoff/`.

The project needs the machine's sign-off command `signoff` (1.6d), Verilator,
Yosys, OpenROAD, OpenSTA and KLayout, and the ASAP7 kit of OpenROAD-flow-scripts
in `$FLOW_HOME`. Synthesis, placement and routing, simulation and equivalence
use the tools listed, with versions, in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan, arithmetic, interface, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, benches of the own checks, cell and macro models |
| `model/` | the bit-exact model and the case generator |
| `tests/` | cases for the bench, model tests, fault inputs of the own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the layout flow, a Tcl script per stage |
| `scripts/`, `mk/` | the project's own checks and their make targets |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |

## Closed and open

Closed, with the commits that landed them:

- The specification, interface and review table (dfe71ce, 2d034b3, 2d1cc76),
  the bit-exact model with its cases (710c6e0), the whole RTL at full size
  and the testbench (27e2c83, 5a5af8d), LANES chosen as 4 from the cell count
  (9db4ab8, `runs/synth-1-lanes.rst`: 131,904 cells at 8 lanes).
- Constraints for `func` and `shift` (ca6a743), the layout flow to GDS and
  the views (d35bcb4, 831d0f3), the project's own checks (d3d7efe), CI
  (8b96c62, 11ea2ec, c0e32af).
- The three cases of the second plan review: the active-neighbour centre
  weight with piston removal (tilt test), exponents chosen per write site
  and iteration number (exponent test), and `lite_phase` held low during a
  lite reset (lite reset run and the four-state reset run).
- A whole sign-off with SIGNOFF PASS and every own check passing
  (`runs/signoff-2-release.rst`).

Open, or known weaknesses:

- Six mutants survive in the testbench's own mutant run after the tests of
  0e76b96 (93.3% of all, 80% of control mutants caught there; the release
  run on 857540c had 86.7% and 75%): bit 27 of the frame counter (needs 2^27
  frames), the read-pending chip enable of one SRAM wrapper, the 16-level
  constant of the transfer, the restriction clock-gate enable, the intake's
  zero-row restart value and a sequencer idle copy. `tb/README.rst` gives
  the reason each is not reached by any test.
- The macro's timing, power and IR figures are estimates from its
  typical-only view. LVS on this kit is a trace of metal to cell pins, with
  no device extraction.
- The `rtl` equivalence leaves 1,331 of 47,500 compare points (the lanes'
  product registers) to random simulation.
- A frame at eight iterations takes longer than 33,000 cycles. The latency
  limit applies at four iterations only, as the requirements state.
- The cell count (79,466 synthesized) is above the plan's 50,000 at the
  smallest lane count allowed, and below the 100,000 ceiling.
- M8 carries only the supply ring: the grid generator could not join the
  rails under M8 straps, so the core grid is on M9 with vias down to the
  rails, and the westmost VSS strap is missing, which leaves the west VSS
  rails 18.5 um from their first strap (see the plan, power grid). The IR
  check passed with 1.77% in spite of it.
