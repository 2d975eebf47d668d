Layout of the frozen RTL after the review cases
===============================================

The review cases L1 to L7 changed the intake, the sequencer, the AXI4-Lite
registers and the clocks (91ffa85). Their first layout ran with the flow of
the previous release, in a scratch checkout with the new RTL copied in, and
missed twice: setup at global routing and clock skew at the final stage.
Each was traced to its cause and fixed there, and the last layout took the
power grid fix as well. Figures are the flow's own reports: setup at SS with
5% derates and 27 ps of uncertainty, hold at FF, clock figures from the
flow's clock report on the extracted database.

Setup. Synthesis met 909 ps by its estimate with 0 ps to spare, and placement
came out at -4.6 ps. Every failing path ran from ``u_lanes.piston_phase``,
through the buffers of its select tree into the partial products of the
41 x 16 piston multiplier, to ``piston_high`` and ``piston_low``:

::

  u_solver.u_lanes.piston_phase -> u_solver.u_lanes.piston_high[52]   -20.1 ps at global routing (flow stops at -20)

The previous netlist had the same path at +39.4 ps after placement, so the
select tree was always the long part; the new netlist only moved it over the
edge. A repair margin of 15 ps at every stage left placement at -5.9 ps,
because the repair found no step worth its area, and was not kept. The fix
is in the RTL (3842739): the operand half is selected from the next sum and
the next phase and registered, so it equals the old select in every cycle,
and the multiplier starts from flops. The bench stayed bit-exact.

Clock skew. With the multiplier fixed, the final stage gave a ``core_clk``
skew of 104.7 ps against 80. The macros' clock arrivals spread from 230.0 to
334.7 ps: ``u_sram_z1``'s own clock buffer was fed beside a leaf buffer at
level 1, because the tree builder had hung a few registers there. The clock
tree script now feeds each macro's buffer only from leaves at the depth that
holds most leaves, or deeper (9a4b148), and the macros then arrived at 322.9
to 334.7 ps.

The last column is the layout of the frozen RTL with the fixed power grid
and the frozen outline (82ac25b), which the release run rebuilt from a clean
clone and signed off. Hold at FF fell to +2.9 ps in the third layout and came
back to +12.8 ps in the last, with the same repair margins. The difference
is the placement, which the grid's via stacks move, as the run record Power
grid fix and M8 trial found too.

====================================== ========= ========= ========= =========
figure                                 first     piston    macro     final
                                                 register  clocks    (grid)
====================================== ========= ========= ========= =========
synthesized cells, with the macros     79,944    79,808    79,808    79,808
setup, placement (ps)                  -4.6      +32.1     +32.1     +28.6
setup, clock tree (ps)                 -18.0     +4.4      +4.4      +10.1
setup, global routing (ps)             -20.1     +4.5      +10.1     +14.8
setup, final (ps)                      stopped   +11.6     +14.3     +14.0
hold FF, final (ps)                    stopped   +3.2      +2.9      +12.8
``core_clk`` insertion, final (ps)     stopped   334.7     334.7     311.9
``core_clk`` skew, final (ps)          stopped   104.7     39.6      38.4
router violations                      stopped   0         0         0
====================================== ========= ========= ========= =========

The first three layouts ran in the scratch checkout and are not kept. The
first layout's netlist came from the RTL of the review fixes before the
multiplier change. The sign-off counts 79,798 cells, without the ten macros.
