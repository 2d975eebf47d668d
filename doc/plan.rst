Huntsman-WFR plan
=================

Huntsman-WFR reconstructs the wavefront of one laser-guide-star sensor in every
frame. It takes 60 x 60 pairs of slopes, builds the right-hand side of the
Fried normal equations on a 64 x 64 grid (61 x 61 active), and solves them by
conjugate gradient, starting from the previous frame's phase. One multigrid
V-cycle over the 32, 16 and 8 levels preconditions each iteration. The phase
leaves as 488 beats with the frame's mean removed. The block is one flat ASAP7
macro timed at 909 ps, with ten fakeram_256x128 memories and no hardened
partition. Its only sign-off level is ``huntsman_wfr``.

Every bit that the block computes is defined in Huntsman-WFR arithmetic, and
everything seen at the ports and registers in Huntsman-WFR interface. This
document describes how the hardware is built, placed and clocked, and derives
its main sizes and margins. Figures marked as estimates are planning numbers.
Where a figure has to come from a run, the table says which check measures it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 22 40 22

   * - Unit
     - Instance and module
     - Contents
     - Placed
   * - Clocks and resets
     - ``u_clocks``, ``wfr_clocks``
     - reset synchronizers, the stall gate ``u_stall_gate``, the divider
       gate ``u_lite_gate``, the toggle register behind ``lite_phase``,
       ``ready_q`` and ``ready_west_q``
     - south-west corner, by the clock pin, with the ready registers near
       their loads
   * - Slope intake
     - ``u_intake``, ``wfr_intake``
     - AXI4-Stream slave, u = sx + sy and v = sx - sy, row-by-row
       accumulation of G^T s, b rows into the r banks
     - west edge, under the r pair
   * - Solver
     - ``u_solver``, ``wfr_solver``
     - sequencer and address generation, stencil engine with its one-row
       line buffer, grid transfer, LANES vector lanes with the dot-product
       reduction and the 56-bit accumulator, scalar unit with the divider
       and the exponent table
     - middle, under the z, Cb and Ce, and p macros, with the sequencer
       and scalar unit toward the south-west
   * - Registers
     - ``u_csr``, ``wfr_csr``
     - AXI4-Lite slave on ``lite_clk`` and the registers of the interface
     - south edge, west half
   * - Phase output
     - ``u_output``, ``wfr_output``
     - AXI4-Stream master with its two-entry skid buffer, LATENCY and
       FRAMES counters
     - east edge, under the x pair
   * - Memories
     - ``u_sram_x0`` to ``u_sram_ce``, ``wfr_sram``
     - one fakeram_256x128 each, with its read data registered beside it
     - macro row along the north edge

Three wrappers hold everything that is not plain logic. ``wfr_sram`` wraps the
macro, ``wfr_clock_gate`` wraps ICGx2_ASAP7_75t_L with ``scan_en`` on its test
enable, and ``wfr_sync`` is a two-flop synchronizer. LANES is 8 as planned. It
may be set from 4 to 8 after the first synthesis, to come nearest to 50,000
placed cells, and most of the area it controls is in the lane multipliers (18 x
24 bits for alpha q, 18 x 16 for alpha p and beta p, 16 x 24 for p.q).

Passes
------

Each vector holds a 64 x 64 grid, eight 16-bit points to a 128-bit word and
eight words to a row. A fine pass streams every word of its vectors once, so it
takes 512 cycles at LANES = 8. One iteration of preconditioned conjugate
gradient is five fine passes, two scalar steps and the coarse work:

.. list-table::
   :header-rows: 1
   :widths: 10 24 14 52

   * - Pass
     - Reads
     - Writes
     - Work
   * - F1
     - p with the stencil (z in the first iteration)
     - p in the first iteration only
     - q = A p and p.q (q is not stored)
   * - alpha
     -
     -
     - alpha = r.z / p.q in the scalar unit
   * - F2
     - p with the stencil, x, r
     - x, r
     - x += alpha p and r -= alpha q, with q recomputed, and the sum of x
   * - F3
     - r with the stencil
     - Cb
     - r - A S(r), restricted to level 32
   * - coarse
     - Cb, Ce
     - Cb, Ce
     - down to level 16 and 8, eight sweeps at level 8, back up to 16 and 32
   * - F4
     - r with the stencil, Ce
     - z
     - prolongation, post-smoothing and r.z
   * - beta
     -
     -
     - beta = r.z (new) / r.z (old)
   * - F5
     - z, p
     - p
     - p = z + beta p

