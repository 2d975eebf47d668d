Huntsman-WFR interface
======================

The block takes one frame of slopes on a 64-bit AXI4-Stream, solves for the
phase and sends it on a 128-bit AXI4-Stream. An AXI4-Lite port on a divided
clock sets the iteration count and reads status. Every figure here is what a
testbench needs to check the block from its ports.

Ports
-----

=================== ===== ====== ======== =====================================
port                dir   width  clock    function
=================== ===== ====== ======== =====================================
clk                 in    1      (clock)  core clock, 909 ps
rst_n               in    1      async    core reset, active low
lite_rst_n          in    1      async    AXI4-Lite reset, active low
s_axis_tvalid       in    1      core     slope beat valid
s_axis_tready       out   1      core     slope beat accepted
s_axis_tdata        in    64     core     four 16-bit slopes
s_axis_tlast        in    1      core     last beat of a frame (beat 1,800)
m_axis_tvalid       out   1      core     phase beat valid
m_axis_tready       in    1      core     consumer ready, also the stall
m_axis_tdata        out   128    core     eight 16-bit phase points
m_axis_tlast        out   1      core     last beat of a frame (beat 488)
s_axil_awvalid      in    1      lite
s_axil_awready      out   1      lite
s_axil_awaddr       in    8      lite     byte address, must be a multiple of 4
s_axil_wvalid       in    1      lite
s_axil_wready       out   1      lite
s_axil_wdata        in    32     lite
s_axil_wstrb        in    4      lite
s_axil_bvalid       out   1      lite
s_axil_bready       in    1      lite
s_axil_bresp        out   2      lite     OKAY (0) or SLVERR (2)
s_axil_arvalid      in    1      lite
s_axil_arready      out   1      lite
s_axil_araddr       in    8      lite
s_axil_rvalid       out   1      lite
s_axil_rready       in    1      lite
s_axil_rdata        out   32     lite
s_axil_rresp        out   2      lite     OKAY (0) or SLVERR (2)
lite_phase          out   1      core     outside a lite reset, high in the
                                          core cycle before each lite edge
scan_en             in    1      core     scan shift enable, 0 in function
scan_in             in    8      core     scan chain inputs
scan_out            out   8      core     scan chain outputs
=================== ===== ====== ======== =====================================

The AXI4-Lite port is timed against the divided clock. A master on ``clk``
enables its registers with ``lite_phase``: it samples the block's outputs and
changes its own inputs to the block only at core edges where ``lite_phase``
was high in the cycle before. Such an edge is a lite edge, and every AXI4-Lite
transfer takes place on one. Outside a lite reset the block's AXI4-Lite clock
rises exactly at the lite edges, and the AXI4-Lite outputs change only there.
During a lite reset, from the second core edge after the last marked one,
that clock rises at every core edge, so that the AXI4-Lite registers take
the reset, while ``lite_phase`` stays low (see Resets).

Slope stream
------------

A frame is 1,800 beats, 30 a subaperture row, rows 0 to 59. Beat ``n``
carries subapertures ``(Y, X)`` and ``(Y, X+1)``, ``Y = n / 30``,
``X = 2 (n mod 30)``:

====== ========================
bits   field
====== ========================
15:0   sx of ``(Y, X)``
31:16  sy of ``(Y, X)``
47:32  sx of ``(Y, X+1)``
63:48  sy of ``(Y, X+1)``
====== ========================

Slopes are 16-bit two's complement. ``s_axis_tlast`` must be high on beat
1,800 and only there. A beat is taken when ``s_axis_tvalid`` and
``s_axis_tready`` are both high at a rising edge of ``clk``.

``s_axis_tready`` is high only while the block waits for or receives a frame:
from the end of the previous frame's output (or from the end of a core reset)
until beat 1,800 is taken, and only in cycles after ``m_axis_tready`` was
sampled high (see Stall).

Framing. After a core reset, and after an ``s_axis_tlast`` on any beat but
the 1,800th or a 1,800th beat without it, the block discards beats up to and
including the next beat with ``s_axis_tlast``. A misplaced or missing
``s_axis_tlast`` also sets ``STATUS.framing``; the discard after a reset does not. The
next frame starts with the beat after that one. A source that starts cleanly
after a core reset therefore sends one beat with ``s_axis_tlast`` high (a flush
beat) before its first frame. A frame dropped so produces no phase frame.

Phase stream
------------

After the solve, the block sends rows 0 to 60 of the phase, eight beats a row,
beat ``8y + w`` holding columns ``8w`` to ``8w+7`` of row ``y``, point ``k`` in
bits ``16k+15:16k``. Columns 61 to 63 are zero. ``m_axis_tlast`` is high on
beat 488. Phase points are 16-bit two's complement at the slope LSB, with the
frame's mean removed (see Huntsman-WFR arithmetic, section Output pass and piston).

