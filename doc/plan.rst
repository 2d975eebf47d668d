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
Figures from runs name the run or report that gave them, and where a figure is
still to come, the text names the check that will give it.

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
     - sequencer with the address generation and 128 of the 129 site
       exponents,
       stencil engine with its one-row line buffer, grid transfer, LANES
       vector lanes with the dot-product reduction and the 56-bit
       accumulator, scalar unit with the divider and the piston mean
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
enable, and ``wfr_sync`` is a two-flop synchronizer.

LANES is 4, the smallest count the specification accepts. The architecture
planned 8, but the first synthesis at 8 lanes gave 131,904 cells, above the
specification's ceiling of 100,000. Most of the cells follow the number of
points handled in a cycle (the lanes, the stencil's neighbour terms and the
grid transfer), since the exact arithmetic keeps 32- to 40-bit values at every
point. At 4 lanes synthesis gave 78,349 cells (run record First syntheses and
the lane count), and the netlist of the final layout has 79,476. About half of
them are the 15,300 registers, so the block stays well above the planned 50,000
cells but within the ceiling. LANES is one parameter of ``wfr_pkg``, and the
testbench passes at both values.

Passes
------

Each vector holds a 64 x 64 grid, eight 16-bit points to a 128-bit word and
eight words to a row. With LANES = 4 the sequencer handles a word in two steps
of four points, one step a cycle on the fine level. A fine pass over rows 0 to
60 therefore takes 976 steps (992 for a stencil pass, which steps one row
further), about 1,000 cycles with the pass boundary. One iteration of
preconditioned conjugate gradient is five fine passes, two scalar steps and
the coarse work:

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
words. A fine pass reads each word of a macro once, in one of the two cycles of
its word, so every macro has a cycle free of reads in every word. The stencil
reads rows i and i+1 of a word in the same cycle, one from each bank, and keeps
row i-1 in its line buffer. A read-modify-write pass writes each word back into
the macro it came from, 9 or 13 cycles after reading it. Both distances are
odd, so the write falls in a cycle that the reads of that macro leave free. No
macro is ever asked for two accesses in one cycle, and every macro stays
single-ported. An assertion in the sequencer stops any testbench run in which a
read and a write meet on one macro. Cb holds the coarse right-hand sides and Ce
the corrections (168 and 176 words, addresses as in Huntsman-WFR arithmetic,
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

S is a stencil read of both banks once a word. M reads a word from the bank
of its row and writes it back 9 or 13 cycles later. R and W are plain reads and
writes, one bank per row. A coarse pass shares one macro between its reads and
writes and takes four cycles a word (two steps of two cycles). The line buffer
holds two coarse rows of up to 32 points, which lets every coarse word be read
once per pass.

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
architecture, and each answers a case of the second design review. Four
smaller changes followed from them once the model's tests ran, and three more
from the review of small inputs and steps. They are described at the end of
this section.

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
that site narrows at exponent 3 (100,000 has 17 bits, less 14), and the largest
mantissa is 12,500. The last iteration stops after F2, so iteration 8 keeps
only the exponent of F2.r. The sequencer's table holds 15 setup and 113
iteration exponents, 128 of 4 bits, and the intake holds the exponent of b.
Because every exponent is known when its frame starts, none is computed inside
a scalar turnaround.

Follow-on changes. Piston is now free, so anything that adds a constant to r
builds up in x. ``scale()`` therefore rounds half up, because truncation added
a constant bias to r in every F2. F4 leaves the piston part out of r.z (the
sum of r times the sum of z times 4,509 / 2^24), because the coarse sweeps
amplify the small constant that rounding leaves in r, and an r.z that includes
it makes alpha overshoot and puts piston into x. A site's new exponent is
bitlen(M) - 14, which leaves a factor of two to four of headroom. With the
earlier bitlen(M) - 15, a frame only a little larger than the one before could
saturate. After a core reset every exponent is 7. The architecture reset them
to the largest, 15, at which every value below 2^14 internal units narrows to
zero, and the first two frames after a reset came out zero. At 7 the first
frame after a reset still converges more slowly than later ones (Huntsman-WFR
arithmetic, section Write sites and exponents, gives the figures), and we
accept that rather than add reset logic.

Small inputs and steps. b is written at its own site's exponent, learned from
the largest 16 G of the previous frame like every other site. At the fixed
exponent 7 that b had before, only multiples of 8 of G survived, and a tilt of
sx = 2 came out flat. In hardware this is a shifter in front of the intake's
three narrowings and a 20-bit OR of their magnitudes, off the lanes' datapath.
b learns with 11 bits of headroom, which is room for exactly 16 times the
frame. A learned exponent fits a frame like the one it came from, but after
a step the residual can be thousands of times that of the settled frame
before, so every pass also narrows at no less than a floor from the frame's
lead, the bit length of b's largest 16 G and then of the newest residual (F0
or F2), with 3, 5 and 7 bits of gain for Cb32, Cb16 and the passes after
them. F0.r and F2.r take their floors from bounds on their own values, F0.r
from b, the last frame's b and the residual that frame ended with, F2.r from
the residual before it and alpha q16 (Huntsman-WFR arithmetic, section Write
sites and exponents, gives the rule and what it costs). In hardware the
intake hands the sequencer b's length with its exponent. The sequencer keeps
the lead in a 5-bit register that F0 and F2 load when their site learns, and
the lead that the last frame ended with in another. In F1 each lane's
tracker takes the magnitudes of q16, whose length the sequencer keeps when
alpha starts, and the scalar unit forms alpha's part of the bound from the
lengths of the division's operands two cycles after the start. The pass
settings take the larger of the site's exponent and the floor in ST_START.
The bounds of F0.r and F2.r take 20 flops (the ended lead, q16's length,
alpha's part of the bound and a strobe a lane) and no cycle, and the
standard-cell area at the floorplan is 11,400 um2 of the 11,500 allowed.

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
ps high pulse. ``lite_phase`` is a register copy of the divider's toggle. The
gate's enable is the toggle or the third stage of the lite reset, so outside a lite
reset ``lite_phase`` is high in exactly the core cycles that end with a rising
``lite_clk`` edge. During one, from its first held-open edge on, ``lite_clk``
rises at every core edge while ``lite_phase`` is low. An assertion in ``wfr_clocks`` checks in every testbench
run that ``lite_phase`` equals the toggle. Because both clocks come from one
pin, paths between them are timed as one core period and need no exception.
The only exceptions are the reset bounds below and the case analysis on
``scan_en``.

Resets. ``rst_n`` and ``lite_rst_n`` are asynchronous at their pins and pass
through ``wfr_sync`` on the free-running clock, with a 909 ps maximum delay and
no hold check from each pin into its synchronizer. Inside, every reset is
synchronous, because the kit's scan flop has no asynchronous reset. A register
with a synchronous reset needs clock edges while the reset is held, and for
that reason every clock gate in front of such a register, the stall gate and
the divider gate included, ORs its own domain's synchronized reset into its
enable. The gates that clock no register with a reset (section Clocking) do
not. A core reset leaves the
macros as they are, which is why x is cleared during the next intake. It
leaves the divider, ``lite_phase`` and the AXI4-Lite registers running.

The lite reset differs from the architecture in ``lite_phase``. The
architecture held the divider gate open with ``lite_phase`` high through the
reset, and a master that enables its registers with ``lite_phase`` would then
run at 1.1 GHz on paths timed for 1,818 ps. In the block as built the toggle
stops one core cycle after the synchronized lite reset rises. ``lite_phase``
then gives at most one more pulse and stays low while the reset is held, so
the master holds. The divider gate is then held open until the
synchronized reset ends, so ``lite_clk`` has an edge in every core cycle and
every lite register takes its reset, even from an unknown power-up state.
Once the registers take the reset, no path with changing data runs at the
faster rate, because every lite register is held by it. In release 1.3 the
first held-open edge could follow the last marked one by one core period
(review row E6). From release 1.4 it comes two core edges after it, as the
subsection Lite clock at a lite reset gives. A version
that closed the gate during the reset left the lite registers unknown until
five cycles after release in the four-state reset run.

From release 1.1 the pin reaches only its synchronizer. The synchronized
reset is followed by two more stages on the free-running clock,
``lite_hold``, which stops the toggle, and ``lite_gate_hold``, which holds the
divider gate open and resets the lite registers. The toggle therefore gives
its last lite edge, at most one more, before the gate is held open, and the
port closes at that edge: ``port_open`` falls at a lite edge where any of the
three stages is high, so the readies are low at every edge where the registers
take the reset. The first held-open edge, at the second core edge after
the last marked one (the fifth or sixth after the fall), is the first at
which the registers take it, and ``lite_phase`` never marks it. A transfer taken at a marked edge after the fall is cleared there
without a response, which the interface states. Release 1.0 instead ANDed
the pin into the readies, without a clock, a path that the sign-off's reset
rule forbids (run record Release 1.1).

After release the toggle restarts at the value that blocks the first core
edge, so the first ``lite_clk`` cycle is a full 1,818 ps. The lite logic stays
in reset for the first two ``lite_clk`` edges after release, and the first
transfer can complete at the third. A lite reset alone leaves a frame running,
because the intake copied the iteration count on the edge that took the
frame's first beat.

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

Clocking
--------

From release 1.3 the macros and the register banks that hold for most
cycles have clock gates of their own, because clock edges that change
nothing took most of the block's power. In release 1.2 the ten macros'
clock pins took 29.6 mW of the 93.1 mW, at a flat energy per edge whatever
``ce_in`` does, and the registers' clock pins 15.9 mW. Every gate is a
``wfr_clock_gate``, whose cell is the kit's ICG: the enable is latched while
the clock is low, so a gated edge is whole or absent, and ``test_enable``
opens the gate whatever the enable.

Measured duty. The table comes from ``make duty`` on release 1.2's final
layout and the sign-off's workload run (three frames, 88,432 cycles at 1.1
GHz). An access is a cycle with ``ce_in`` high, a read one after which
``read_pending`` is high. For a register bank, the share of cycles in which
it takes a new value is at least that of its busiest bit, and its clock-pin
power is the internal power of its flops in the sign-off's power table.