The fine pre-smoothing from zero is a pointwise scaling S(r). It is never
stored and is recomputed from r wherever a pass needs it. The same holds for
the pre-smoothed coarse corrections, which are recomputed from Cb, and each
coarse correction is written once per V-cycle on the way up.

A frame runs in this order:

#. Intake of 1,800 beats, writing b into the r banks. After a core reset the
   sequencer also writes zeros into both x banks in the same time (256
   cycles, both banks at once), and the frame skips F0 because r is then b.
#. F0 (r = b - A x, a stencil on x, with r rewritten in place).
#. The setup V-cycle (F3, the coarse work and F4), which gives the first z.
#. The iterations. The first F1 copies z into p and so replaces the first F5.
   The last iteration stops after F2, since only x leaves the block.
#. The output pass, which reads x, removes the frame's mean, writes the
   result back and sends it.

Memories
--------

Each fine vector (x, r, p, z) takes two macros, even rows in bank 0 and odd
rows in bank 1. A bank then holds 32 rows of eight words, which is all 256
words. The stencil reads rows i and i+1 in the same cycle, one from each bank,
and keeps row i-1 in its line buffer. A stencil pass therefore occupies both
banks of its source. A pointwise pass reads row i from one bank while it writes
row i-1 into the other, exactly one row time after reading it. No macro is ever
asked for two accesses in one cycle. Cb holds the coarse right-hand sides and
Ce the corrections (168 and 176 words, addresses as in Huntsman-WFR arithmetic,
section Grids and indexing).

.. list-table:: Bank use by pass
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Pass
     - x0, x1
     - r0, r1
     - p0, p1
     - z0, z1
     - Cb
     - Ce
   * - intake
     - W (after a core reset)
     - W
     -
     -
     -
     -
   * - F0
     - S
     - M
     -
     -
     -
     -
   * - F1, first
     -
     -
     - W
     - S
     -
     -
   * - F1, later
     -
     -
     - S
     -
     -
     -
   * - F2
     - M
     - M
     - S
     -
     -
     -
   * - F3
     -
     - S
     -
     -
     - W
     -
   * - coarse
     -
     -
     -
     -
     - R, W
     - R, W
   * - F4
     -
     - S
     -
     - W
     -
     - R
   * - F5
     -
     -
     - M
     - R
     -
     -
   * - output
     - M
     -
     -
     -
     -
     -

S is a stencil read of both banks in every cycle. M reads row i from one bank
and writes row i-1 into the other. R and W are plain reads and writes, one bank
per row. A coarse pass shares one macro between its reads and writes and so
runs at about two cycles a word. The line buffer holds two coarse rows of up to
32 points, which lets every coarse word be read once per pass.

The solver loads a macro's address register at one edge, the macro reads at the
next, and ``wfr_sram`` registers ``rd_out`` in the channel at the edge after
that. The route to the lanes thus always starts from a register. The macro's
Liberty view is typical only (218 ps clock to output, 50 ps setup and hold on
every input), and the constraints derate it by 10% both ways, so every macro
timing figure in this document is an estimate.

Arithmetic
----------

Number formats, rounding and saturation follow Huntsman-WFR arithmetic,
sections Value formats, Operators and Scalars. Two points differ from the
architecture, and each answers a case of the second design review.

Operator at the pupil edge. The stencil's centre weight is the sum of the
weights of the active neighbours (1 for each diagonal, 2^-4 for each axial
one), which is the Fried normal matrix with the axial waffle term. The
architecture had a fixed centre of 4.25 with zeros outside the pupil. That
pulls the edge to zero, as a pure tilt shows. With sx = 100 and sy = 0 the
right-hand side at an edge point is 200, while the fixed-centre operator
applied to the true, zero-mean ramp gives about 6,394 there, so most of the
tilt is lost. The new operator has piston in its null space. F2 of the last
iteration therefore sums x, and the output pass subtracts the frame's mean and
writes the result back to x, which keeps the warm start centred. The smoother
keeps D = 4.25 (the scaling S = 45/256), which only damps edge points more than
their true diagonal would. In hardware the change is an active-neighbour mask
in the stencil engine and one multiply of the sum by 4,509.