Stall
-----

``m_axis_tready`` is sampled into two registers on every rising edge of
``clk``. In the cycle after it is sampled low, every register and memory
access of the solver is frozen, whatever the block is doing (intake, solve or
output). The AXI4-Lite port, ``lite_phase`` and the output's two-entry skid
buffer keep running. The consumer must therefore drive ``m_axis_tready`` high
whenever it can take a beat, without waiting for ``m_axis_tvalid``; a consumer
that waits deadlocks the block. A frame stalled for ``k`` cycles in all takes
exactly ``k`` cycles longer and gives the same phase words. Every low sample
from the last slope beat taken to the last phase beat taken counts in ``k``,
except that a low sample at the edge that hands the frame's last word to an
empty skid buffer holds nothing and is not counted.

Registers
---------

32-bit registers on the AXI4-Lite port. An address that is not a multiple of 4,
or not in the table, gets SLVERR; a read of it returns 0.

======= ============ ====== ========================================================
offset  name         access contents
======= ============ ====== ========================================================
0x00    ID           RO     0x5746_5231
0x04    CONTROL      RW     bits 3:0 iteration count, 1 to 8, reset value 4
0x08    STATUS       RO/W1C bit 0 framing (sticky, write 1 to clear), bit 1 busy,
                            bit 2 saturated (sticky, write 1 to clear)
0x0C    SAT_COUNT    RO     saturation events in the last finished frame
0x10    LATENCY      RO     cycles of the last finished frame, from the last slope
                            beat taken to the last phase beat taken
0x14    TURNAROUND   RO     largest scalar turnaround of the last finished frame;
                            stalled cycles are not counted
0x18    FRAMES       RO     frames finished since the core reset, modulo 2^32
======= ============ ====== ========================================================

Every writable field lies in byte 0, so only byte 0 of a write is used.
``wstrb[3:1]`` and ``wdata[31:8]`` are ignored, and so are the bits of byte 0
outside the fields. Bits outside the fields read as 0. A write to CONTROL
with ``wstrb[0]`` high and a count outside 1 to 8 gets SLVERR and leaves the
count unchanged. A write with ``wstrb[0]`` low to an address in the table
changes nothing and gets OKAY. A write to a read-only register changes
nothing and gets OKAY. The count is copied on the edge that takes the
first beat of a frame, so a write during a frame takes effect on the next one.

STATUS.busy rises 60 cycles after the last slope beat is taken, plus any
stalled cycles, and falls one cycle before ``s_axis_tready`` can rise for the
next frame. It is low while the block waits for or takes in a frame.
SAT_COUNT is loaded when the last phase word of a frame is handed to the
output buffer, and it counts the saturations of the intake as well as those
of the solve and the output pass. STATUS.saturated is set when SAT_COUNT is
loaded with a count above 0. LATENCY and FRAMES are loaded at the edge that
takes the last phase beat. The saturations of a frame dropped for its framing are not
counted, in that frame or the next, so they never reach SAT_COUNT or
STATUS.saturated.

AXI4-Lite transfers
-------------------

Write address and write data may come in either order or together; the write
takes effect when both have been taken, and ``s_axil_bvalid`` rises on the next
lite edge. One write and one read may be outstanding. While a response waits
to be taken, the port takes no new address in its direction, so
``s_axil_arready`` is low whenever ``s_axil_rvalid`` is high, and
``s_axil_awready`` and ``s_axil_wready`` are low whenever ``s_axil_bvalid`` is
high. A read and a write that complete on the same lite edge to the same
register return the old value. When
a write of 1 to a sticky STATUS bit meets a new event that sets it, the bit
stays set. A CONTROL write or a lite reset that takes effect on the edge at
which a frame copies the count is seen by the next frame.

Resets
------

Both resets are asynchronous at the pins and synchronized to ``clk`` inside.
Hold ``rst_n`` low for at least four cycles of ``clk`` and ``lite_rst_n`` for
at least six.

================ ============================================= ==============================================
item             ``rst_n`` low (core reset)                    ``lite_rst_n`` low (AXI4-Lite reset)
================ ============================================= ==============================================
solver           stops; exponents back to 7; x is cleared      runs on; a frame in progress keeps its count
                 during the next intake, which skips F0
slope port       ``s_axis_tready`` low; then discards up to    unaffected
                 the first ``s_axis_tlast``
phase port       ``m_axis_tvalid`` low; a frame being sent     unaffected
                 ends without ``m_axis_tlast``