.. list-table:: Duty and clock-pin power, release 1.2
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Group
     - Bits
     - Accesses or new values
     - Reads
     - Writes
     - Clock-pin mW
   * - macros x0, x1
     - macro
     - 0.098, 0.095
     - 0.053, 0.052
     - 0.045, 0.044
     - 2.96 each
   * - macros r0, r1
     - macro
     - 0.220, 0.215
     - 0.172, 0.168
     - 0.048, 0.047
     - 2.97 each
   * - macros p0, p1
     - macro
     - 0.175, 0.171
     - 0.141, 0.138
     - 0.034, 0.033
     - 2.96 each
   * - macros z0, z1
     - macro
     - 0.075, 0.073
     - 0.042, 0.041
     - 0.034, 0.033
     - 2.96 each
   * - macros Cb, Ce
     - macro
     - 0.114, 0.066
     - 0.092, 0.037
     - 0.022, 0.030
     - 2.96 each
   * - read registers, ten banks (``rdata``, enable ``read_pending``)
     - 1,280
     - 0.014 to 0.087
     -
     -
     - 1.34
   * - intake partial sums (``partial_row``, enable ``s1_valid``)
     - 1,080
     - 0.031
     -
     -
     - 1.14
   * - transfer coarse rows (``coarse_row``, enable ``coarse_load``)
     - 1,024
     - 0.002
     -
     -
     - 0.95
   * - sequencer site exponents (``site_exp``, one site a wait)
     - 512
     - 0.000
     -
     -
     - 0.53
   * - stencil line buffer (``line``, every datapath edge)
     - 2,080
     - 0.425
     -
     -
     - 2.31
   * - the other 382 groups
     - 9,357
     -
     -
     -
     - 9.62

Budget. A gate saves its group's clock-pin power in the cycles that it
closes, and costs the gate's own clock pin in every cycle, about 3 uW for an
ICGx2 at 1.1 GHz (the datapath gate in release 1.2), plus the short gated
net behind it. Gating the macros saves 25.8 mW at their measured access
rates. The partial sums, the coarse rows and the site exponents hold in more
than 96% of cycles and save 1.1, 0.9 and 0.5 mW. The 13 new gates cost about
0.05 mW, and the gated nets about as much again. That brings the workload
from 93.1 mW to about 65 mW, against the target of 85 mW. The read registers
would save another 1.2 mW, but they are among the latest sinks of the tree
(316 ps in release 1.2, against the limit of 350 ps), and a gate would add
its own delay, about 35 ps, to exactly those sinks. They keep their enable
on the stall-gated clock. The other banks either change in a large share of
cycles (the stencil line, 43%) or are worth less than 0.2 mW each, which
would not pay for the tree levels that their gates add.

.. list-table:: Clock gates from release 1.3
   :header-rows: 1
   :widths: 22 14 22 16 12 14

   * - Gate
     - Clock in
     - Enable, computed in
     - Held open by
     - Clocks
     - Saves, mW
   * - ``u_sram_*/u_macro_gate`` (ten)
     - ``core_gclk``
     - ``ce``, in the access cycle itself, from the sequencer's command
       registers and the intake's ``b_we``
     - nothing (a macro has no reset)
     - the macro's clock pin
     - 25.8
   * - ``u_intake/u_partial_gate``
     - ``core_gclk``
     - ``s1_valid``, a register
     - nothing (no reset)
     - ``partial_row`` and the intake's second stage
     - 1.1
   * - ``u_solver/u_coarse_gate``
     - datapath clock
     - ``coarse_load``, a register of the sequencer's delay line
     - nothing (no reset)
     - ``coarse_row``
     - 0.9
   * - ``u_solver/u_sequencer/u_site_gate``
     - ``core_gclk``
     - ``site_load``, the wait cycle that updates one site
     - the core reset
     - ``site_exp``
     - 0.5

Place in the tree. Each new gate sits below the stall gate, and the coarse
gate also below the datapath gate, so a stall closes all of them at once and
the coarse rows load exactly where they did. A macro's gate is placed by its
clock pin and takes the place of the buffer that each macro pin had since
release 1.0. Its clock pin hangs on the net that feeds the nearest leaf
buffer, and the flow sizes it up to ICGx5, which drives the macro's pin
about as fast as a leaf buffer, so the macro's clock arrives at about the
leaves' level, as before. ICGx8DC would be faster still, but its clock pin
takes 5.7 fF against 2.1 fF, and two of them on one leaf's feed net made
every register below that net about 25 ps later.
A bank's gate is placed at the centre of its registers and is the top of
their subtree, like the unit gates.

Reset and scan. A gate is held open during its domain's reset only where its
registers take a synchronous reset, which of the new ones is the site gate.
The other 12 clock nothing that a reset clears, so they stay closed unless
their enable is high, and the reset proof names each with that reason.
``ce`` and ``s1_valid`` are themselves low from the first edge of a core
reset, since the sequencer's commands, the intake's ``b_we`` and its valid
are cleared by it, so a reset in the middle of an access ends the access at
the next edge. Every gate takes ``scan_en`` as its test enable, so in shift
every macro and bank is clocked at every edge, as before.