Exponents. Each write site keeps one exponent per iteration number 1 to 8, and
each is chosen from the largest magnitude of the same site and iteration in the
previous frame. With one exponent per site, the first iteration of a frame used
the exponent left by the last iteration of the previous one. For a residual
whose largest magnitude falls as 100,000, 20,000, 4,000 and 800 over iterations
1 to 4, the exponent after iteration 4 is 0, and the next frame's first F2
narrows values near 100,000 at that exponent and saturates. Kept per iteration,
that site narrows at exponent 2 (100,000 has 17 bits), and the largest mantissa
is 25,000. The table holds 15 setup and 128 iteration exponents, 143 of 4 bits,
in the scalar unit. Because every exponent is known when its frame starts, none
is computed inside a scalar turnaround.

Clocks, resets and stall
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 12 32

   * - Clock
     - Mode
     - Source
     - Period
     - Drives
   * - ``core_clk``
     - ``func``
     - port ``clk``
     - 909 ps
     - everything but the AXI4-Lite registers, through the stall gate
       except for the free-running cells
   * - ``lite_clk``
     - ``func``
     - ``u_clocks/u_lite_gate`` output, every second ``clk`` pulse
     - 1,818 ps
     - AXI4-Lite registers
   * - ``core_clk``
     - ``shift``
     - port ``clk``
     - 10 ns
     - every register, with every clock gate forced open by ``scan_en``,
       so the AXI4-Lite registers run on ``core_clk`` too

The free-running cells are the reset synchronizers, ``ready_q``,
``ready_west_q``, the toggle register of the divider and the output skid
buffer. The divider gate passes the high half of every second core cycle, so
``lite_clk`` is a generated clock with edges 1, 2 and 5 of ``clk`` and a 454.5
ps high pulse. ``lite_phase`` is the gate's enable, high in the core cycle that
ends with a rising ``lite_clk`` edge. Because both clocks come from one pin,
paths between them are timed as one core period and need no exception. The only
exceptions are the reset bounds below and the case analysis on ``scan_en``.

Resets. ``rst_n`` and ``lite_rst_n`` are asynchronous at their pins and pass
through ``wfr_sync`` on the free-running clock, with a 909 ps maximum delay and
no hold check from each pin into its synchronizer. Inside, every reset is
synchronous, because the kit's scan flop has no asynchronous reset. A register
with a synchronous reset needs clock edges while the reset is held, and for
that reason every unit clock gate and the stall gate OR their own domain's
synchronized reset into the enable. The divider gate is the exception (see the
lite reset below). A core reset leaves the macros as they are, which is why x
is cleared during the next intake. It leaves the divider, ``lite_phase`` and
the AXI4-Lite registers running.

The lite reset works differently from the architecture. The divider keeps its
rhythm for one more ``lite_clk`` edge, which applies the reset to every lite
register, and then ``lite_phase`` stays low and the divider gate stays closed
until release. The architecture forced the gate open with ``lite_phase`` high
instead, and a master that enables its registers with ``lite_phase`` would then
run at 1.1 GHz through the reset on paths timed for 1,818 ps. After release the
toggle starts at the value that blocks the first core edge, and the first
``lite_clk`` cycle is a full 1,818 ps. The internal lite reset is held over the
first two ``lite_clk`` edges, in which every lite register again sees edges
with its reset applied, and the first transfer can complete at the third edge.
A lite reset alone leaves a frame running, because the sequencer copied the
iteration count when the frame started.

