Huntsman-WFR integration notes
==============================

Huntsman-WFR is a hard macro that turns one frame of wavefront-sensor slopes
into one frame of phase. The sensor's front end feeds it on the west edge, the
phase leaves on the east edge, and the controller reaches its registers over
AXI4-Lite on the south edge. It runs from one clock, ``clk``, at 909 ps, and
divides the AXI4-Lite clock from it inside. The ports, registers, resets and
stall are specified in Huntsman-WFR interface, and the arithmetic in
Huntsman-WFR arithmetic. These notes cover what the top level has to provide
and what it gets.

Streams and the stall
---------------------

The slope source drives 1,800 beats a frame on ``s_axis_*``, and the consumer
takes 488 beats on ``m_axis_*``. At four iterations the last phase beat follows
the last slope beat by about 28,000 cycles (27,966 in the testbench's workload
run, 25.4 us), against a limit of 33,000 cycles (30 us). Each further
iteration adds about 6,800 cycles, so only counts up to four fit in 30 us.

``m_axis_tready`` is also the block's stall. One cycle after it is sampled low,
every register and memory of the solver holds, the intake included. The
consumer must therefore hold ``m_axis_tready`` high whenever it can take a
beat, without waiting for ``m_axis_tvalid``. A consumer that raises ready only
after it sees valid deadlocks the block, because a held block cannot produce
the beat that would raise valid. While the consumer holds ready low,
``s_axis_tready`` is low as well, so the slope source has to tolerate
back-pressure that starts at the phase side.

After a core reset the intake discards beats up to and including the next beat
with ``s_axis_tlast``. A source that starts cleanly after a core reset should
send one flush beat with ``s_axis_tlast`` high before its first frame. A core
reset during output ends the phase frame without ``m_axis_tlast``, so the
consumer should drop a partial frame when the block is reset.

AXI4-Lite
---------

The AXI4-Lite port is clocked inside the block by ``lite_clk``, which is
``clk`` divided by two. The master must be clocked by ``clk`` and enable its
registers with ``lite_phase``, sampling the block's outputs and changing its
own outputs only at the ``clk`` edge that ends a cycle in which ``lite_phase``
is high. Paths between the master and the block have 1,000 ps of the 1,818 ps
lite period outside the block. ``lite_phase`` itself is an output on ``clk``
with a 455 ps budget outside.

A master enabled by ``lite_phase`` holds during a lite reset, because
``lite_phase`` gives at most one more pulse after the reset is seen and then
stays low until release. The first transfer after a lite reset can complete at
the third lite edge after ``lite_phase`` starts to toggle again.

Clock and resets
----------------

``clk`` enters at the south-west corner of the south edge, next to the top's
clock tile. The block's insertion delay from that pin is budgeted at 350 ps at
most for ``core_clk`` and 420 ps for ``lite_clk``, with at most 80 ps of skew,
and the top should balance the west and east neighbours' clocks to it. In the
final layout the flow reports 311.3 ps of insertion and 38.7 ps of skew for
``core_clk`` and 282.2 ps of insertion for ``lite_clk``. The project's clock
report measures them again from extracted parasitics, and the first whole
sign-off run records the figures. The block's port budgets count from its mean
clock arrival, and a neighbour clocked at that arrival sees the budgets in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Ports
     - Clock
     - Outside the block
   * - ``s_axis_*``
     - ``clk``
     - 364 ps, in and out
   * - ``m_axis_*``
     - ``clk``
     - 455 ps, in and out
   * - ``s_axil_*``
     - ``lite_clk``
     - 1,000 ps of 1,818 ps, in and out
   * - ``lite_phase``, ``scan_*``
     - ``clk``
     - 455 ps, in and out

In scan shift every port has 4 ns of the 10 ns period outside. The block is
timed with every input driven by a BUFx4_ASAP7_75t_L and 5 fF on every output,
so a stronger load or a weaker driver needs the Liberty views to be checked
again.

