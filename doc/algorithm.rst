Huntsman-WFR arithmetic
=======================

This document defines every bit that the block computes. The reference model
(``model/wfr_model.py``) implements it line by line, and the RTL must give the
same phase words, the same status counts and the same register values. Where
the RTL computes something in another order (a dot product, a maximum), the
result is the same because the operation is exact.

Grids and indexing
------------------

A grid at level ``L`` has ``L x L`` points, indexed ``(y, x)`` with ``y`` the
row and ``x`` the column, both from 0. Only the first ``n_L`` rows and columns
are active:

===== ===== ====================================
level n_L   storage
===== ===== ====================================
64    61    x, r, p, z (fine vectors)
32    31    Cb and Ce, words 0 to 127
16    16    Cb and Ce, words 128 to 159
8     8     Cb words 160 to 167, Ce words 160 to 175
===== ===== ====================================

A point outside the active square, or outside the grid, reads as zero in every
formula below, and every pass writes zero at inactive points. A stored word
holds eight points, point ``k`` in bits ``16k+15:16k``, and covers columns
``8w`` to ``8w+7`` of its row.

Fine vectors use two macros each, even rows in bank 0 and odd rows in bank 1.
Row ``y``, word ``w`` of a fine vector is at address ``8 (y >> 1) + w`` of bank
``y & 1``. A coarse level ``L`` row ``y``, word ``w`` is at address
``base_L + (L / 8) y + w``, with ``base`` 0, 128 and 160 for levels 32, 16 and
8. Level 8 has two buffers in Ce, at 160 and 168, for its sweeps (sweep ``k``
writes the buffer ``k & 1`` and reads the other).

Value formats
-------------

All arithmetic inside a pass is on integers in *internal units*, which are
1/16 of the least significant bit of x (four fraction bits, written Q4). Every
stored vector is a 16-bit signed mantissa ``m`` with a shift exponent ``s``,
and its internal value is ``m * 2^s``:

========== =========== =====================================
vector     exponent    notes
========== =========== =====================================
x          4, fixed    x is a 16-bit integer at the phase LSB
b (in r)   per site    0 to 12, written by the intake
r, p, z    per site    0 to 15
Cb, Ce     per site    0 to 15
========== =========== =====================================

Narrowing a value ``v`` to exponent ``s`` gives

``narrow(v, s) = sat16(rne(v / 2^s))``

where ``rne`` rounds to the nearest integer with ties to even, and ``sat16``
clamps to -32768 to 32767. Every narrowing that clamps counts one saturation
event. The count over a frame is readable in ``SAT_COUNT``.

Intermediate values are exact. The RTL chooses widths so that no intermediate
wraps; the largest ones are noted below.

Write sites and exponents
-------------------------

A *write site* is one pass of one frame phase writing one vector. Each site
keeps its own exponent, and the setup sites (the intake, F0 and the setup
V-cycle) are kept apart from the iteration sites, which are kept per iteration
number ``k``:

========================= ========================================
setup sites (one each)    intake.b, F0.r, F3.Cb32, D32.Cb16, D16.Cb8,
                          S8.Ce8 sweeps 1 to 8, U16.Ce16, U32.Ce32,
                          F4.z
iteration sites (per k,   F2.r, F3.Cb32, D32.Cb16, D16.Cb8,
k = 1 to 7)               S8.Ce8 sweeps 1 to 8, U16.Ce16, U32.Ce32,
                          F4.z, F5.p
iteration 8               F2.r
========================= ========================================

The last iteration of a frame stops after F2, so iteration 8 never runs the
rest of its sites and keeps no exponent for them. That is 16 setup exponents
and 16 x 7 + 1 iteration exponents, 129 in all, each 4 bits. The intake holds
the exponent of b and the sequencer the other 128.

While a site runs it tracks ``M``, the largest magnitude ``|v|`` of the
values it narrows at active points. When it ends, its exponent becomes

``s_new = s_old`` if ``M = 0``, else ``clamp(bitlen(M) - h, 0, 15)``