Stall. ``m_axis_tready`` is loaded into ``ready_q`` and ``ready_west_q`` at
every edge of the free-running clock. ``ready_q`` enables the stall gate at the
root of the datapath clock and feeds the skid buffer. ``ready_west_q`` sits
beside the intake and drives ``s_axis_tready`` and the intake's enable. When
ready is sampled low at one edge, the gated clock skips the next one, so every
solver register and every macro access holds for that cycle with no timing
exception. The skid buffer takes a word at every free-running edge at which the
gated clock also had an edge, and its two entries cover the cycle between the
consumer's ready and the freeze. An assertion in ``wfr_clocks`` checks in every
testbench run that the two ready registers are equal.

Cycle budget
------------

A fine pass costs 512 cycles of reads at LANES = 8. Between two passes where
the second reads what the first wrote, the pipeline drains for about 15 cycles
(two of read latency, the stencil and narrowing, and the one-row write delay).
Where a pass ends in a dot product, the scalar turnaround (at most 33 cycles,
derived below) replaces the drain.

.. list-table:: Coarse work per V-cycle, estimate
   :header-rows: 1
   :widths: 18 52 12

   * - Pass
     - Accesses on the busier macro
     - Cycles
   * - D32
     - Cb, 128 reads and 32 writes
     - 160
   * - D16
     - Cb, 32 reads and 8 writes
     - 40
   * - S8, 8 sweeps
     - Ce, 8 reads and 8 writes each
     - 128
   * - U16
     - Ce, 8 reads and 32 writes (Cb reads in parallel)
     - 40
   * - U32
     - Ce, 32 reads and 128 writes (Cb reads in parallel)
     - 160
   * - drains
     - 12 pass boundaries at 15 cycles
     - 180
   * - total
     -
     - 708

The level-8 sweeps are short and mostly pipeline latency, and each coarse pass
has to fill its line buffer before its first result. We therefore budget 950
cycles until the sequencer's schedule has been simulated.

.. list-table:: Frame at four iterations, LANES = 8, estimate
   :header-rows: 1
   :widths: 50 30 20

   * - Segment
     - Composition
     - Cycles
   * - intake tail, last slope beat to last b row written
     - two rows of eight words and the pipeline
     - 30
   * - F0 and the setup V-cycle
     - 3 x 527 + 950
     - 2,531
   * - iterations 1 to 3
     - 3 x (2 x 512 + 3 x 527 + 950 + 2 x 33)
     - 10,863
   * - iteration 4
     - 512 + 33 + 527
     - 1,072
   * - mean and output pass
     - 488 beats, read latency, the mean
     - 500
   * - total
     -
     - 14,996

A frame therefore takes about 15,000 cycles (13.6 us) from the last slope to
the last phase word, against 33,000 cycles (30 us). At LANES = 4 the fine
passes take 1,024 cycles and the total comes to about 26,000 cycles, still
inside the limit. At the largest count of eight iterations and LANES = 8 the
frame is about 29,500 cycles. The workload run of the testbench measures the
figure (``FIGURE latency_cycles``, to be measured), and the sign-off goals
check holds it to 33,000.

Scalar turnaround
-----------------

The turnaround runs from the cycle in which the last word of a dot-product pass
is read to the cycle in which the next pass reads its first word. The sequencer
issues no read of the next pass before its scalar can meet the data, and
nothing waits in a buffer. The divider is radix 4 on normalized operands and
gives the 17-bit quotient of Huntsman-WFR arithmetic, section Scalars, in nine
cycles.

.. list-table:: Turnaround, estimate in cycles
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - beta (F4 to F5)
     - alpha (F1 to F2)
   * - read latency to the read register
     - 2
     - 2
   * - stencil, with post-smoothing and narrowing of z for beta
     - 7
     - 3
   * - products r.z or p.q
     - 2
     - 2
   * - reduction tree into the accumulator
     - 3
     - 3
   * - normalization of numerator and divisor
     - 2
     - 2
   * - division, sign and exponent
     - 10
     - 10
   * - broadcast register to the lanes
     - 1
     - 1
   * - reads of the next pass issued ahead by the read latency
     - -2
     - -2
   * - total
     - 25
     - 21

Beta is the longer one because z is narrowed before r.z is formed. Both stay 8
or more cycles inside the 33-cycle bound. The workload run prints the largest
turnaround (``FIGURE turnaround_cycles``, to be measured), the sign-off goals
check holds it to 33, and the TURNAROUND register shows it per frame.

