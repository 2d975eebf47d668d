Huntsman-WFR integration notes
==============================

Huntsman-WFR is a hard macro that turns one frame of wavefront-sensor slopes
into one frame of phase. The slope source feeds it on the west edge, the phase
leaves on the east edge, and the controller reaches its registers over
AXI4-Lite on the south edge. It runs from one clock, ``clk``, at 909 ps (833
ps in the 1,200 MHz grade), and divides the AXI4-Lite clock from it inside. The ports, registers, resets and
stall are specified in Huntsman-WFR interface, and the arithmetic in
Huntsman-WFR arithmetic. These notes are written for the top level, which
places six copies of the block, and cover what it has to provide and what it
gets.

The current release is 1.7 at both grades. Its layouts are new, and their
figures are in the README and the run record Release 1.7. The other figures
from the layout in these notes are release 1.3's, from its release runs,
d40dc63 (run record Release 1.3), except where the text names another
release, and were not measured again on release 1.7. Figures of the
project's own checks name the check.

Views
-----

The current views are those of release 1.7. ``make views`` collects the
1,100 MHz grade's in ``build/huntsman_wfr/handoff/`` with a
``MANIFEST.rst`` that names the release and grade, each file's corner or
mode, the commit and the log of the session that wrote it, and ``make
grade-views`` collects the 1,200 MHz grade's in
``build/huntsman_wfr_1200/handoff/``. ``make signoff`` rebuilds both
layouts from a clean checkout, collects the views, runs the sign-off
command and the project's own checks on each, the three view checks among
them, and fails if any of them fails.

Release 1.8 changes the floors of F0.r and F2.r against release 1.7
(Huntsman-WFR arithmetic, section Write sites and exponents), which now
come from bounds on their own values, so a step of up to 16 no longer
saturates in the frame after it at one iteration. The phase words and
SAT_COUNT of frames in which these floors lie above the learned exponents
differ from release 1.7's. Ports, timing budgets, clocks, resets, scan
ports, the outline, pins and SDC are those of release 1.7, both grades are
laid out afresh from one netlist, and every view must replace release
1.7's.

Release 1.7 changes the exponent rule against release 1.6 (Huntsman-WFR
arithmetic, section Write sites and exponents). Every pass narrows at no
less than a floor from the frame's lead, b keeps 11 bits of headroom, and
the widening after a saturation is gone, so the phase words and SAT_COUNT
of most frames differ from release 1.6's, and a step of up to 16 no longer
saturates. Ports, timing budgets, clocks, resets, scan ports, the outline,
pins and SDC are those of release 1.6, both grades are laid out afresh
from one netlist, and every view must replace release 1.6's.

Release 1.6 changes the function at two ports against releases 1.4 and
1.5. ``s_axis_tready`` is low from the edge at which a core reset acts
(edge 3 after ``rst_n`` falls), so a slope beat offered then is held
through the reset, where releases 1.4 and 1.5 took and dropped it and then
discarded the next frame. It also changed the exponent rule, which release
1.7 replaces. Both grades are laid out afresh from the same netlist, in
release 1.4's outline and pins, and every view must replace release 1.4's
and 1.5's. The port timing budgets, clocks, resets, scan ports and SDC are
unchanged.

Release 1.4 is a metal-only ECO on release 1.3: one spare AO22 now holds
the AXI4-Lite clock's divider gate open one cycle later after some resets,
so that no AXI4-Lite clock edge follows a running one by less than a lite
period. Its abstract is equal to release 1.3's (``make lef-equal``), and so
are the outline, pins, port timing, clocks and SDC. The GDS, the netlists,
the parasitics and the Liberty views must replace release 1.3's. The only
change at the ports is the edge at which the AXI4-Lite registers take a
lite reset, edge 5 or 6 after the fall where release 1.3 took edge 5 (see
Resets below).