where ``bitlen(M)`` is the number of bits of ``M`` (``bitlen(1) = 1``). The
headroom ``h`` is 14 bits at every site but intake.b, whose 11 are explained
under Slope intake. Fourteen bits leave a factor of two to four, so a frame a
little larger than the one before does not saturate. The new exponent serves
the same site in the next frame, so each iteration number learns from the same
iteration of the frame before. Iterations that a frame does not run keep the
exponents of the last frame that ran them.

A learned exponent fits a frame like the one it was learned from, but a pass's
values follow the residual that feeds it, and after a step the residual can be
thousands of times that of the settled frame before. So every site has a floor
taken from the frame's *lead*, and narrows at ``max(s, clamp(f, 0, 15))``.
The lead ``l`` is a bit length. Each frame starts with ``l = bitlen(M)`` of
intake.b, and F0.r and every F2.r set ``l`` to ``bitlen(M)`` of their own values
when they end. The lead that a frame ends with, that of its last F2.r, is kept
for the next frame's F0.r (0 after a core reset). A pass takes its floor ``f`` from the lead that holds when it
starts:

================== ===================================================
site               f
================== ===================================================
F0.r               ``bitlen(2^l + 2^(s_b + 11) + 2^e - 1) - 15``,
                   where ``s_b`` is the exponent that b was narrowed
                   with and ``e`` the lead that the last frame ended
                   with
F2.r               ``max(l, q) - 14``, where
                   ``q = 17 + bitlen(max |q16|) + k`` if alpha and q16
                   are not zero, else 0, and ``k`` is the scale shift
                   of ``alpha q16`` clamped to -40 to 8
F3.Cb32            ``l + 3 - 15``
D32.Cb16           ``l + 5 - 15``
every other site   ``l + 7 - 15``
================== ===================================================

The residual sites take their floors from bounds on their own values. F0's r
is b less ``A x``, and ``A x`` is the last frame's b less the residual that
frame ended with. These three have lengths of at most ``l``, ``s_b + 11`` and
``e``, so ``|r|`` stays below ``2^l + 2^(s_b + 11) + 2^e``. In a steady frame
b and the last frame's b have the same length, so the floor is ``l - 13``.
F2's r is the residual before it less
``tq = scale(alpha q16, k)``. Alpha's mantissa has at most 17 bits, so
``|tq| <= 2^q`` and ``|r - tq| < 2^(max(l, q) + 1)``. The bound takes 17 bits
rather than alpha's own length because the division ends only after F2 has
started, while the lengths of its operands, and so ``k``, are known two cycles
after it starts. Within a frame one iteration can more than double the
residual, as it does for a cosine that spans the pupil (half period near 30
columns) at one iteration.

A floor of ``l + g - 15`` leaves room for values of up to ``2^g`` times the lead.
Each restriction carries a factor of four, so for a smooth residual Cb32, Cb16
and Cb8 come to about 4, 16 and 64 times r, and the sweeps, the way up, z and
p stay near Ce8's size. On the model their largest values lie 2, 4 and 6 bits
above the lead (p up to 8 when beta is large, where p's own exponent covers
it), and the gains 3, 5 and 7 keep one bit more. The floors also cover the
iterations that the last frame did not run. In a steady frame the floors lie mostly below the
learned exponents. Where a floor lies above, the pass keeps fewer bits of its
values than the learned exponent would have kept, and that is the cost of the
rule (see below). The narrowing of x in F2 and in the output pass counts its
saturations but is not a site and has no floor.

After a core reset every exponent is 7. Values of magnitude 64 or less then
narrow to zero, so the first frame after a reset converges more slowly than
later ones, and a very small input can come out flat for the first few frames.
F0 is skipped in that frame, so F0.r still narrows at 7 in the second frame. In
the model test ``test_frames_after_reset`` (workload frames 0 to 2 from a
reset), the residual of frame 0 falls from 102,250 to 14,718 internal units
over four iterations, against 1,836 with exponents learned from the same frame,
and its phase differs from that solve by up to 165 LSB. Frame 1 differs by up
to 39 LSB, and from frame 2 on the phase must lie within 8 LSB of it. A uniform
tilt of sx = 2 comes out flat in frames 0 to 2 after a reset and within 4 LSB
of its ramp from frame 4 (``test_small_tilt``).