Port budgets
------------

The sign-off counts every port budget from the mean clock arrival at the
registers, and its clocks check keeps the registers on port paths close to that
mean. The time left inside the block is the period less the outside delay and
the 27 ps setup uncertainty. The path estimates use the slow corner of the
kit's Liberty (65 ps clock to output, 25 ps setup, 30 ps for a port buffer),
0.6 ps/um for a buffered route, and 30 ps for a port register that is clocked
off the mean.

.. list-table:: Port budgets, path estimates at the slow corner
   :header-rows: 1
   :widths: 26 10 10 10 30 14

   * - Ports
     - Period
     - Outside
     - Inside
     - Path inside
     - Path estimate
   * - ``s_axis_tvalid``, ``tdata``, ``tlast`` in
     - 909
     - 364
     - 518
     - port buffer to the intake's input registers at the west edge
     - 100
   * - ``s_axis_tready`` out
     - 909
     - 364
     - 518
     - ``ready_west_q``, AND with the intake state, port buffer
     - 160
   * - ``m_axis_tvalid``, ``tdata``, ``tlast`` out
     - 909
     - 455
     - 427
     - skid buffer registers at the east edge
     - 140
   * - ``m_axis_tready`` in to ``ready_q``
     - 909
     - 455
     - 427
     - port buffer to a register at the east edge
     - 100
   * - ``m_axis_tready`` in to ``ready_west_q``
     - 909
     - 455
     - 427
     - about 250 um across the die
     - 240
   * - ``s_axil_*`` in and out
     - 1,818
     - 1,000
     - 791
     - AXI4-Lite registers in the south-west, about 50 um from the pins
     - 160
   * - ``lite_phase`` out
     - 909
     - 455
     - 427
     - toggle register in the south-west
     - 160
   * - ``scan_in``, ``scan_out``
     - 909
     - 455
     - 427
     - chain ends next to the south-edge pins
     - 160

All figures are in picoseconds, and every row has 180 ps or more to spare. With
a minimum outside delay of zero, input registers clocked later than the mean
need hold delay at the fast corner, which the repair adds. The sign-off slack
check measures every row (to be measured).

``ready_west_q`` exists so that the slope port does not depend on a route
across the die that starts after a register. From ``ready_q`` at the east edge,
``s_axis_tready`` would cross about 320 um after the launch. Counted from the
mean clock arrival, as the sign-off counts, that path needs about 340 ps and
fits. Counted from the clock pin, which is how a top level that does not
balance its neighbours' clocks with this block would see it, the launch
register's 300 ps of insertion delay comes on top, and the path needs about 610
ps against 518 ps (review finding R5). With ``ready_west_q`` the crossing moves
onto the ``m_axis_tready`` input, which gains the capture register's insertion
delay under either count, and the output path stays at the west edge.

The stall gate's enable is the one path that must cross the die and end at the
root, where the clock arrives early (about 25 ps after the pin). From
``ready_q`` at the east edge it takes about 300 ps of clock arrival, 65 ps to
the output, 160 ps of route and 30 ps of setup, which leaves about 330 ps. If
placement shows less, the gate can take ``ready_west_q`` instead, which sits
about 50 um from it, with no change in function.

Area and outline
----------------

The core holds cells, taps and macros at 53% utilization, and the die, a 2.16
um margin included, has an aspect ratio of 1.3. The floorplan script takes the
cell area of the synthesized netlist, adds the growth from the scan-flop swap,
the macros and the taps, and divides the sum by 0.53 to get the core area.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Estimate
     - Synthesized
   * - LANES
     - 8
     - see runs/, first synthesis
   * - standard cells
     - 8,000 um2 (about 10,000 scan flops at 0.36 um2 and 40,000 other
       cells at about 0.11 um2)
     - see runs/, first synthesis
   * - taps and end caps
     - 220 um2
     - see runs/, first synthesis
   * - ten macros, 16.72 x 84 um
     - 14,045 um2
     - 14,045 um2
   * - core area at 53%
     - 42,010 um2
     - see runs/, first synthesis
   * - core
     - 234.3 x 179.3 um
     - see runs/, first synthesis
   * - die
     - 238.6 x 183.6 um
     - see runs/, first synthesis