Release 1.3 keeps release 1.2's outline and pins: ``make pins-equal``
compares the hand-off abstract's size and every pin shape with release
1.2's, and they are equal. Inside, the macros' clocks and three register
banks pass clock gates of their own, so the power at the workload falls
from 93.1 to 64.0 mW and the static drop with it (section Power). The
function, the port timing budgets, the clocks, the resets, the scan ports
and the SDC are unchanged. The Liberty views, netlists and parasitics are
new and must replace release 1.2's; the abstract's obstructions follow the
new routing, with the same layers.

Release 1.2 changed three things for the top level against releases 1.0 and
1.1: the size, the pin positions and the abstract. The die is 254.988 x
196.290 um (50,052 um2) against 261.468 x 200.880 um (52,524 um2). The pins
are placed by the same rules on the new edges, in the same order and on the
same layers, so each pin moves with its edge (table Pins below). The LEF
has the new size, pin positions and obstructions; its layers, pin names and
supply pins on the M9 straps are as before. The function, the port timing
budgets, the clocks, the resets and the SDC are unchanged from release 1.1,
and the block holds spare cell groups for later metal-only ECOs (the plan's
section Spare cells), which the top need not know of.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - File
     - Corner or mode
     - Contents
   * - ``huntsman_wfr.gds``
     - all
     - final layout with the kit's cells merged. fakeram_256x128 has no layout
       in the kit and stays an empty cell.
   * - ``huntsman_wfr.lef``
     - all
     - outline, signal pins, supply pins on the M9 straps, and obstructions on
       M1 to M8 over the whole block
   * - ``huntsman_wfr.v``
     - all
     - netlist without taps and fill, with the scan chains stitched
   * - ``huntsman_wfr_physical.v``
     - all
     - the same netlist with taps and fill and every supply connection, for
       LVS. The layout has no decap cells.
   * - ``huntsman_wfr.ss.spef``, ``huntsman_wfr.ff.spef``
     - SS, FF
     - parasitics of the final layout, extracted by OpenROAD from the final
       DEF with the kit's extraction rules and via resistances, as the
       sign-off extracts them. The kit has one set of extraction rules, so
       the two files hold the same values.
   * - ``huntsman_wfr_ss.lib``, ``huntsman_wfr_ff.lib``
     - SS, FF
     - timing models of the block, each written in a session with its own
       corner alone
   * - ``huntsman_wfr_func.sdc``, ``huntsman_wfr_shift.sdc``
     - ``func``, ``shift``
     - constraints by mode as the timer read them from the layout, with
       every value written out
   * - ``model/``, ``tests/cases/``
     - all
     - bit-exact model and its cases
   * - ``integration.rst``
     - all
     - these notes

The written SDC needs no sign-off installation. Each port delay is a number
counted from the clock arrival at one named register, the register nearest
the mean arrival at both corners (``-reference_pin``), so a plain timer gives
the right port timing at either corner. Read it with the flat netlist and a
SPEF of the same corner.

The Liberty views were written from constraints without port drivers,
because the model would otherwise count the clock port's driver into every
arc. Their setup and hold arcs carry the block's 5% on-chip variation, and
their clock-to-output arcs do not, so the top should apply its usual cell
derate to the block's instance. With that derate, the views' setup, hold and
clock-to-output times agree with flat timing of the same ports within 2.3 ps
at SS and 2.1 ps at FF (liberty_views check, release run). The check fails
any port where the two differ by more than 5 ps either way.

The same holds at inputs whose first gate takes the data bit on two of its
inputs, such as the slope inputs, which reach their first register through an
AO32x1 with A2 and A3 both on the data bit. The views time each input of such
a gate alone, as flat timing does. The router by default times the two as
switching together, which makes the views ask for more hold than the block
needs.

The AXI4-Lite arcs are related to ``clk``, and the top must time the AXI4-Lite
ports over two core periods (see AXI4-Lite below).