SAT_COUNT,       cleared to 0                                  unaffected
LATENCY,
TURNAROUND,
FRAMES, STATUS
CONTROL          unaffected                                    iteration count back to 4
AXI4-Lite port   unaffected                                    readies low after the last lite edge that
                                                               ``lite_phase`` marks, pending responses
                                                               discarded at edge 5 or 6 (7 after a
                                                               late fall)
``lite_phase``   unaffected                                    two more pulses (three after a late fall),
                                                               then low while the reset is held and up
                                                               to edge 4 after the rise
================ ============================================= ==============================================

A core reset acts at edge 3 after ``rst_n`` falls (edge 4 after a late
fall), counting the rising edges of ``clk``. From that edge no slope beat is
taken, ``m_axis_tvalid`` is low after it, and SAT_COUNT, LATENCY, TURNAROUND,
FRAMES and STATUS are cleared there. At power-up ``s_axis_tready`` and
``m_axis_tvalid`` are unknown until the core reset acts. The first slope beat
after a core reset can be taken in the cycle after ``s_axis_tready`` rises.

AXI4-Lite reset
~~~~~~~~~~~~~~~

``lite_rst_n`` reaches only its synchronizer. The port goes on as outside a
reset up to the last lite edge that ``lite_phase`` marks after the fall, and
its readies are low from that edge on. The AXI4-Lite registers take the reset
at the second core edge after it, where the AXI4-Lite clock rises without a
mark from ``lite_phase``, so every AXI4-Lite clock edge that follows an edge
with the port running still comes a whole lite period later. In the table,
edge n is the n-th rising edge of ``clk`` after ``lite_rst_n`` falls or
rises.

========================== =======================================================
time                       what the master sees
========================== =======================================================
edges 1 to 4               ``lite_phase`` marks two more lite edges, edges 1 and
                           3 or edges 2 and 4, as it would without the reset;
                           at each of them the port takes transfers and gives
                           responses as outside a reset
after the last marked      ``lite_phase`` and the three readies
lite edge, to the rise     (``s_axil_awready``, ``s_axil_wready``,
                           ``s_axil_arready``) low
edge 5 or 6                the AXI4-Lite registers take the reset: CONTROL back
                           to 4, ``s_axil_bvalid`` and ``s_axil_rvalid`` low;
                           edge 5 after marks at 1 and 3, edge 6 after marks
                           at 2 and 4
from the rise              ``lite_phase`` marks edge 5 and every second edge after
                           it; readies and valids low at edges 5 and 7
edge 9 after the rise      first lite edge at which a transfer can be taken
========================== =======================================================

When ``lite_phase`` marks edges 2 and 4, the AXI4-Lite clock does not rise
at edge 5. From the reset edge on it rises at every core edge while
``lite_phase`` is low, and no transfer takes place at these edges. Release
1.3 and earlier reset at edge 5 in both cases, one core period after a mark
at edge 4.

Transfers taken at the marked edges after the fall are handled as follows.

* A write taken at either edge is never answered. It takes effect at its lite
  edge, so CONTROL holds the written count until the reset edge and a frame that
  starts in between runs it, and a STATUS clear is applied once.
* A read taken at the first marked edge is answered at the second. A read
  taken at the second is never answered.
* A response that is valid in the cycle before the last marked edge can be
  taken there. Every other response is withdrawn at the reset edge,
  including one that rises at the last marked edge itself.

A master that keeps a valid high through the reset has that transfer taken
at edge 9 after the rise.

After a fall before edge 9 after a rise, ``lite_phase`` marks, in edges 1 to
4, only the edges that it would mark without the fall, and the port takes
transfers at them only from edge 9 after that rise.

A fall that lands within the setup time of a ``clk`` edge can be taken one
edge later. The marks of ``lite_phase`` stay where they are, and the close and
the reset move. If the marks were at edges 1 and 3, edge 5 is marked as
well, the port still takes transfers there and closes at it, and the reset
comes at edge 7. If they were at edges 2 and 4, the port closes at edge 4 as
before, no lite edge comes at edge 5, and the reset comes at edge 6. In every
case the reset comes at the second core edge after the last marked edge. A
rise that lands close to an edge moves every later step by one edge.

The AXI4-Lite registers first take the reset at edge 5 or 6 (7 after a late
fall), so at power-up the port's outputs are unknown until then, and a first
low of ``lite_rst_n`` shorter than six cycles can leave them unknown after
the rise. Later, a
shorter low may be missed by the synchronizer. A low that the synchronizer
holds for two cycles or more runs through the same sequence, and the port
stays closed until edge 9 after the synchronized rise. From release 1.4, a
low that it holds for one cycle only, when ``lite_phase`` marks edges 2 and
4, closes the port for about one lite cycle and resets no register.