Timing. A gate's enable must arrive before the rising edge at its cell, as
``ce_in`` had to at the macro. The macro's gate stands by the macro and
hangs on the net that fed the macro's own buffer in release 1.2, so the
``ce`` path loses the gate's delay, about 25 ps at the slow corner, against
the ``ce_in`` path of release 1.2, which had 235 ps of slack. The macros' setup and hold are unchanged in kind: the gated clock
reaches the macro at about the leaf level, so the ``addr_in``, ``wd_in`` and
``ce_in`` paths and the read data path into ``rdata`` see the same skew as in
release 1.2, and the 50 ps hold of the fakeram inputs is repaired as before.
Registers behind a bank gate exchange data with registers on other
branches (the intake's G stage reads ``partial_row`` and the third stage
reads the second, the transfer unit's prolongation registers on the first
step clock read ``coarse_row``, and the sequencer reads ``site_exp``), so the tree builder balances the gated
subtrees with the rest, and insertion must stay within 350 ps (core) and 420
ps (lite) with at most 80 ps of skew. A read's data is taken into ``rdata``
at the edge after the read and stays there until the next read. The
design relies on the macro holding its output while its clock is closed,
as it already did across stalls, and the macro's model does so: it drives
its output unknown only at an edge with ``ce_in`` low, which a gated macro
no longer sees. A stall skips the edge of
every gate below the stall gate together, so a read in flight completes at
the next edge.

Lite clock at a lite reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Paths between lite registers are timed at the lite period, so the divider
must keep one rule through a lite reset, from release 1.4 on:

- No rising edge of ``lite_clk`` comes less than 1,818 ps after a lite edge
  at which ``lite_rst`` was low.
- Edges closer together than that carry only values launched while
  ``lite_rst`` was high.

Release 1.3 breaks the first part (review row E6). Number the core edges
from the fall of ``lite_rst_n`` just before edge 1. The synchronized reset is
high after edge 2 and ``lite_hold`` after edge 3. The toggle's last lite edge
is edge 4 if the toggle was high after edge 3, and edge 3 otherwise. In
release 1.3 ``lite_gate_hold`` follows ``lite_hold`` one cycle later, so the
gate is held open for edges 5 onward. When the last marked edge is edge 4,
edge 5 follows it by one core period, and ``lite_rst`` was still low at edge
4.

The fix is in the third stage alone: ``lite_gate_hold`` now takes
``lite_hold & ~lite_toggle``. The toggle can be high in the first cycle of
``lite_hold`` only, because ``lite_hold`` forces the next toggle low. So when
the toggle gives its last edge at edge 4, the gate's hold starts one cycle
later and the first held-open edge is edge 6. Otherwise it is edge 5, as
before. In both cases the first held-open edge comes exactly two core edges
after the last marked one. From the second cycle of ``lite_hold`` the stage
follows ``lite_hold`` as before, so the hold starts one cycle later after
marks at 2 and 4, and its end and the release stretch do not change. The
AXI4-Lite inputs gain from it too: they have 1,000 ps of input delay and
were sampled 909 ps after the last mark at edge 5, where they are now
sampled 1,818 ps after it.

.. list-table:: Lite edges after the fall of ``lite_rst_n``
   :header-rows: 1
   :widths: 30 22 24 24

   * - Toggle after edge 3
     - Marked edges
     - First held-open edge, release 1.3
     - First held-open edge, release 1.4
   * - low
     - 1, 3
     - 5
     - 5
   * - high
     - 2, 4
     - 5
     - 6

Why the closer edges are safe. ``lite_rst`` is ``lite_gate_hold`` or the
release stretch, so it is high at the first held-open edge and at every
later edge up to the second toggle edge after release. At those edges the
registers with a reset take it whatever their data inputs do, so a value
that they launched one core period earlier is never used. The three
registers without a reset (``aw_addr_q``, ``w_data_q``, ``w_strb_q``) load
only on ``aw_take`` and ``w_take``, which need ``port_open``. That register
falls at the last marked edge, the first lite edge after the synchronized
reset rises, because ``lite_close`` is high from that cycle on. It stays low
while ``lite_close`` is high, so their enables are low at every held-open
edge and they hold. The
inputs that change at the faster rate, ``lite_rst``, ``lite_close`` and
``lite_open``, come from core-clock registers and are timed at one core
period already. After release the toggle restarts with a full lite period,
and the held-open edge before it had ``lite_rst`` high.

No register is added. The fix needs to know whether the toggle gave a lite
edge at the end of the first cycle of ``lite_hold``, and the toggle's own
value in that cycle says so. The
spare flops hang on the stall-gated clock, so a stall at the reset entry
would delay them, and the divider's registers are on the free-running clock.

Power-up and short pulses. From an unknown state, ``lite_gate_hold`` is known
one cycle after ``lite_hold`` and the toggle are, and ``lite_hold`` makes the
toggle known at the end of its first cycle, so the gate is held open one
cycle later than in release 1.3 at most. The four-state reset run (section
Clocks, resets and stall) checks that every lite register with a reset is
known at the end of ``lite_rst``, after a ``lite_rst_n`` pulse of the
interface's minimum, six core cycles. A synchronized reset of a single cycle that meets a high toggle now
gives no gate hold and no register reset, only a closed port for a few
cycles. Such a pulse is below that minimum.

Metal-only change. In release 1.3's netlist the D input of
``lite_gate_hold`` is driven by an inverter of ``lite_hold``'s QN, so that
net carries ``lite_hold``, and the toggle register's QN carries
``~lite_toggle``. One spare AO22 makes the change: A1 on the net that drives
D today, A2 on the toggle's QN, B1 and B2 left on the group's tie, and its
output on D. It comes from the spare group nearest the three registers of
the lite reset (group ``g02``, about 11 um from them in release 1.3). The
change touches four nets: the one that drives D today, the toggle's QN, the
group's tie and the new net on D. These are rerouted and nothing else, so
the ECO's configuration holds the rerouted nets to four, well inside release
1.4's limit of 40, with no cell added, removed, moved or resized. The four nets are
routed on M2 to M4 with pin access on M1, so M5 to M9 and their vias stay
as they are.

Cycle budget
------------

A fine pass takes about 1,000 cycles at LANES = 4 (976 or 992 steps, see
Passes). Between two passes the sequencer waits a fixed number of cycles after
the final step, long enough for the last token of the pass to leave the
pipeline and for its site exponent to be updated, and the next pass reads from
four cycles after that. The boundary is about 23 cycles before a fine pass and
about 18 between coarse passes. Where a pass ends in a dot product, the scalar
turnaround (at most 33 cycles, see below) takes the place of the boundary.

The coarse passes are stencil passes on levels 32, 16 and 8. Each steps over
its active rows and one more, at four cycles a word.

.. list-table:: Coarse work per V-cycle, LANES = 4, from the schedule
   :header-rows: 1
   :widths: 18 52 12

   * - Pass
     - Steps
     - Cycles
   * - D32
     - 32 rows of four words
     - 512
   * - D16
     - 17 rows of two words
     - 136
   * - S8, 8 sweeps
     - 9 rows of one word each
     - 288
   * - U16
     - 17 rows of two words
     - 136
   * - U32
     - 32 rows of four words
     - 512
   * - boundaries
     - 13, from the end of F3 to the first read of F4
     - about 250
   * - total
     -
     - about 1,830

.. list-table:: Frame at four iterations, LANES = 4, from the schedule
   :header-rows: 1
   :widths: 50 30 20

   * - Segment
     - Composition
     - Cycles
   * - intake tail, last slope beat to last b row written
     - two rows of eight words and the pipeline
     - 30
   * - F0 and the setup V-cycle
     - 3 x 1,000 + 1,830
     - 4,830
   * - iterations 1 to 3
     - 3 x (5 x 1,000 + 1,830)
     - 20,490
   * - iteration 4
     - F1 and F2, 2 x 1,000
     - 2,000
   * - output pass
     - 976 steps, with the mean and the read latency
     - 1,000
   * - total
     -
     - about 28,350
   * - measured, workload run
     - worst of three frames (``FIGURE latency_cycles``)
     - 27,966