``rst_n`` resets the core and ``lite_rst_n`` the AXI4-Lite side. Both are
asynchronous at the pins and may be asserted and released at any time, because
each passes through a synchronizer on ``clk``. Hold each low for at least four
cycles of ``clk``, with ``clk`` running, because every reset inside is
synchronous. Either reset may be used alone, and at power-up both should be
asserted. After a core reset the block clears its phase memory during the next
intake, so that frame starts from zero phase. No port takes a transfer while
the logic behind it is in reset.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Ports
     - Place
   * - south
     - ``clk``
     - 4 um from the south-west corner
   * - south
     - ``rst_n``, ``lite_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - beside ``clk``, within 30 um of the corner
   * - south
     - ``s_axil_*``, ``lite_phase``
     - from 30 um to the middle of the edge
   * - west
     - ``s_axis_*``
     - below the memory row
   * - east
     - ``m_axis_*``
     - below the memory row
   * - north
     - none
     -

Signal pins are on M4 on the west and east edges and on M5 on the south edge.
The block routes its signals on M2 to M7 and uses M8 and M9 for its supply
grid, and the LEF gives every pin's exact place and every obstruction.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's vertical M9 straps, which
run the full height of the die in pairs about 17.8 um apart, and the east and
west sides of a ring in the die margin. The ring's north and south sides are
on M8, which carries no straps over the core. The top should connect to the
straps along their length from its own grid above, with V9 vias from the Pad
layer, rather than at their ends only. The block's static drop is held to 3%
of the supply on each net at the slow corner, measured from these pins with
each memory taken at 3 mW. The sign-off ir check will give the figure. The
hand estimate is about 1%, but 2.9% for VSS at the south-west edge, where one
VSS strap is missing (Huntsman-WFR plan, section Power grid). The top's own
drop to the pins adds to that, and the top's budget is what the chip allows
less the block's figure.

Scan
----

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``,
shifted at up to 100 MHz with ``scan_en`` high. Every flop is a scan flop whose
only output is inverted. Each chain therefore inverts the data once per flop,
and the pattern generator must take each chain's length and polarity from the
netlist. The memories are not in the chains. ``scan_en`` is held constant in
both timing modes, so it should change only with ``clk`` stopped or at the
shift period, and ``rst_n`` and ``lite_rst_n`` must stay high while the chains
shift. Shifting can write random data into the memories, and a core reset is
needed before the block is used again.

Deliverables
------------

``make views`` builds the layout as far as it has to and collects the views
below in build/huntsman_wfr/handoff/. ``make signoff`` rebuilds everything
from a clean checkout through synthesis, the layout, the GDS and the views,
then runs the sign-off command and the project's own checks. It fails if any
of them fails.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - Contents
   * - GDS
     - ``huntsman_wfr.gds``
     - final layout with the kit's cells merged in. fakeram_256x128 has no
       layout in the kit and stays an empty cell.
   * - LEF
     - ``huntsman_wfr.lef``
     - outline, pins, M9 supply straps, obstructions
   * - Liberty, SS and FF
     - ``huntsman_wfr_ss.lib``, ``huntsman_wfr_ff.lib``
     - timing views of the block at both corners, from the final layout
       and its parasitics
   * - netlist
     - ``huntsman_wfr.v``
     - final Verilog netlist with the scan chains stitched
   * - SPEF, SS and FF
     - ``huntsman_wfr.ss.spef``, ``huntsman_wfr.ff.spef``
     - parasitics extracted from the final layout (the kit has one set of
       RC rules, so both files are the same)
   * - SDC, ``func`` and ``shift``
     - ``huntsman_wfr_func.sdc``, ``huntsman_wfr_shift.sdc``
     - constraints by mode, written out against the final netlist
   * - bit-exact model
     - ``wfr_model.py``
     - Python model of every bit the block computes

The memories are the kit's abstract fakeram_256x128, whose timing view is
typical only. Every timing figure that involves them, in the Liberty views
too, is therefore an estimate.