Recovery from a step. The block must recover within two frames from a frame
whose slopes are up to 16 times those of the frame that its exponents were
learned from, at every iteration count from 1 to 8 and when the count goes
from 8 to 4 and back, while the same arithmetic solved without the clamp of
``sat16`` keeps every phase point within x's range (-32,768 to 32,767). The
next frame must have no saturation event, and from the second frame after the
step on every phase point must lie within 32 LSB of that unclamped solve. With
the floors, such a step seldom saturates even in the step frame, and where it
does not, the clamped and unclamped solves stay equal bit for bit. The model test
``test_step_recovery`` checks steps of 16 on screens and on a cosine phase of
1,400 LSB (``cosine_frame`` in the case generator) at 1, 2, 4 and 8
iterations, cosine phases of 1,086 to 1,793 LSB with half periods of 8 to 12
columns along x and along y with steps of 8 to 16 at 2, 6 and 8 iterations,
cosines of 1,790 to 2,026 LSB with a half period of 31 columns along x and
along y with steps of 14 and 16 at one iteration, and the count going from
8 to 4 and back. ``tests/model/step_search.py`` runs 24,000 random cases of
cosines and screens with steps of 2 to 16 at every count and over the count
change, and 4,000 cosines that span the pupil (1,500 to 2,100 LSB, half
periods of 26 to 34 columns, steps of 12 to 16) at one iteration. Of the
26,970 whose unclamped solve stays within x's range (833 of them with an
unclamped peak of 29,000 or more), none misses and none saturates in its
step frame.

What the rule costs. Against the same arithmetic with every exponent 0 and no
clamp, which keeps every bit, ``tests/model/floor_cost.py`` finds the workload
screens (1,700 LSB) within 2 to 4 LSB and the small screens (16 LSB) within 2
to 5 LSB at 1 to 8 iterations, as with exponents that are learned alone. Large
screens (15,000 LSB with a tilt of 40 and 25 LSB) lose more, up to 54 LSB at
one iteration and 23 LSB at four to eight, against 2 to 6 LSB for learned
exponents alone. There b keeps three bits fewer, and the floors of the coarse
passes lie above what the rough residual of a steady frame needs.

Operators
---------

Shift-and-add Jacobi scaling (weight 3/4 over the diagonal 4.25, which is 3/17):

``S(v) = floor(45 v / 256)``

The stencil ``A`` at level ``L``, on a field ``g`` at an active point ``c``,
sums over the eight neighbours ``n`` that are active:

``A16(g)(c) = sum over active diagonal n of 16 (g(c) - g(n)) + sum over active axial n of (g(c) - g(n))``

``Ag(c) = floor(A16(g)(c) / 16)``, and ``Ag(c) = 0`` at inactive points.

So the centre weight is the sum of the weights of the active neighbours: 4.25
inside, less at the edges and corners. This is the Fried normal matrix plus a
2^-4 axial penalty against waffle, with no pull towards zero at the edge of the
pupil. The constant vector is in its null space (piston), which the output
pass removes (see below).

Restriction from level ``L`` to ``L/2`` (full weighting, weights summing to 4),
at an active coarse point ``(Y, X)``:

``R(t)(Y, X) = floor((sum over dy, dx in -1..1 of w(dy) w(dx) t(2Y+dy, 2X+dx)) / 4)``, with ``w = (1, 2, 1)``

Prolongation from level ``L/2`` to ``L`` (bilinear), at an active fine point
``(y, x)`` with ``Y = y >> 1`` and ``X = x >> 1``:

========== ========== ===================================================
y          x          P(e)(y, x)
========== ========== ===================================================
even       even       e(Y, X)
even       odd        floor((e(Y, X) + e(Y, X+1)) / 2)
odd        even       floor((e(Y, X) + e(Y+1, X)) / 2)
odd        odd        floor((e(Y, X) + e(Y, X+1) + e(Y+1, X) + e(Y+1, X+1)) / 4)
========== ========== ===================================================

Inputs to ``S``, ``A``, ``R`` and ``P`` are internal values (mantissa times
``2^s``) unless stated otherwise.

Slope intake
------------

Beat ``n`` (0 to 1,799) of a frame carries subapertures ``(Y, X)`` and
``(Y, X+1)`` with ``Y = n / 30`` and ``X = 2 (n mod 30)``, as ``sx``, ``sy``,
``sx``, ``sy`` of 16 bits each from the low end. For each subaperture
``u = sx + sy`` and ``v = sx - sy``. The right-hand side at phase point
``(y, x)`` is

``G(y, x) = u(y-1, x-1) - u(y, x) + v(y, x-1) - v(y-1, x)``

over the subapertures that exist (indices 0 to 59). ``|G| < 2^19``. The intake
writes ``b = narrow(G * 16, s_b)`` into the r banks for all 64 rows (zeros at
inactive points), where ``s_b`` is the exponent of the site intake.b. These
saturations count too. The site learns from ``M``, the largest ``|16 G|`` of the
frame, like the others, and only a frame that the intake completes updates it.
It keeps 11 bits of headroom, not 14, which is room for exactly 16 times the
frame. ``16 G`` is a multiple of 16, so a largest ``M`` of ``L`` bits is at most
``2^L - 16``, and 16 times that narrows at ``L - 11`` to at most 32,767. Because
``|G| < 2^19``, ``s_b`` is at most 12, and at 9 or above no b can saturate. A
frame dropped for its framing changes neither ``s_b`` nor the count of the next
frame.

b has a site of its own because small inputs are the normal case in closed
loop. A fixed exponent of 7 would keep only multiples of 8 of G. A uniform tilt
of sx = 2 gives ``G = 0`` inside and at most 4 at the edge, which would all
round to zero and leave the phase flat where its ramp spans 120 LSB.

Frame
-----

Let ``N`` be the iteration count copied from ``CONTROL`` when the first beat of
the frame is accepted. The frame runs:

#. Intake (b into r). After a core reset, the sequencer also writes zeros into
   both x banks, and the frame skips F0 (r is b, at exponent ``s_b``).
#. F0, unless skipped: ``r = narrow(b_m 2^{s_b} - A16(x), s)`` at site F0.r.
   With x in internal units ``16 x``, ``A(16 x) = A16(x)`` exactly.