A frame thus takes about 28,000 cycles (25.4 us) from the last slope to the
last phase word, which leaves 15% of margin against 33,000 cycles (30 us). The
sign-off goals check holds the workload run's figure to 33,000. Each further
iteration adds about 6,800 cycles, so the 30 us budget holds up to four
iterations, and eight take about 55,700 cycles (51 us). At LANES = 8 every
frame that runs F0 takes 16,286 cycles at four iterations in the workload
run, and each further iteration adds 3,935 (the tilt run at five
iterations, as in ``make frame-latency``).

Scalar turnaround
-----------------

The turnaround runs from the cycle in which the last word of a dot-product pass
is read to the cycle in which the next pass reads its first word. The sequencer
does not track the data through the steps below. It waits a fixed count after
the final step of F1 (16 cycles) and of F4 in an iteration (25 cycles), chosen
so that alpha or beta reaches the lanes' broadcast registers before the first
multiply of F2 or F5, and nothing waits in a buffer. An assertion in the
sequencer checks this in every testbench run. The divider is radix 4 on the top
24 bits of each normalized operand and gives the 17-bit quotient of
Huntsman-WFR arithmetic, section Scalars, in nine steps. It loads the
broadcast registers 14 cycles after its start.

.. list-table:: Turnaround in cycles, planning estimate and measured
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
   * - planning estimate
     - 25
     - 21
   * - measured, workload run (TURNAROUND)
     - 30
     - 19 to 20

Beta is the longer one because z is narrowed before r.z is formed. The
measured beta is 5 cycles over the estimate, because its fixed wait also
covers the last tokens of F4 and the update of z's site exponent, which the
estimate left out. It is still 3 cycles inside the 33-cycle bound. The
workload run prints the largest turnaround (``FIGURE turnaround_cycles``, 30 at
LANES = 4 and 29 at LANES = 8), the sign-off goals check holds it to 33, and
the TURNAROUND register shows it per frame.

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
check measures every row (to be measured in the first whole sign-off run).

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

The outline is fixed for a release. Release 1.2 sized it again from its own
netlist, after synthesis was allowed the small cells (see Synthesis cells
below), so that the core holds cells, taps and macros at 53% utilization and
the die, with a 2.16 um margin, has an aspect ratio of 1.3. The flow settings
give the die and the core as fixed figures, and a later change of cells moves
the utilization but never the outline.

The sizing goes as follows. The cell area of the synthesized netlist with the
scan-flop swap, the macros, the taps and an estimate of the spare cells add up
to the area the core must hold, and dividing by 0.53 gives the core area. The
die height H then follows from (1.3 H - 4.32)(H - 4.32) = core area, which
gives 196.22 um for release 1.2. The core height is rounded to whole rows of
0.27 um (711 rows, 191.970 um), and the core width is the core area over that
height, rounded to whole sites of 0.054 um (4,642 sites, 250.668 um). The
margin is then added back on each side.

.. list-table:: Outline sizing, releases 1.0 and 1.2 (floorplan logs of the release layouts)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0 and 1.1
     - Release 1.2
   * - standard cells with the scan swap
     - 12,486 um2 (11,369 synthesized, 79,476 cells, and 1,116 from 15,312 flops)
     - 11,189 um2 (78,579 cells synthesized, 1,115 of it from 15,299 flops)
   * - taps and end caps
     - 250 um2
     - 247 um2
   * - spare cells
     - none
     - 20 um2 estimated (31 um2 placed)
   * - ten macros, 16.72 x 84 um
     - 14,045 um2
     - 14,045 um2
   * - core area at 53%
     - 50,549 um2 asked, 50,545 um2 after rounding
     - 48,121 um2 asked and after rounding
   * - core
     - 257.148 x 196.560 um
     - 250.668 x 191.970 um
   * - die
     - 261.468 x 200.880 um (52,524 um2), aspect 1.302
     - 254.988 x 196.290 um (50,052 um2), aspect 1.299

The settings hold the die as 0 0 254.988 196.290 and the core as 2.16 2.16
252.828 194.130, in um. The floorplan script places them as they are and
prints the utilization that the netlist gives in them, taps included, but not
the spare cells, which placement adds. For the netlist of release 1.2 that is
53.0% (cells 11,189 um2 with the scan swap, macros 14,045 um2, taps 247 um2).
A change of a few hundred cells moves it by well under a tenth of a point. The
die is 2,472 um2 (4.7%) smaller than that of releases 1.0 and 1.1, which is
the area recovered.

The floorplan check holds the floorplan and placed DEFs to the outline of the
settings exactly, to the DEF unit of 1 nm, and the die to the specification's
goal of at most 52,524 um2. It reports the utilization of the floorplan
against 53% and fails beyond one point either way, which is about 480 um2 of
cells. A netlist that grows that much needs a decision on the outline, not a
quiet change of it.

Each macro input has 50 ps of hold in the macro's view, while a register drives
it in about 30 ps at the fast corner. The hold repair therefore adds two or
three buffers at each of the 1,390 macro input pins whose driver is close by,
up to about 4,000 cells. These count in the final layout's 93,137 cells (run
record First pass through the layout flow).

The macro row sets the narrowest core that works. Ten macros and five 10 um
channels take 217.2 um, and the floorplan script narrows the channels, down to
the 8 um at which it stops with an error, only if the core is narrower than
that. The core of release 1.2 is 250.7 um wide, so the channels keep their
10 um and the gaps between pairs take the rest, 8.37 um each against 9.99 um in
releases 1.0 and 1.1. The congestion map of the release 1.2 layout shows the
same picture as before around the macro row (run record Release 1.2), so the
row and the channels are kept as they were.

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
(9.99 um as built). Macros are kept 1.08 um clear of rows.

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
and hold the hold buffers of the pair's input pins and part of its 256 read
registers. Placement puts the other read registers by their loads: in the
grade's attempt 2 layout 61 of r0's 128 and 111 of x0's lie more than 20 um
from their macro, as in release 1.4. The 534 signal pins of a pair face the
channel on M4, and their nets leave upward to M5 and M7, which may also run
over the macros, since the macros block only M1 to M4. The stock tap placement
leaves rows that short without a tap, and the floorplan script puts one at the
west end of every row that lacks one. The final floorplan needed none.

Logic. Below the row, the intake is against the west edge and the output
against the east edge, each beside its pins. The lanes stand side by side in
point order under the z, Cb and Ce, and p macros. The stencil's neighbour terms
then run between adjacent lanes and every channel is within about 120 um of the
lanes. The sequencer, the scalar unit, the registers and the clock cells are in
the south-west by the clock and AXI4-Lite pins. Placement follows connectivity,
and no region constraint is used.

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
macro row. The tightest edge is the east one, with 131 pins in the 111 um below
the row (0.85 um apart against an M4 pitch of 48 nm). The
scripts/check_floorplan.py check holds the placed design to the frozen
outline, to these sides, to the macro order and orientations, to the
keep-outs and to the supply grid described under Power grid.

.. figure:: placement.png
   :width: 640

   Final placement by unit, with routing and supplies hidden. Macros are
   outlined and named by their tag, and the white marks on the edges are the
   signal pins (``make picture``).

The picture colours every standard cell by the unit it belongs to. Synthesis
keeps the RTL hierarchy in the names of registers only (for example
``u_solver.u_lanes.g_lane[2].u_lane...``), so those cells are coloured by
name. The other cells have flat names, the gates of synthesis as well as the
repair and port buffers that the flow adds. Each of them takes the unit that
most of its neighbours have, over nets of up to 40 pins, in a few rounds. The
clock tree buffers go with the registers and clocks by name. In the final
layout of the run record Power grid fix and M8 trial, 15,687 cells were
coloured by name and 77,013 by their nets.