Each macro input has 50 ps of hold in the macro's view, while a register drives
it in about 30 ps at the fast corner. The hold repair therefore adds two or
three buffers at each of the 1,390 macro input pins whose driver is close by,
up to about 4,000 cells, which count in the placed total.

The macro row sets the narrowest core that works. Ten macros and five 10 um
channels take 217.2 um, and a core that wide needs about 4,900 um2 of cells at
53% and the aspect ratio, well below the estimate. With less, the floorplan
script narrows the channels, down to the 8 um at which it stops with an error
(about 3,200 um2 of cells).

Floorplan
---------

Macro row. The ten macros stand in one row along the north edge of the core, in
five pairs. From west to east the pairs are r, z, Cb with Ce, p, and x, so r is
nearest the intake and x nearest the output. The west macro of each pair is
turned R180 and the east one mirrored MX. Both then have their pins on the
channel between them, and their ``clk``, ``ce_in``, ``we_in`` and address pins
at the south end, 84 um nearer the logic and the clock than in the macro's own
orientation. The row spans the full core width, with the west and east macros
on the core edges and the gaps between pairs taking what the channels leave
(about 4.3 um at the estimate). Macros are kept 1.08 um clear of rows.

.. list-table:: Macro row, west to east
   :header-rows: 1
   :widths: 30 35 35

   * - Pair
     - West macro, R180
     - East macro, MX
   * - r
     - ``u_sram_r0``
     - ``u_sram_r1``
   * - z
     - ``u_sram_z0``
     - ``u_sram_z1``
   * - Cb and Ce
     - ``u_sram_cb``
     - ``u_sram_ce``
   * - p
     - ``u_sram_p0``
     - ``u_sram_p1``
   * - x
     - ``u_sram_x0``
     - ``u_sram_x1``

Channels. A channel is 10 um wide. After the halos its rows are about 8 um long
and hold the 256 read registers of the pair and the hold buffers of its input
pins in about a quarter of their area. The 534 signal pins of a pair face the
channel on M4, and their nets leave upward to M5 and M7, which may also run
over the macros, since the macros block only M1 to M4. The stock tap placement
leaves rows that short without a tap, and the floorplan script puts one at the
west end of every row that lacks one.

Logic. Below the row, the intake is against the west edge and the output
against the east edge, each beside its pins. The lanes stand side by side in
point order under the z, Cb and Ce, and p macros. The stencil's neighbour terms
then run between adjacent lanes and every channel is within about 120 um of the
lanes. The sequencer, the scalar unit, the registers and the clock cells are in
the south-west by the clock and AXI4-Lite pins. Placement follows connectivity,
and no region constraint is planned.

.. list-table:: Pins
   :header-rows: 1
   :widths: 16 42 10 32

   * - Edge
     - Ports
     - Pins
     - Place and layer
   * - south
     - ``clk``
     - 1
     - 4 um from the south-west corner, M5
   * - south
     - ``rst_n``, ``lite_rst_n``
     - 2
     - beside ``clk``, within 10 um of the corner, M5
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - 10 to 30 um, M5
   * - south
     - ``s_axil_*``, ``lite_phase``
     - 99
     - 30 um to the middle of the edge, M5
   * - west
     - ``s_axis_*``
     - 67
     - below the macro row, M4
   * - east
     - ``m_axis_*``
     - 131
     - below the macro row, M4

The north edge carries no pins, and the west and east edges none beside the
macro row. The tightest edge is the east one, with 131 pins in about 94 um (0.7
um apart against an M4 pitch of 48 nm). The scripts/check_floorplan.py check
holds the placed design to these sides, to the macro orientations and to the
keep-outs.

Clock tree
----------

