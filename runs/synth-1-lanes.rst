First syntheses and the lane count
==================================

The first full synthesis of the block, with eight lanes as planned, gave
131,904 cells and 20,404 registers, 31,933 um2 with the ten macros (18,174
um2 of standard cells). That is 2.6 times the planned 50,000 cells and above
the 100,000-cell ceiling of the specification, so the size check and the
memory of a whole sign-off run (a run of 150,000 cells on this kit is known
to exhaust 48 GB) were both at risk.

Cells by unit, from a run with the units kept apart (eight lanes):

============== ======== ===========================================
unit           cells    main contents
============== ======== ===========================================
lanes          42,974   axpy and dot-product multipliers, trackers
stencil        38,593   neighbour terms of 8 points, line buffer
grid transfer  13,594   restriction accumulator, coarse-row buffer
sequencer      6,484    pass control, 143 site exponents
other          about 20,000
============== ======== ===========================================

The exact arithmetic needs 32- to 40-bit values at every point, and most of
the cells follow the number of points processed per cycle. We therefore set
LANES to 4, the smallest value the specification accepts. The bench passes
at both values, and the switch is one line of the RTL package.

================================ ============ ============
figure                           LANES = 8    LANES = 4
================================ ============ ============
synthesized cells                131,904      78,349
registers                        20,404       15,162
area with macros (um2)           31,933       24,931
frame latency, 4 iterations      16,506       27,966
largest scalar turnaround        29           30
================================ ============ ============

The latency figures are from the bench's workload run. At four lanes the
frame keeps 15% of margin against 33,000 cycles. The block still has about
79,500 cells against the planned 50,000. About half of them are the 15,300
registers (line buffer, restriction accumulator, coarse-row buffer,
exponent table and pipeline), each a flop and its output inverter; no cut
of more than about 3% was found, and the size stays within the ceiling.