.. list-table:: Colours of the placement picture
   :header-rows: 1
   :widths: 18 32 50

   * - Colour
     - Unit
     - Cells
   * - green
     - intake
     - ``u_intake``
   * - cyan
     - stencil
     - ``u_solver.u_stencil``
   * - magenta
     - grid transfer
     - ``u_solver.u_transfer``
   * - yellow
     - lanes
     - ``u_solver.u_lanes``
   * - dark green
     - scalar unit and sequencer
     - ``u_solver.u_scalar``, ``u_solver.u_sequencer``
   * - dark magenta
     - registers and clocks
     - ``u_csr``, ``u_clocks``, the solver's clock gates, clock tree buffers
   * - red
     - output
     - ``u_output``
   * - blue
     - memory read path
     - read registers of the ``wfr_sram`` wrappers, the solver's read
       captures ``src_row_*`` and ``pointwise_*``

As placed, the intake sits in the north-west below the r pair, with most of
the scalar unit and sequencer below it and a smaller part beside the lanes in
the east. The stencil fills the middle of the south half, the lanes lie east
of it under the Ce, p and x macros, and the grid transfer is split between the
z macros and the south edge. The output is in the north-east corner below the
x pair, and the read registers lie partly in the pin channels and partly
out by their loads.

Spare cells
-----------

The block carries spare cells for a later metal-only ECO about the size of the
release 1.1 change, a few tens of gates and two registers. They stand in groups,
and every group contains the same cells, all RVT for low leakage. A group takes
3.46 um of row (0.93 um2).

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 20 50 30

   * - Kind
     - Cell
     - Count
   * - ``nand``
     - NAND2xp5_ASAP7_75t_R
     - 2
   * - ``nor``
     - NOR2xp33_ASAP7_75t_R
     - 2
   * - ``inv``
     - INVx1_ASAP7_75t_R
     - 2
   * - ``buf``
     - BUFx2_ASAP7_75t_R
     - 1
   * - ``ao``
     - AO22x1_ASAP7_75t_R
     - 1
   * - ``flop``
     - SDFHx1_ASAP7_75t_R
     - 1
   * - ``tie``
     - TIELOx1_ASAP7_75t_R
     - 1

Placement. The groups are created right after global placement and before the
chains are stitched, and detailed placement legalizes them with the other
cells. A grid of six columns and four rows covers the open area below the macro
row. The flow then puts a group on the register farthest from every group, and
repeats this until no register is more than 36 um from a group. The target is
40 um, and the 4 um margin is left for legalization and repair. The added groups
stand up the channels, among the read registers. Every position comes from the
core area, the macros and the placed registers, so a new outline needs no edit.

Ties and protection. Every input of a group's gates, and the D input of its
flop, is on the group's tie net ``spare_<group>_tie``, so the spare gates hold
constant values. The gates, the tie cells and the tie nets are set dont_touch
when the groups are placed, which keeps repair from resizing, buffering or
removing them. Repair reports each tie as a constant output that dont_touch
keeps as it is. The flops become dont_touch once the chains are
stitched. The clock tree stage frees them while the tree builder connects
their clock pins and the chains are stitched again by clock leaf, since the
builder stops with ODB-0370 on a dont_touch sink, and protects them again
before timing repair. Without that, repair resized one spare flop to SDFHx2 in
a trial layout, and the spare-cell check now fails a spare that is not the
same cell as its kind in the other groups.

Clock and scan. Each spare flop is clocked by the stall-gated core clock, the
output of ``u_clocks.u_stall_gate``, and is stitched into a chain like any
other flop. The project holds every flop to scan: scripts/check_floorplan.py
fails a register without scan and a scan flop outside a chain,
scripts/scan_shift_sim fails a scan flop outside a chain, and the sign-off
configuration states that every flop is swapped and stitched. A plain DFFHQN
would be left alone by the stitching but fails the first of these checks, and
a flop with its clock tied can't shift, so it can't stand in a chain. The
stall-gated branch already reaches every part of the die, the channels
included, so the tree builder balances the extra sinks without a longer trunk.
The free-running branch is not used. The two root gates are sinks of that
net, and spreading it over the die could delay them and with them the whole
core tree, which has about 40 ps of insertion margin.

An ECO that uses a spare flop moves its D from the tie net to the new logic and
takes the register's value, inverted, from QN. SE and SI stay as they are, so
the chain keeps its length and the new register is shifted like the others. A
register on another clock (the free-running branch, a unit gate or
``lite_clk``) also needs its CLK pin moved to a leaf net of that branch. That
is an edit of the clock tree and must be timed for hold.

Finding the cells. A spare cell is named ``spare_<group>_<kind><n>``, for
example ``spare_g07_nand1``. The grid groups are numbered from ``g00`` in the
south-west corner, row by row, and the added groups follow. ``get_cells
spare_g07_*`` returns one group and ``get_cells spare_*_flop*`` every spare
flop. scripts/spare_cells.py lists the groups of a DEF with their positions and
cells. It fails if there are fewer than 20 groups, if a group lacks a cell of
the table above, if an input of a spare gate or a spare flop's D is not on a
tie net, or if a register lies more than 40 um from the centre of the nearest
group. ``make spare-cells`` runs it on the final DEF (``SPARE_DEF`` names
another), and ``make spare-cells-fails`` runs it on a copy without the group
whose loss leaves a register farthest from the others, which must fail.

.. list-table:: Spare cells in a trial placement of the current floorplan
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - groups, on the grid and added
     - 31 (24 and 7)
   * - cells and area
     - 310 cells, 28.9 um2 (0.24% of the placed cells)
   * - farthest register from a group
     - 34.8 um
   * - chains
     - 8 of 1,916 to 1,917 flops, 31 of them spare
   * - worst setup slack after placement, with and without spares
     - 31.6 ps and 30.3 ps

In that trial the floorplan check and the scan shift simulation passed on the
placed design, and the placed netlist was proved equal to the RTL with
``scan_en`` held low. The spare flops are registers that the RTL lacks, but
their D is constant and their QN reaches only a scan input, which that case
holds off. The figures of the final layout will come from ``make spare-cells``.

Release 1.4 is the first ECO on the spares: one AO22 of group ``g02``
(subsection Lite clock at a lite reset). The ECO stage finds the divider's
registers and the nearest free spare AO22 by query, moves the AO22's inputs
from the group's tie to the nets it needs, and routes only the four nets
that it touched, in a session in which every other net is held as special
wiring. The functional ECO scripts of release 1.1, which copied a new
netlist's cones into a routed database and placed and routed new cells, were
retired in release 1.4. They were never run on a layout with spares, they
needed an extraction command that no make target passed, and a change that
adds cells can't be made in metal alone. Release 1.1's commit (97b9790)
keeps them.

Clock tree
----------

The clock enters at the south-west corner. Before the tree is built, the flow
places the stall gate and the divider gate just inside the core beside the
clock pin, so that both branches leave from one point, and moves every unit
clock gate to the centre of the registers that it clocks, which makes it the
top of its own subtree. The tree builder then buffers the gated clocks north
and east on M4 to M7 with LVT buffers, and it estimates clock wires with the
resistance and capacitance of M5. From release 1.3 each macro's clock
passes a gate of its own, placed by its clock pin (section Clocking), and
the read registers in the channels stay on the stall-gated clock with no
unit gate. The free-running branch
serves the ready registers, the skid buffer, the toggle and the synchronizers.

The macros' clock gates leave the clock net while the tree is built,
because the builder would otherwise give the macros a tree of their own
that reaches them well before the registers. Afterwards each gate's clock
pin joins the net that feeds the leaf buffer nearest to it, so that the
gate takes the place of a leaf buffer. In release 1.2 the same place was
taken by a buffer of each macro's own, and the macro clocks arrived at
282.6 to 299.8 ps in the final layout of release 1.0.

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
and came to 335 ps before the 5% derate and 352 ps with it, over the 350 ps
limit. Because the farthest sinks have no unit gate, that branch is 40 ps
shorter. The budget was drawn for the planned die. The die as built is 261 x
201 um, which puts the north end of the x channel about 430 um from the clock
pin and adds about 20 ps to the longest branch (315 ps before derate).

