Power grid fix and M8 trial
===========================

Three layouts of one netlist are compared here: the release layout, the same
flow with the power grid fixed, and the fixed grid with M8 straps over the
macros. The netlist is the synthesized netlist of the release layout, and
the outline is the frozen one in all three. Timing is the final stage's own
report (SS setup, FF hold), and IR drop is the sign-off ir check at the
workload's power (96.3 to 96.6 mW), run on each final database.

The release grid had no VSS strap in its westmost M9 pair. The power grid
script gave the grid generator the channel's centre less half the pair's
width as the strap offset, but the generator takes the offset as the centre
line of the first strap. Every pair therefore stood 0.8 um west of its pin
channel, and the fold to the west end put the VSS strap 0.96 um from the VSS
side of the ring. M9 needs 1.0 um between wide shapes, and the generator
dropped the strap without a message. It then added a short VSS strap over
``u_sram_r0`` from 97 um up (PDN-0250), and below that the west VSS rails ran
18.5 um to their first strap. Trials with the offset moved in steps of 10 nm
showed the strap back once its edge was 1.041 um from the ring, and still
missing at 1.031 um. Without ``-extend_to_core_ring`` it was missing too.

The script now centres each pair on its channel and stops if the westmost
strap would come within 1.04 um of the ring. As built it stands 1.761 um
clear, the short strap is gone, and the floorplan check's new rail item
passes:

::

  release:  FAIL  rails to M9 straps  VDD 3256 rails, farthest 8.1 um; VSS 3258 rails, farthest 18.5 um;
                  M9 pitch 17.809 um; 352 rails too far, such as VSS M2 rail at y 96.660 um, 2.2-259.3 um
  fixed:    PASS  rails to M9 straps  VDD 3256 rails, farthest 8.1 um; VSS 3258 rails, farthest 8.1 um;
                  M9 pitch 17.809 um

M8 cannot run over the rows. The grid generator does not join a rail to M9
within about 0.6 um of an M8 strap above it, and a trial with 0.1 um straps
over VDD rails stopped with PDN-0179 (channels it cannot repair on M2 around
every strap). Straps across the whole macro row cut the rails of the pin
channels the same way. The trial therefore put M8 straps over the macros
only, in the macro grid: 0.288 um wide, each centred on an M4 rail of its own
net, a VDD and a VSS strap 1.92 um apart every 8.448 um, 200 in all. The
via stacks were all kept (5,606 VDD and 5,631 VSS stacks through M5 before
and after),
and the straps join every M9 strap over their macro.

================================ ============== ============== ==============
figure                           release        fixed grid     fixed + M8
================================ ============== ============== ==============
IR drop VDD                      1.26% 7.94 mV  1.05% 6.62 mV  1.12% 7.08 mV
IR drop VSS                      1.77% 11.2 mV  1.06% 6.67 mV  1.20% 7.54 mV
global route overflow (tracks)   2,078          2,399          2,217
gcell edges short of tracks      0              0              0
wire length, detailed (um)       905,175        904,351        892,911
router violations                0              0              0
cells                            93,137         92,739         90,956
setup slack SS, place (ps)       +39.4          +33.0          +18.2
setup slack SS, final (ps)       +14.8          +9.8           +12.0
hold slack FF, final (ps)        +12.8          +2.0           +9.2
================================ ============== ============== ==============

The fix takes the VSS drop from 1.77% to 1.06%, level with VDD, and the worst
point leaves the west edge (``input17900`` at 2.4 um, 93.4 um) for the east
half (207.9 um, 59.9 um).
M8 lowered neither drop. Sign-off feeds every M9 strap over its whole length,
so an M8 tie between straps carries no current, and the differences in the
last column come from a different placement. M8 is not kept, and it carries
only the ring's north and south sides as before. Routing cost nothing either
way, since M8 lies above the signal layers and M6 and M7 stay free.

Timing moved with the placement, not with the grid. The flow is repeatable
(the release flow run again gave +39.4 ps after placement, exactly as before),
but each grid changes the via stacks that the placer sees, and the final
setup slack came out between +9.8 and +14.8 ps. The fixed grid's layout
misses the team's usual margins at its final stage, with setup at +9.8 ps
against about +15 and hold at +2.0 ps against +10. The ECO stage repairs
hold only below zero, so the 10 ps hold margin of the route stage's repair
is not restored after detailed routing. Sign-off's slack check on the fixed
layout passed all 36 items, with setup at +10.2 ps and hold at +10.1 ps
(release: +21.8 and +13.6). The lost margin is still open.

Not checked here: sign-off DRC ran once, on the fixed grid (3 of 3 items
passed, the deck on 114 of 567 windows, 68,528 markers in 18 rules that
stock blocks also break). The sign-off ir check could not run on the working
tree, whose test cases had moved on with a new RTL, so all three ir runs used
the committed sources with their own netlist.