The clock enters at the south-west corner. The stall gate and the divider gate
sit at the root, next to the pin, and a buffered trunk on M4 to M7 carries the
gated clock north and east to the macro row and the lanes. Unit clock gates
stand at the top of each unit's subtree, never at the leaves, and turn idle
units off. The macros' clock pins and the read registers in the channels are on
the gated clock with no unit gate of their own, since ``ce_in`` already stops
an idle macro. The free-running branch serves the ready registers, the skid
buffer, the toggle and the synchronizers.

The farthest sinks are the read registers at the north end of the x channel,
about 390 um of Manhattan distance from the clock pin. The x macros' own clock
pins are about 310 um away. The budget below assumes 0.5 ps/um for the trunk on
the upper layers with a strong buffer about every 100 um, and 40 ps for a clock
gate, from the slow corner of the kit's Liberty and its wire resistance and
capacitance.

.. list-table:: Insertion delay budget per stage, ps at the slow corner, estimate
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - x channel, gated
     - Lanes, unit gate
     - East edge, free-running
     - ``lite_clk``
   * - pin to the root cells
     - 25
     - 25
     - 25
     - 25
   * - stall or divider gate
     - 40
     - 40
     -
     - 40
   * - trunk
     - 195 (390 um)
     - 140 (280 um)
     - 130 (260 um)
     - 30 (60 um)
   * - unit gate
     -
     - 40
     -
     -
   * - leaf buffer and local wire
     - 35
     - 35
     - 35
     - 35
   * - total before balancing
     - 295
     - 280
     - 190
     - 130
   * - with 5% late derate
     - 310
     - 294
     -
     -

The longest branch sets the target at about 300 ps, and the tree builder pads
the shorter branches up to it, ``lite_clk`` included, so that paths between the
two clocks see little skew. That leaves about 40 ps against 350 ps for
``core_clk`` and about 110 ps against 420 ps for ``lite_clk``. We ask the tree
for 40 ps of skew and keep the other half of the 80 ps for routing and
extraction. The architecture's budget put a unit gate on the farthest branch
and came to 335 ps before derate, which would have been 352 ps with it. Because
the farthest sinks have no unit gate, that branch is 40 ps shorter. Two
fallbacks are held in reserve. Clock buffers may be SLVT within the 25% share,
and the x and p read registers can be kept at the south end of their channels,
which shortens the farthest branch by up to 80 um at the cost of a longer
``rd_out`` route in a path with more than 500 ps to spare. The project's
clock-tree script measures insertion delay and skew per clock on every
clock-tree run (to be measured), and the sign-off reports the same figures from
the routed layout.

Power grid
----------

Signals use M2 to M7, and M8 and M9 carry only power. The rows have followpins
on M1 and M2. M9 carries vertical VDD and VSS straps (1.6 um wide, 1.6 um
apart) in pairs, and M8 horizontal straps every 30 um. Because only M9 crosses
the macros' horizontal M4 rails, every macro and every channel gets an M9 pair
over its middle, as does every gap between pairs wider than 4 um. The pairs run
the full height of the core, and below the row they stand at most about 13.4 um
apart, well inside the architecture's 40 um, and extra pairs are added wherever
two would be farther apart than that. Via stacks join M2 to M9, M8 to M9, and
the macros' M4 rails to M9. The M9 straps are the block's supply pins.

The static drop was estimated by hand, with resistances from the kit's RC
settings for the flow and single-cut vias throughout, and it is an estimate
only. The logic is taken at 40 mW, about three times a rough count from its
switched capacitance (every clock pin in every cycle, other nets at 15%
activity), and its current is doubled again for hot spots. The sign-off ir
check measures the real figure at the workload's power (to be measured).

.. list-table:: Static IR drop estimate, slow corner, per supply net
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - supply and limit
     - 0.63 V, 3% is 18.9 mV
   * - logic current, 40 mW
     - 63 mA over about 26,000 um2 of rows
   * - hot-spot current per um of VDD rail (rails 0.54 um apart)
     - 2.6 uA/um
   * - M1 and M2 rails in parallel
     - 28 ohm/um
   * - rail drop between straps 13.4 um apart (i r S^2 / 8)
     - 1.6 mV
   * - rail drop at the core edge, 8.4 um from the last strap (i r L^2 / 2)
     - 2.6 mV
   * - via stack M2 to M9, single cuts, 81 ohm
     - 3.2 mV at the edge strap
   * - worst logic drop
     - 5.8 mV (0.9%)
   * - macro, 3 mW, 4.8 mA over 109 rail stacks of 46 ohm
     - 2.0 mV (0.3%)