.. list-table:: Clock tree of the final layout, flow report at the slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - Insertion
     - Skew
     - Limits
   * - ``core_clk``
     - 311.3 ps
     - 38.7 ps
     - 350 ps, 80 ps
   * - ``lite_clk``
     - 282.2 ps
     - 1.1 ps
     - 420 ps, 80 ps

The figures are the flow's own report on the final database (run record First
pass through the layout flow). Two fallbacks were held in reserve and were not
needed (SLVT clock buffers, and the x and p read registers kept at the south
end of their channels). scripts/clock_report.tcl measures insertion and skew
again from the extracted parasitics of the final layout, and the sign-off
clocks check judges the clocks (both to be recorded in the first whole sign-off
run).

Power grid
----------

Signals use M2 to M7, and M8 and M9 carry only power. The rows have followpins
on M1 and M2. M9 carries vertical VDD and VSS straps (1.6 um wide, 1.6 um
apart) in pairs that run the full height of the die. Because only M9 crosses
the macros' horizontal M4 rails, the pitch of the pairs is one third of the
step between macro pairs, with one pair centred on each pin channel, and so
every macro and every channel has a pair over it. The pairs stand every 17.809
um, well inside the architecture's 40 um, and the VSS strap of the westmost
pair is centred at 4.471 um (floorplan log, run record Power grid fix and M8
trial). The grid generator adds a shorter pair over each of the four gaps
between macro pairs, from the bottom of the macro row up, for the short rows
there. A ring in the die margin has its east and west sides on M9 and its north
and south sides on M8, and it joins the ends of every strap. Via stacks join M2
to M9, M8 to M9, and the macros' M4 rails to M9. The M9 straps are the block's
supply pins.

The grid generator starts the pattern with VSS, and its strap offset places
the centre line of the first strap. The power grid script therefore takes the
channel's centre less half a strap step (1.6 um) as the centre of the VSS
strap of each pair, and folds that offset back to the west end of the core.
The script stops with an error if the westmost strap would come within 1.04
um of the ring's inner side, which is the VSS side. That is the M9 spacing for
wide metal (1.0 um) plus one minimum width, and closer than that the grid
generator drops the strap without a message. As built the gap is 1.761 um.

This was the cause of a missing strap in the release layout. Its script took
the channel's centre less half the pair's width as the offset, as if the
offset gave the strap's edge. Every pair then stood 0.8 um west of its
channel, and the fold put the westmost VSS strap 0.96 um from the ring, so
the grid generator left it out. The VSS rails at the west edge ran 18.5 um to
their first strap, and the west VSS rails carried the worst drop of the block
(run record Power grid fix and M8 trial).

scripts/check_floorplan.py holds the grid to these rules. It fails any supply
wire below M8 other than the rails, a macro or pin channel without a strap
of each net over it, and any M1 or M2 rail with a point farther from an M9
strap of its own net, along the rail, than the M9 pitch. With the fixed grid
no rail point of either net is more than 8.1 um from its nearest strap. On the
release layout the check fails, with 352 VSS rails up to 18.5 um from a strap.

M8 runs along the rows, and the grid generator does not join a rail to M9
within about 0.6 um of an M8 strap above it, even a narrow one over a rail of
its own net. An M8 strap over the rows or across the macro row's channels
therefore cuts rails off, and the grid generator reports such rails as
channels it cannot repair. Over the macros there are no rows, and we tried
narrow M8 straps there, each over an M4 rail of its own net, ten pairs to a
macro, joined to every M9 strap that crosses the macro. They cut nothing off,
but they left the drop unchanged and were not kept (run record Power grid fix
and M8 trial). Sign-off feeds every M9 strap over its whole length, so a tie
between M9 straps carries no current. M8 would help only if the top fed the
block at a few points, and it stays as the ring's north and south sides.

.. list-table:: Static IR drop at the workload's power (sign-off ir check)
   :header-rows: 1
   :widths: 40 30 30

   * - Grid
     - VDD
     - VSS
   * - release layout, west VSS strap missing
     - 1.26% (7.94 mV)
     - 1.77% (11.2 mV)
   * - fixed grid, as built
     - 1.05% (6.62 mV)
     - 1.06% (6.67 mV)
   * - fixed grid with M8 straps over the macros (not kept)
     - 1.12% (7.08 mV)
     - 1.20% (7.54 mV)
   * - fixed grid, final layout of the frozen RTL (release run)
     - 1.41% (8.86 mV)
     - 1.09% (6.87 mV)

The limit is 3% of 0.63 V, 18.9 mV. The drop is measured from the block's own
pins, and the top's drop to those pins adds to it.

Scan
----

Every flop is a scan flop. Synthesis maps to DFFHQN, and after the floorplan
each is swapped for the SDFH of the same drive, whose only output is QN, so
every chain inverts at each stage. The scan shift simulation therefore expects
each chain's polarity from its length. Eight chains of equal length are
stitched by location after global placement, 1,916 or 1,917 flops each in
the release 1.2 layout (15,333 flops in all, the 34 spare flops among them).
The flops are split into eight vertical stripes of equal count, and each
chain runs up one half of its stripe and back down the other, which puts
both of its ends near the scan pins on the south edge. The macros are not in
the chains.

Once the clock tree is built, each chain is stitched again with the flops of
one clock leaf next to each other, in the order of each leaf's first flop in
the chain, so a chain still runs up and down its stripe. Neighbours in a
chain then share their clock arrival, and a QN-to-SI path needs hold buffers
only where the chain passes from one leaf to the next. In the release 1.2
layout the chains pass between leaves 525 times, against 8,362 before the
second stitching. No chain ends on a synchronizer's first stage, and the
stitching fails if it finds another number of flops than it started with.

``scan_en`` gets its own buffer tree. It drives the scan enable of every flop
and the test enable of every clock gate. In shift every gate is then open and
``lite_clk`` is ``core_clk``. The root gates take their test enable from the
first buffer of that tree. ``scan_en`` is held by case analysis in both modes
(0 in ``func``, 1 in ``shift``), so no functional budget binds it and the shift
paths are timed at 10 ns. A load takes one shift per flop of the longest chain,
1,917 cycles (19.2 us at 100 MHz). scripts/scan_shift_sim traces every chain
in the final netlist and shifts a pattern through all eight.

Vt mix
------