#. Setup V-cycle on r (setup sites), giving z and ``RZ = sum r_m z_m``.
#. Iterations ``k = 1`` to ``N``:

   a. F1: if ``k = 1``, ``p_m = z_m`` and ``s_p = s_z`` (the copy is exact and
      counts no site). Then ``q16 = A16(p_m)`` on mantissas and
      ``PQ = sum p_m q16``.
   b. ``(alpha_m, e_alpha) = div(RZ, PQ, s_r + s_z - 2 s_p + 4)``.
   c. F2: ``x = narrow(16 x + T_x, 4)`` and
      ``r = narrow(r_m 2^{s_r} - T_q, s)`` at site F2.r[k], where
      ``T_x = scale(alpha_m p_m, e_alpha + s_p)`` and
      ``T_q = scale(alpha_m q16, e_alpha + s_p - 4)``. F2 also sums the new x over
      active points into ``SX`` (used only in the last iteration).
   d. If ``k = N``, stop.
   e. V-cycle on r (iteration sites of ``k``), giving z and the new ``RZ'``.
   f. ``(beta_m, e_beta) = div(RZ', RZ, (s_r' + s_z') - (s_r + s_z))``, where the primed
      exponents are those of this iteration's r and z, and the others those
      of the r and z that gave ``RZ``.
   g. F5: ``p = narrow(z_m 2^{s_z} + scale(beta_m p_m, e_beta + s_p), s)`` at site
      F5.p[k].
   h. ``RZ = RZ'``.

#. Output pass (piston removal and the phase stream).

``RZ`` and ``PQ`` are exact (56 bits signed is enough). ``q16`` fits 24 bits.

V-cycle
-------

On a right-hand side ``r`` at level 64 (internal values), writing Cb and Ce at
its sites and z at F4.z:

========== ================================================================
pass       computes
========== ================================================================
F3         ``t = r - A(S(r))``; ``Cb32 = narrow(R(t))``
D32        ``t = Cb32 - A(S(Cb32))``; ``Cb16 = narrow(R(t))``
D16        ``t = Cb16 - A(S(Cb16))``; ``Cb8 = narrow(R(t))``
S8 sweep 1 ``Ce8 = narrow(S(Cb8))``
S8 sweep j ``e = Ce8 (sweep j-1)``; ``Ce8 = narrow(e + S(Cb8 - A(e)))``, j = 2 to 8
U16        ``g = S(Cb16) + P(Ce8)``; ``Ce16 = narrow(g + S(Cb16 - A(g)))``
U32        ``g = S(Cb32) + P(Ce16)``; ``Ce32 = narrow(g + S(Cb32 - A(g)))``
F4         ``g = S(r) + P(Ce32)``; ``z = narrow(g + S(r - A(g)))``; ``RZ`` as below
========== ================================================================

F4 forms the dot product without its piston part:

``RZ = sum r_m z_m - floor(sum r_m * sum z_m * 4509 / 2^24)``

over active points. Rounding leaves a small constant part in r, and the
coarse sweeps, which cannot see a constant, amplify it into z. Left in RZ,
it makes alpha overshoot and puts piston into x.

``A(S(r))`` is the stencil applied to the field ``S(r)``, which the hardware
recomputes at each neighbour. ``g`` is never stored: it is recomputed at each
neighbour from the stored Cb or r and the stored coarser Ce. Each narrow uses
the exponent of its site and updates it.

Scalars
-------

``div(N, D, e)`` gives an 18-bit signed mantissa ``a`` and an exponent, with
``a 2^{exp}`` equal to ``N / D * 2^e`` truncated toward zero in the mantissa:

#. If ``N = 0`` or ``D = 0``, the result is ``a = 0`` with exponent 0.
#. ``ln = bitlen(|N|)``, ``ld = bitlen(|D|)``.
#. ``Nt = floor(|N| 2^{56-ln} / 2^{32})`` and ``Dt = floor(|D| 2^{56-ld} / 2^{32})``,
   the top 24 bits of each normalized magnitude.
#. ``q = floor(Nt 2^{16} / Dt)``, so ``2^{15} < q < 2^{17}``.
#. ``a = q`` if ``N`` and ``D`` have the same sign, else ``-q``.
#. ``exp = ln - ld - 16 + e``.

``scale(P, k)`` moves a product into internal units: with ``k`` clamped to
-40 to 8, it is ``P 2^k`` for ``k >= 0`` and ``floor((P + 2^{-k-1}) / 2^{-k})``
(round half up) for ``k < 0``, then clamped to the 32-bit signed range. The
clamp is not a saturation event. Rounding here rather than truncating keeps
F2 from adding a constant bias to r every iteration.

Output pass and piston
----------------------

After the last F2, with ``SX`` the sum of the narrowed x over active points,
``xm = floor(SX * 4509 / 2^24)`` (``4509 / 2^24`` is
``1 / 3721`` to within 0.01%). The output pass reads x row by row, and for each
active point writes back and sends ``x' = sat16(x - xm)``. These saturations
count too. Inactive points are sent as zero. Rows 0 to 60 are sent, eight beats
a row, point ``k`` of a beat in bits ``16k+15:16k``, 488 beats with
``m_axis_tlast`` on the last.

Because ``A`` does not see piston, CG leaves it free, and the preconditioner
puts some into x every iteration. Removing the mean each frame keeps the
warm-started x centred, so piston cannot build up until x saturates.