With straps at the full 40 um pitch the same hot spot would come to about 3.7%.
The pairs over the macros and channels are what keeps the margin. The drop is
measured from the block's own pins, and the top's drop to those pins adds to
it.

Scan
----

Every flop is a scan flop. Synthesis maps to DFFHQN, and after the floorplan
each is swapped for the SDFH of the same drive, whose only output is QN, so
every chain inverts at each stage. The scan shift simulation therefore expects
each chain's polarity from its length. Eight chains of equal length (within one
flop) are stitched by location after global placement. The flops are split into
eight vertical stripes of equal count, and each chain runs up one half of its
stripe and back down the other, which puts both of its ends near the scan pins
on the south edge. The macros are not in the chains.

``scan_en`` gets its own buffer tree. It drives the scan enable of every flop
and the test enable of every clock gate. In shift every gate is then open and
``lite_clk`` is ``core_clk``. The root gates take their test enable from the
first buffer of that tree. ``scan_en`` is held by case analysis in both modes
(0 in ``func``, 1 in ``shift``), so no functional budget binds it and the shift
paths are timed at 10 ns. A load takes one shift per flop of the longest chain,
about 1,250 cycles (12.5 us) at the estimated 10,000 flops (to be measured
after stitching).

Vt mix
------

Synthesis maps registers and clock gates to LVT and may pick any of RVT, LVT
and SLVT for the rest. The repair after placement may swap cells to SLVT on
failing paths, and clock buffers may be SLVT. SLVT may be at most 25% of the
standard cells, taps and fill not counted. Synthesis reports the mix, and the
project's Vt script checks the routed netlist (to be measured).

Targets and where they are measured
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 24 30

   * - Target
     - Limit
     - Plan estimate
     - Measured by
   * - last slope to last phase word, four iterations
     - 33,000 cycles
     - 15,000 cycles
     - workload run, sign-off goals
   * - scalar turnaround
     - 33 cycles
     - 25 cycles
     - workload run, sign-off goals
   * - insertion delay, ``core_clk``
     - 350 ps
     - 310 ps
     - clock-tree script
   * - insertion delay, ``lite_clk``
     - 420 ps
     - 310 ps after padding
     - clock-tree script
   * - clock skew
     - 80 ps
     - 40 ps from the tree
     - clock-tree script, sign-off clocks
   * - static IR drop per net
     - 3%
     - 0.9%
     - sign-off ir
   * - SLVT share
     - 25% of cells
     - to be measured
     - Vt script
   * - utilization, aspect ratio, pin sides, macro orientation
     - 53%, 1.3
     - as planned
     - scripts/check_floorplan.py
   * - port budgets
     - as above
     - 180 ps or more to spare
     - sign-off slack

Differences from the architecture
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Item
     - Change
     - Reason
   * - stencil centre weight
     - sum of the active neighbours' weights, mean removed in the output
       pass and written back
     - the fixed centre erased most of a tilt (second review, case 1)
   * - exponents
     - per write site and per iteration number, 143 in all, each from the
       previous frame
     - the first iteration saturated on the last iteration's exponent
       (second review, case 2)
   * - lite reset
     - ``lite_phase`` low and the divider gate closed during the reset,
       internal reset stretched over two ``lite_clk`` edges
     - a master enabled by ``lite_phase`` ran at 1.1 GHz during the reset
       (second review, case 3)
   * - output pass
     - reads and rewrites x
     - piston removal
   * - insertion budget
     - farthest branch without a unit gate, 295 ps before derate
     - the architecture's 335 ps came to 352 ps with the derate
   * - M9 strap spacing below the row
     - pairs over macros and channels run the full core height, about
       13.4 um apart
     - 40 um alone would exceed 3% at a hot spot
   * - coarse work
     - counted at 708 cycles, budgeted at 950
     - the architecture gave 950 without a count