Synthesis maps registers and clock gates to LVT and may pick any of RVT, LVT
and SLVT for the rest. The repair after placement and after the clock tree
takes LVT and RVT only at 1,100 MHz, because it would otherwise swap most
cells to SLVT (the 1,200 MHz grade's section gives its own rule).
The repair itself turns most registers to RVT where they have slack. The ECO
stage after routing may swap cells on failing paths to SLVT, round by round,
while the share stays under 20%. It then recovers power: an LVT logic cell
or register whose worst setup slack at the slow corner exceeds 150, 100 and
then 60 ps goes to its RVT twin, which has the same footprint and pins, and
each round puts back the swapped cells on, beside or feeding every path that
falls under 16 ps of slack, 1 ps over the sign-off's goal, or the round's
flops and then the whole round if none is found. From release 1.3 the
routed stages time on parasitics extracted as the sign-off extracts them,
with the router timing the inputs of a gate one at a time as the sign-off
does, so the flow's final setup and hold agree with the sign-off's and the
recovery holds the sign-off's slack at its aim.
Clock buffers stay LVT, since RVT would take the core clock's insertion
delay, about 310 to 345 ps from the tree to routing, past its 350 ps limit.
The tree builder sizes the clock gates and takes SLVT for 10 of the 20 (the
stall and divider gates among them), and the recovery leaves every clock
cell as built. SLVT may be at most 25% of the standard cells, taps and fill not
counted, and scripts/design_figures.py measures the share for sign-off.

At the sign-off's workload an RVT scan flop of the same size takes about three
quarters of the power of an LVT one (SDFHx1 1.07 against 1.44 uW, SDFHx4 2.07
against 2.69 uW), and RVT buffers about a tenth less internal power than LVT
ones in the slow corner's tables (run record Release 1.2).

Synthesis cells and repair
--------------------------

Synthesis may use every cell of the kit but the flops that have no scan twin
(DFFHQx4 and the latches and flops of other kinds), so the xp and x1p sizes
of the AO, OA and SIMPLE libraries are allowed, AOI22xp5 and the other AOI
and OAI gates below x1 among them. The stock list of the flow bars them, as
pin access at detailed routing is the usual reason; in this block they route
with no violation at the router and at the sign-off's routing and DRC checks
(run record Release 1.2), so none is barred for that.

Setup repair may not use the weakest inverters (INVxp33, INVxp67) or the delay
cells (HB*). In a trial layout it strung them along long wires, which then
missed by up to 60 ps at global routing. Hold repair may use the delay cells,
and takes them first.

Global placement runs without its own repair passes. Kept, they added about
11,000 buffers before the cells had their places, and the repair after
placement then had to work around them.

The flow caps the loads of one net at 64 (neither Liberty nor the constraints
limit fanout). At 24 the scan enable's tree alone took 1,046 buffers for its
15,300 loads.

Speed grade of 1,200 MHz
------------------------

From release 1.6 both grades are laid out afresh from one netlist, the
synthesis of release 1.3's RTL with the patches of releases 1.4 and 1.6,
with the same scripts, the 1,100 MHz grade at 909 ps and the 1,200 MHz
grade at 833 ps. The 1,200 MHz grade's abstract is held equal to the 1,100
MHz grade's. The section below was written for release 1.5, whose 1,100 MHz
grade was release 1.4, and its figures are release 1.5's.

Release 1.5 is a faster grade of release 1.4. It has the same function, the
patched sources of release 1.4 and their synthesis, laid out afresh with the
core clock at 833 ps and the AXI4-Lite clock at 1,666 ps. The outline, pins,
macro row, power grid, scan and spare cells are release 1.4's, so its
abstract is the same and the top level can place either grade. The grade's
limits keep the port budgets as absolute figures (364, 455 and 1,000 ps),
because the neighbours' delays at the ports don't change with the grade.
They also keep the uncertainty, layers and cycle goals, and they bound the
reset pins at 833 ps in every mode.

make writes the grade's constraints from the 1,100 MHz grade's, so the two
can't drift apart. scripts/grade_sources.py replaces the functional core
period and the two reset bounds of each mode, and fails unless it finds
exactly those lines. It also writes a design description with the clock at
0.833 ns, so that the sign-off runs the workload, and takes its power, at
the grade's period. The layout runs the same scripts at the same four
threads, with ``GRADE=1200``. The grade's own settings are in
flow/huntsman_wfr/grade_1200.tcl, each with its reason, and the layout flow
stops if the constraints' period differs from the grade's.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

At 909 ps the worst setup path of release 1.4 keeps +15.9 ps, so at 833 ps
it needs about 76 ps more to keep the same +15 ps. The first run of the
grade (attempt 1 in the run record Release 1.5) laid the grade out with
release 1.4's settings and only the period changed, before this section
was written, to see how much of that the repair gives unasked. It reached
+7.7 ps of setup at the slow corner after the ECO stage. The repair after
placement, after the tree and on global routes sized cells and took LVT
where it needed them, and it added about 5,500 cells against release 1.4's
layout. The ECO stage's swap to SLVT took only failing paths, and none
failed, so the last 8 ps were left. The table gives the budget by class of
path, and what the attempts gave.

.. list-table:: Setup budget at 833 ps by class of path, slow corner
   :header-rows: 1
   :widths: 22 14 30 34

   * - Class
     - Release 1.4 at 909 ps
     - Source of the time at 833 ps
     - Attempts at 833 ps (sign-off, or path_classes.tcl on the flow's extraction)
   * - register to register in ``u_solver``
     - +15.9 ps
     - repair by sizing and LVT at placement, after the tree and on global
       routes; then the ECO stage swaps logic on every path under 16 ps to
       SLVT
     - attempt 1 +7.7 ps (flow); attempt 2 +16.1 ps (sign-off)
   * - clock branches (finding M5)
     - 28 to 44 ps lost by four of the five worst paths
     - the tree built to a tighter skew, see below
     - attempt 2 loses 11 to 23 ps on the five worst paths
   * - slope stream inputs and scan inputs
     - about +44 ps
     - repair sizes the port buffer and the first gate, as on any path
     - attempt 2 +20.4 and +20.3 ps
   * - ``m_axis_tready`` into the output unit
     - over +44 ps
     - as above
     - attempt 2 +33.6 ps
   * - ready and phase outputs
     - over +44 ps
     - as above
     - attempt 2 +65.1 ps (``s_axis_tready``), +72.4 ps (``m_axis_*``)
   * - ``lite_phase`` and scan outputs on ``core_clk``, 455 ps outside
     - over +100 ps
     - 351 ps inside at 833 ps
     - attempt 2 +190.2 ps
   * - AXI4-Lite ports on ``lite_clk``, 1,000 ps outside
     - over +100 ps
     - 639 ps inside at 1,666 ps
     - attempt 2 +200.7 ps and more
   * - macro reads
     - over +100 ps
     - none needed
     - attempt 2 +173.5 ps
   * - macro writes
     - over +40 ps
     - repair, as on any path; two hold buffers on the worst path take
       106 ps of it
     - attempt 2 +30.7 ps

No port path was below +15 ps at 833 ps in attempt 2, so none needs its own
fix. The port paths closest to their budget are the slope stream's inputs and
the scan inputs (+20 ps), which the repair sizes like any other path. The
estimate of about -32 ps for the worst port path scaled release 1.4's slack
and left out the repair.

The macro's clock-to-output is 218 ps, or 240 ps with its 10% derate, and
its setup is 50 ps. On the worst read path of attempt 2 the macro's clock
arrives at 330.7 ps and the data is out at 570.5 ps. The read register's
clock arrives 271 ps after the next edge, at 1,104.3 ps, so less the 27 ps
of uncertainty and the register's setup the read has about 490 ps for its
wire and the register's input mux. It keeps +173.5 ps, because 320 ps lie
between ``rd_out[12]`` of ``u_sram_r0`` and its register, which placement
put 132 um east of the macro's pins. The read paths need no change at 833
ps. A write is timed from a register to the macro's input with the macro's
50 ps of setup. The worst (``u_sequencer.pass[2]`` to ``wd_in[77]`` of
``u_sram_ce``) keeps +30.7 ps, and two hold buffers on it take 105.9 ps at
SS while the same pin keeps +54.8 ps of hold at FF. Setup repair doesn't
remove hold buffers, so that time stays unused in this grade.

Clock tree and finding M5
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps release 1.4's structure: the root gates at the clock pin,
each unit gate at the centre of its registers, and each macro's gate beside
the leaf buffer nearest to it. In release 1.4 four of the five worst setup
paths ended behind ``u_restrict_gate``, whose registers were clocked 28 to
44 ps earlier than the launching registers once the reconvergence credit is
taken off. We measure this loss on each of the five worst setup paths as the
launch clock arrival less the capture clock arrival less the reconvergence
credit, from the sign-off's own report (make worst-paths). The arrivals are
timed late and early with the 5% derate, so the loss holds the branches'
real difference and the derate on the part of the tree that the two
registers don't share. M5 is closed when no path of the five loses more than
10 ps. No skew is set on purpose in this grade.

A tighter skew for the tree was the first fix tried, to pull in the late
registers that launch most of the worst paths (attempt 3). The builder
kept about 50 ps back for legalizing and routing, so at 20 ps it padded
every branch later instead, to 404.6 ps of insertion, over the limit. The
builder's useful skew (attempt 4) spent nothing and left the tree as it
was. The release keeps release 1.4's tree settings, and its five worst
setup paths lose 10.6 to 22.6 ps, so M5 stays open. Three of them launch
and capture under one gate, where the unshared part of the subtree alone
costs over 10 ps, so balancing the gates' branches can't close it. That
needs the unit gates lower in the tree, nearer their registers, which is
left to a later release. The clock report gives each gate's branch, its
registers and their earliest, latest and mean arrival, from the sign-off's
extraction.

Vt mix, sizing and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair takes LVT and RVT only, as in release 1.4. SLVT cells come from
synthesis (1,430 in the placed layout of attempt 2), from the tree builder,
which sizes 10 of the 20 clock gates to SLVT as in release 1.4 (the stall
and divider gates among them), and from the ECO stage's swap (about 150 in
attempt 2). The swap's target for the grade is the ECO stage's setup target
of 16 ps, 1 ps over the goal, in place of 0 ps, and its cap stays at 20% of
the cells. The plan aims at no more than 20% SLVT against the limit of 25%,
and attempt 2 took 1.6% (1,508 of 95,072 cells). From release 1.7 the
grade's setup repair also takes SLVT, because release 1.7's netlist took
10,610 repair and hold buffers at 833 ps with repair held to LVT and RVT,
over the grade's limit of 10,000. It then takes 6,905, and SLVT comes to
17.7% (16,027 of 90,668 cells) within the aim (run record Release 1.7).
The recovery after routing keeps
its aim of 16 ps, which is the grade's goal plus 1 ps, so it is aimed at the
grade and not at 1,100 MHz.

Repair may upsize any logic cell and add buffers. No macro, unit region or
pin-side register moves: the floorplan script fixes the macros and pins,
and placement has the same settings as release 1.4. The standard cells at
the floorplan take 11,294 um2 with the scan flops swapped in (53.2% of the
fixed outline's core, against 53% plus or minus 1 point, which is at most
11,690 um2), so the grade needs no larger synthesis. After repair the
layout held 12,760 um2 of cells in attempt 2.

Hold and buffers
~~~~~~~~~~~~~~~~

The faster clock shortens no path, and the cells that repair makes faster
shorten some. The hold repair keeps its margins (5 ps before routing and 11
ps at the ECO stage, against the goal of 10 ps at FF). The budget of
buffers that repair and hold fixing add is 10,000, against 8,715 in release
1.4 (7,811 for repair, 904 for hold).

Power
~~~~~

Release 1.4 takes 64.0 mW at 1,100 MHz. Of that, 30.0 mW is what the
sign-off adds for the ten macros and 1.6 mW is leakage, and neither scales
with the clock. The internal and switching power, 32.4 mW, scales to 35.3
mW, so the base at 1,200 MHz is 66.9 mW. The grade's costs on that base
come from the cells that the repair adds and sizes up for 833 ps, and from
the Vt mix.

.. list-table:: Power at 1,200 MHz against release 1.4, slow corner
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Size
     - Power
   * - release 1.4 scaled to 1,200 MHz (base)
     -
     - 66.9 mW
   * - more and larger cells: 5,470 more than release 1.4 (95,072 against
       89,602), and 11,600 more LVT cells, which the recovery could not
       return to RVT at 833 ps
     - 6% more cells, LVT from 21% to 32%
     - +1.0 mW of internal and switching power in attempt 2 (36.3 against
       35.3 mW)
   * - SLVT from 917 to 1,508 cells, about 60 nW more leakage each at SS
     - 591 cells
     - +0.04 mW
   * - total in attempt 2 (sign-off)
     -
     - 68.0 mW

The goal is at most 75.0 mW.

Targets and where they are measured
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 13 17 22 24

   * - Target
     - Limit
     - Plan estimate
     - As built
     - Measured by
   * - synthesized cells
     - 100,000
     - 50,000
     - 78,569, release 1.2 run
     - sign-off size
   * - last slope to last phase word, four iterations
     - 33,000 cycles
     - 28,350 cycles
     - 27,966 cycles, workload run
     - workload run, sign-off goals
   * - scalar turnaround
     - 33 cycles
     - 25 cycles
     - 30 cycles, workload run
     - workload run, sign-off goals
   * - insertion delay, ``core_clk``
     - 350 ps
     - 310 ps
     - 316 ps, release 1.2 run
     - scripts/clock_report.tcl, sign-off clocks
   * - insertion delay, ``lite_clk``
     - 420 ps
     - 310 ps after padding
     - 304 ps, release 1.2 run
     - scripts/clock_report.tcl, sign-off clocks
   * - clock skew
     - 80 ps
     - 40 ps from the tree
     - 33 ps, release 1.2 run
     - scripts/clock_report.tcl, sign-off clocks
   * - static IR drop per net
     - 3%
     - 1.0%, 2.9% at the south-west edge
     - 1.34%, release 1.2 run
     - sign-off ir
   * - SLVT share
     - 25% of cells
     - not estimated
     - 1.5%, release 1.2 run
     - scripts/design_figures.py
   * - utilization, aspect ratio
     - 53%, 1.3
     - as planned
     - 53.0%, 1.299, release 1.2 run
     - scripts/check_floorplan.py, scripts/design_figures.py
   * - pin sides, macro order and orientation, no strap below M8
     - as above
     - as planned
     - as planned
     - scripts/check_floorplan.py
   * - setup at SS, hold at FF, port budgets
     - no negative slack
     - 180 ps or more to spare on the ports
     - +18.1 ps setup, +14.1 ps hold, release 1.2 run
     - sign-off slack
   * - routing
     - no violation
     -
     - 0 violations
     - sign-off routing

Differences from the architecture
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Item
     - Change
     - Reason
   * - LANES
     - 4 instead of 8
     - 131,904 cells at 8 lanes, above the 100,000-cell ceiling
   * - stencil centre weight
     - sum of the active neighbours' weights, mean removed in the output
       pass and written back
     - the fixed centre erased most of a tilt (second review, case 1)
   * - rounding in ``scale()``, r.z
     - round half up, piston part left out of r.z
     - constant parts of r built up piston in x (follows case 1)
   * - exponents
     - per write site and per iteration number, b's included and iteration
       8's F3 to F5 left out, 129 in all, each from the previous frame
     - the first iteration saturated on the last iteration's exponent
       (second review, case 2)
   * - exponent rule and reset
     - bitlen(M) - 14, and 7 after a core reset instead of the largest
     - headroom for a larger frame, and at 15 the first two frames after a
       reset came out zero (follows case 2)
   * - lite reset
     - ``lite_phase`` stops after at most one more pulse and stays low,
       the divider gate is held open from a third stage of the
       synchronized reset, the port closes at the last marked lite edge,
       and the lite logic stays in reset for two ``lite_clk`` edges after
       release
     - a master enabled by ``lite_phase`` ran at 1.1 GHz during the reset
       (second review, case 3), and a closed gate left the lite registers
       unknown after power-up
   * - output pass
     - reads and rewrites x
     - piston removal
   * - insertion budget
     - farthest branch without a unit gate, 295 ps before derate
     - the architecture's 335 ps came to 352 ps with the derate
   * - M8 straps
     - none over the rows, M8 only in the north and south sides of a ring
       in the die margin
     - the grid generator could not join rails near an M8 strap along the
       rows
   * - M9 strap spacing below the row
     - pairs over macros and channels run the full height, 17.8 um apart
     - 40 um alone would exceed 3% at a hot spot
   * - coarse work
     - four cycles a word at LANES = 4, about 1,830 cycles a V-cycle
     - the architecture gave 950 cycles without a count