In mode ``shift`` the scan enable holds every clock gate open. The kit's clock
gates give their only conditional timing arc to the falling edge of ``GCLK``,
and with ``SE`` held at 1 that condition is always true. A plain OpenSTA
session (sta or openroad with the kit's Liberty) then drops the unconditional
arc that carries the rising edge, so ``lite_clk`` loses the latency up to its
gate and the written shift SDC shows hold violations between the two clocks
of up to 174.8 ps at SS and 123.8 ps at FF (release 1.0's release run; not
measured again). To time shift mode,
read a copy of the kit's sequential libraries in which that condition is left
out of the ``GCLK`` timing of the ICG cells
(``when : "(ENA) + (!ENA * SE)"``). The sdc_views check makes such a copy at
run time, outside the repository, and with it the written shift SDC gives
35.1 ps of hold at SS and 14.1 ps at FF, the sign-off command's figures
(release run).

Speed grades
------------

The block comes in two speed grades of the same function (release 1.7's)
and the same abstract. The 1,100 MHz grade (level ``huntsman_wfr``) is laid
out for a core clock of 909 ps and the 1,200 MHz grade (level
``huntsman_wfr_1200``) for 833 ps. The 1,200 MHz grade's LEF equals the
1,100 MHz grade's (``make lef-equal`` against it), so the outline, pins,
layers and obstructions are the same and the top level can place either
grade in the same site. What the top level must take from the grade is its
clock period and its own views.

.. list-table:: What differs between the grades
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1,100 MHz (release 1.7)
     - 1,200 MHz (release 1.7)
   * - ``clk`` period, AXI4-Lite clock
     - 909 ps, 1,818 ps
     - 833 ps, 1,666 ps
   * - reset pins into their synchronizers, both modes
     - 909 ps
     - 833 ps
   * - port budgets outside the block
     - 364, 455 and 1,000 ps
     - the same
   * - LEF, pins, outline
     - pins and outline of release 1.2 (``make pins-equal``)
     - equal to the 1,100 MHz grade's
   * - GDS, netlists, SPEF, Liberty, SDC
     - ``build/huntsman_wfr/handoff/``, from ``make views``
     - ``build/huntsman_wfr_1200/handoff/``, from ``make grade-views``
   * - frame latency, four iterations (27,966 cycles)
     - 25.42 us
     - 23.30 us
   * - frame latency, five iterations (34,697 cycles)
     - 31.54 us, over the 30 us budget
     - 28.90 us, within it
   * - power, workload at SS
     - 63.9 mW
     - 68.4 mW

The frame latencies come from ``make frame-latency``, which runs the
testbench's workload at four iterations and the workload's first three
frames at five, on the patched RTL, and takes the worst frame of
each; cycles don't depend on the period. The 1,200 MHz grade was signed off
at 833 ps only. Its Liberty views give the grade's own clock-to-output and
setup times at the ports, which the top level must time with, and its SDC
views carry the 833 ps clock.

Pins
----

The table is generated from the routed DEF by the LEF view check, which writes
every pin with its layer, edge and centre to
``build/checks/lef_views/pins.txt``. Positions are the pin centres along the
edge, counted from the south-west corner of the 254.988 x 196.290 um die.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 8 22 22

   * - Edge
     - Ports
     - Pins
     - Layer
     - Along the edge (um)
     - Clock
   * - south
     - ``clk``
     - 1
     - M5
     - 3.996
     - (clock)
   * - south
     - ``rst_n``, ``lite_rst_n``
     - 2
     - M5
     - 9.900 and 9.996
     - asynchronous
   * - south
     - ``scan_in[7:0]``, ``scan_en``, ``scan_out[7:0]``
     - 17
     - M5
     - 10.092 to 29.964
     - ``clk``
   * - south
     - ``s_axil_*``, ``lite_phase``
     - 99
     - M5
     - 30.060 to 127.404
     - ``lite_clk``, ``lite_phase`` on ``clk``
   * - west
     - ``s_axis_*``
     - 67
     - M4
     - 81.708 to 92.940
     - ``clk``
   * - east
     - ``m_axis_*``
     - 131
     - M4
     - 86.124 to 106.764
     - ``clk``

The north edge carries no pins. ``s_axil_wdata[31:4]`` and
``s_axil_wstrb[3:1]`` are reserved. They have pins but no logic behind them,
and the Liberty views give them no arcs.

Clock
-----

``clk`` enters on the south edge, 4 um from the south-west corner. The top
should balance the west and east neighbours' clocks to the block's insertion
delay, because the port budgets below count from the mean arrival at the
block's registers.

.. list-table:: Clock insertion delay from the ``clk`` pin, release run
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock
     - Earliest sink
     - Mean of registers
     - Latest sink
     - Skew
   * - ``core_clk``, SS
     - 289.1 ps
     - 299.5 ps
     - 333.7 ps (``u_sram_p1``; registers 329.4 ps)
     - 44.5 ps
   * - ``lite_clk``, SS
     - 308.1 ps
     - 309.0 ps
     - 309.5 ps
     - 1.4 ps
   * - ``core_clk``, FF
     - 144.2 ps
     - 166.1 ps
     - 179.0 ps
     - 34.8 ps

The SS rows come from scripts/clock_report.tcl on the handed-off parasitics,
with the 5% late derate of the constraints. The macros' clock pins arrive
315.5 to 333.7 ps after the pin and the registers' 289.1 to 329.4 ps, against
a limit of 350 ps. The FF row is release 1.2's and was not measured again
for release 1.3; the sign-off's mean clock arrival at FF is 169.6 ps in
release 1.3's first release run. The clock report runs at SS only, so the FF row takes the
earliest and latest register from the FF Liberty view's clock tree paths
(rising edge at zero input slew, no derate, macros not included) and the mean
from the reference register below.

Port budgets
------------

Every budget is the time outside the block, counted from the block's mean
clock arrival. A neighbour whose clock arrives at the block's mean sees
exactly the budget, and a neighbour clocked earlier loses the difference. The
minimum outside delay is zero for every port.

.. list-table:: Port budgets, mode ``func``
   :header-rows: 1
   :widths: 34 14 16 36

   * - Ports
     - Clock
     - Period
     - Outside the block, in and out
   * - ``s_axis_*``
     - ``clk``
     - 909 ps
     - 364 ps
   * - ``m_axis_*``
     - ``clk``
     - 909 ps
     - 455 ps
   * - ``lite_phase``, ``scan_*``
     - ``clk``
     - 909 ps
     - 455 ps
   * - ``s_axil_*``
     - ``lite_clk``
     - 1,818 ps
     - 1,000 ps

The budgets count from the arrival at one reference register of each clock,
named in the written SDC, midway between its early and late arrival. In the
release run these are the figures below, from flat timing with the handed-off
parasitics and the constraints' derates (liberty_views check). In mode
``shift`` every port has 4 ns of the 10 ns period outside.

.. list-table:: Clock arrival that the budgets count from, release run
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock and corner
     - Early
     - Late
     - Midway
   * - ``core_clk``, SS
     - 250.0 ps
     - 297.3 ps
     - 273.6 ps
   * - ``core_clk``, FF
     - 152.8 ps
     - 179.4 ps
     - 166.1 ps
   * - ``lite_clk``, SS
     - 260.0 ps
     - 303.5 ps
     - 281.8 ps
   * - ``lite_clk``, FF
     - 155.7 ps
     - 180.4 ps
     - 168.0 ps

With the Liberty views in a wrapper, these budgets leave 38.1 ps of setup and
57.2 ps of hold slack at SS, and 211.5 ps of setup and 15.8 ps of hold slack
at FF (liberty_views check, release run).

The block is timed with a BUFx4_ASAP7_75t_L driving every input, ``clk``
included, and 5 fF on every output. A weaker driver or a larger load must be
timed again with the Liberty views. The resets are bounded by a maximum delay
of 909 ps from the pin into the first stage of their synchronizers, with no
hold check.

AXI4-Lite
---------

The AXI4-Lite port is clocked inside the block by ``lite_clk``, which is
``clk`` divided by two. The master is clocked by ``clk`` and enables its
registers with ``lite_phase``. It samples the block's outputs and changes its
own outputs only at the ``clk`` edge that ends a cycle in which ``lite_phase``
is high, so every transfer takes place on a rising edge of ``lite_clk``. In
the top's constraints the paths between the master and the block therefore
take two core periods for setup and keep the hold check on the same edge::

    set lite_ports [get_pins {u_wfr0/s_axil_*}]
    set_multicycle_path 2 -setup -through $lite_ports
    set_multicycle_path 1 -hold -through $lite_ports

``lite_phase`` itself is a plain output on ``clk`` with 455 ps outside.

For example, a write of 8 iterations to CONTROL (offset 0x04) drives
``awaddr = 0x04``, ``wdata = 8``, ``wstrb = 0x1`` and both valids after a
``clk`` edge that ends a ``lite_phase`` cycle, holds them through the next two
core cycles, and sees ``awready`` and ``wready`` at an edge that ends a
``lite_phase`` cycle. ``bvalid`` follows at the next such edge.

Resets
------

Both resets are asynchronous at the pins and synchronized to ``clk`` inside.
Hold ``rst_n`` low for at least four cycles of ``clk`` and ``lite_rst_n`` for
at least six, with ``clk`` running, since every reset inside is synchronous.
Release 1.0 asked for four cycles of ``lite_rst_n``; from release 1.1 the
AXI4-Lite registers first take the reset at the fifth edge, so a shorter
first low at power-up leaves the port's outputs unknown after the rise. Either reset may be used alone. At
power-up both should be asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - What it does
     - First access allowed after release
   * - ``rst_n`` (core)
     - stops the solver and the phase port (``m_axis_tvalid`` low, a frame
       being sent ends without ``m_axis_tlast``), holds ``s_axis_tready``
       low, clears SAT_COUNT, LATENCY, TURNAROUND, FRAMES and STATUS. The
       next intake clears the phase memory, so that frame starts from zero.
       CONTROL and the AXI4-Lite port are unaffected.
     - the first slope beat can be taken in the cycle after
       ``s_axis_tready`` rises. The intake discards beats up to and including
       the next beat with ``s_axis_tlast``, so the source sends one flush beat
       with ``s_axis_tlast`` high before its first frame.
   * - ``lite_rst_n`` (AXI4-Lite)
     - sets the iteration count back to 4 and drives every ready and valid
       output of the port low: the readies after the last lite edge that
       ``lite_phase`` marks, the valids at the second ``clk`` edge after it
       (the fifth or sixth after the fall). ``lite_phase`` gives two more pulses and stays low while the
       reset is held, so a master enabled by it holds. A frame in progress
       keeps its count.
     - the lite edge at the ninth ``clk`` edge after the release, see below

From release 1.1, ``lite_rst_n`` reaches only its synchronizer, and the port
keeps working through the lite edges that ``lite_phase`` still marks after
the fall (edges 1 and 3, or 2 and 4, counting the rising edges of ``clk``
after the fall). The readies are low after the last of them, and the
AXI4-Lite registers take the reset at the second ``clk`` edge after it, edge
5 or 6. Release 1.3 and earlier took it at edge 5 in both cases, one core
period after a mark at edge 4, which release 1.4 mends so that every lite
edge with the port running is followed by a whole lite period. A master
that is reset by the same pin should treat every transfer it has in flight
at the fall as lost.
The block never answers a write taken after the fall, nor a read taken at
the last marked edge, although a write taken there does reach CONTROL until
the reset edge. Counting the rising edges of ``clk`` after ``lite_rst_n`` rises,
``lite_phase`` marks edge 5 and every second edge after it, the readies and
valids are still low at edges 5 and 7, and edge 9 is the first lite edge at
which a transfer can be taken. A master that keeps a valid high through the
reset therefore has that transfer taken at edge 9.

In release 1.0 the readies fell with the pin itself, through gates and
without a clock edge. A top that integrated 1.0 and relied on no transfer
being taken after the fall must now either stop its master at the fall, as
an AXI4 master in reset does, or ignore what it sends in those cycles. The
top need not time ``lite_rst_n`` to the master in either release. The full
timing, and what a fall close to a ``clk`` edge moves, is in Huntsman-WFR
interface, section AXI4-Lite reset.

Stall
-----

``m_axis_tready`` is also the block's stall. In the cycle after it is sampled
low, every register and memory access of the solver holds, the intake
included, whatever the block is doing. The AXI4-Lite port, ``lite_phase`` and
the output's two-entry skid buffer keep running. The consumer must therefore
drive ``m_axis_tready`` high whenever it can take a beat, without waiting for
``m_axis_tvalid``. A consumer that raises ready only after it sees valid
deadlocks the block, because a held block cannot produce the beat that would
raise valid. While ready is low, ``s_axis_tready`` is low as well, so the
slope source must accept back-pressure that starts at the phase side. Which
low cycles a stalled frame adds to its time is given in Huntsman-WFR
interface, section Stall.

At four iterations the last phase beat follows the last slope beat by 27,966
cycles (25.4 us at 909 ps) in the testbench's workload run, against a limit
of 33,000 cycles. Each further iteration adds 6,731 cycles, and five take
34,697 cycles (``make frame-latency``, section Speed grades).

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's vertical M9 straps. They
run the full height of the die in pairs 1.6 um wide and 1.6 um apart, one pair
every 17.809 um with a pair centred on each of the macros' pin channels, plus
shorter pairs over the macros from 113 um up and the east and west sides of
the ring in the die margin. The LEF lists 21 VDD and 21 VSS shapes. The top
should connect to the straps along their length from its own grid above, with
V9 vias from the Pad layer, rather than at their ends only. M8 holds the
ring's north and south sides and the strap vias, and it is obstructed over the
whole block like M1 to M7.

The sign-off ir check measures the block's own static drop on each net from
these pins, at the slow corner (0.63 V) and the workload's power of 64.0 mW.
In that power each memory draws its Liberty power plus the 3 mW that the
specification adds, about 3.5 mW in all, since a gated macro is clocked only
in its access cycles (about 6.1 mW in release 1.2).

.. list-table:: Static IR drop, sign-off ir check, release run
   :header-rows: 1
   :widths: 30 35 35

   * - Net
     - Worst drop
     - Limit
   * - ``VDD``
     - 0.94% (5.90 mV)
     - 3% (18.9 mV)
   * - ``VSS``
     - 0.94% (5.94 mV)
     - 3% (18.9 mV)

The top's drop to the pins adds to the block's, so the top's budget is what
the chip allows less the block's share.

Estimates
---------

The memories are the kit's abstract fakeram_256x128, whose timing view is
typical only. The constraints derate them by 10% both ways, and every timing
figure that involves them is an estimate, in the Liberty views too. The
macros' clock pins are among the block's latest clock sinks, so the insertion
delay above is an estimate as well. The power and IR drop figures rest on the
memories' power, and they are estimates too.

Scan
----

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``,
of 1,916 or 1,917 flops each and 15,333 in all, 34 spare flops among them
(scan_shift_sim check, release run), shifted at up to 100 MHz with ``scan_en`` high. Every flop is a scan
flop whose only output is inverted, so each chain inverts the data once per
flop and the pattern generator must take each chain's length and polarity from
the netlist. The memories are not in the chains. ``scan_en`` should
change only with ``clk`` stopped or at the shift period, and ``rst_n`` and
``lite_rst_n`` must stay high while the chains shift. Shifting can write
random data into the memories, so a core reset is needed before the block is
used again.

Model and testbench
-------------------

The bit-exact model needs Python 3 with numpy. From the hand-off folder (or
the project's root), ::

    python3 model/wfr_model.py tests/cases/workload --report

runs every frame of the workload case and compares each phase beat and
saturation count with the case files. It prints the count of frames that
differ and exits with 1 if any does. ``--trace`` adds every pass and scalar.
Each case is three files in ``tests/cases`` (slopes, expected phase and frame
information), described in that folder's README.

The testbench drives the block through its ports and checks every phase word
against the case files. From the project's root it is built and run as
described in Huntsman-WFR testbench, section Running, for example with
``+test=workload``. A run ends with ``BENCH PASS`` as its last line.
