Release 1.7
===========

Release 1.7 mends the exponent rule of release 1.6 (review row K3), so that
the block recovers from a step of up to 16 at every iteration count, and
lays the mended function out afresh at both grades in release 1.4's outline
and pins: the 1,100 MHz grade as level ``huntsman_wfr`` (core clock 909 ps)
and the 1,200 MHz grade as level ``huntsman_wfr_1200`` (833 ps), from one
netlist. The change removes release 1.6's 129 learned flags and the
widening logic behind every site exponent, and adds a 5-bit lead register,
b's 5-bit length and the floor in the exponent path of the pass settings,
so it is no metal change on release 1.6's spares (33 groups of eight cells
and one flop each, spread over the die), and neither grade is an ECO.

Figures name their run. "Attempt" figures come from the working build, and
"release" figures from the release runs below.

The fault
---------

K3. A cosine phase of 1,086 LSB with a half period of 12 columns along x,
two frames at 6 iterations, then 13 times its slopes for three frames. The
settled frames had taught the sites exponent 0 from residuals of 8 to 10
bits, since a warm start leaves little residual, and b saturated first, at
exponent 0 against a 17-bit 16 G. From then on every pass narrowed three
bits above its site's exponent, mostly at 0 + 3, while its values reached 19
to 20 bits, so D32.Cb16, D16.Cb8, U32.Ce32, F4.z and F5.p clamped again, x
went to its rails (27,888 events in the step frame), F0.r clamped 5 times in
the next frame, and the frame after was 314 LSB from the unclamped solve.
At one to three iterations even a clamp of the setup V-cycle alone (216
events in D32.Cb16 for the cosine of 1,400 LSB at one iteration) left the
phase 323 LSB off two frames later, because each frame removes less of what
the step frame put into x. So the mend has to keep the step frame itself
from clamping, and a fixed widening can't: the jump of a pass's values over
its learned range follows the jump of the residual, which is unbounded
against a settled frame.

The mend
--------

Every pass narrows at no less than a floor from the frame's lead, the bit
length of b's largest 16 G at the start of the frame and of the newest
residual (F0.r, F2.r) after it. The gains (3 bits for Cb32, 5 for Cb16, 7
for every later pass) cover the largest ratios over the lead found on the
model (2, 4 and 6 bits) with one bit more. b learns with 11 bits of
headroom instead of 14, exactly room for 16 times the frame. Both widenings
of release 1.6 are gone. Huntsman-WFR arithmetic, section Write sites and
exponents, gives the rule. ``eco/exponent_floors.patch`` carries it into the
RTL after release 1.6's patches (a484bb0 for the model, 8abf2b7 for the RTL
and bench).

.. list-table:: The seven cases of the finding, model, SAT_COUNT / largest distance from the unclamped solve (LSB), in the step frame and the two after it
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - release 1.6's rule
     - release 1.7's rule
   * - cosine 1,086/12 along x, 13 at 6
     - 27,888/44,732, 5/36,159, 0/314
     - 0/0, 0/0, 0/0
   * - cosine 1,760/12 along y, 8 at 8
     - 42,207/44,716, 18/28,780, 0/87
     - 0/0, 0/0, 0/0
   * - cosine 1,694/8 along y, 12 at 6, three frames before
     - 32,442/20,646, 0/2,376, 0/82
     - 0/0, 0/0, 0/0
   * - cosine 1,793/8 along x, 15 at 8, then 4, 8, 4
     - 17,112/27,842, 37/3,996, 0/171
     - 0/0, 0/0, 0/0
   * - cosine 1,535/11 along x, 16 at 2
     - 5,105/32,302, 55/7,921, 0/1,320
     - 0/0, 0/0, 0/0
   * - cosine 1,400/30 along x, 16 at 1
     - 216/2,307, 0/577, 0/323
     - 0/0, 0/0, 0/0
   * - cosine 1,400/30 along x, 16 at 2
     - 216/568, 0/130, 0/41
     - 0/0, 0/0, 0/0

The model test ``test_step_recovery`` holds all seven; on release 1.6's
model (commit 6459752, run from a scratch folder) all seven fail it, and
the two cosine cases that release 1.6 mended still pass (now 0/0 in every
frame). The screen steps of 16 at 4 and 8 iterations no longer saturate at
all; the step from a 16 LSB screen to a 15,000 LSB screen, far beyond 16
times, still saturates 215 times in its step frame and is back within 31 LSB
in the second frame after it.

``tests/model/step_search.py`` draws 24,000 cases from a fixed seed (cosines
of 200 to 2,000 LSB with half periods of 7 to 60 columns along x or y, and
screens; two to six frames before the step; steps of 2 to 16; a fixed count
of 1 to 8, or 8 to 4 and back in three patterns). On release 1.7's model
(the model of a484bb0, which differs from the run's copy only in the
test-only shared mode; 6 processes, about 40 minutes)::

    1 to 3 iterations: 4522 cases, 1 saturate in the step frame, 0 in the frame after it, 0 over 32 LSB in the second frame after it
    4 to 8 iterations: 7462 cases, 0 saturate in the step frame, 0 in the frame after it, 0 over 32 LSB in the second frame after it
    count from 8 to 4 and back: 11761 cases, 0 saturate in the step frame, 0 in the frame after it, 0 over 32 LSB in the second frame after it
    outside x's range: 255 cases left out
    step search: PASS, 0 misses

A 200-case run of the same script on release 1.6's model fails
with 10 misses.

What the rule costs, by ``tests/model/floor_cost.py`` against the same
arithmetic with every exponent 0 and no clamp (largest |x - exact x| over
the last five frames of each sequence, LSB; release 1.6's rule measured with
the same reference from a scratch folder):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sequence
     - 1 iteration
     - 4 iterations
     - 8 iterations
   * - workload, 1,700 LSB: release 1.6 / 1.7
     - 1-2 / 2
     - 3 / 3
     - 4 / 3-4
   * - small, 16 LSB: release 1.6 / 1.7
     - 2-5 / 2-5
     - 3 / 3
     - 3-4 / 3-4
   * - large, 15,000 LSB, tilt 40 and 25: release 1.6 / 1.7
     - 2-3 / 49-54
     - 3-4 / 11-19
     - 4-6 / 7-25

The large screens lose most, because b keeps three bits fewer and the
floors of the coarse passes lie above what the rough residual of a settled
frame needs. This is listed in the README.

The bench
---------

``eco/exponent_floors_bench.patch`` was written from the specification,
apart from the RTL. ``stalls +seed=1`` plays recovery_mix (the fourth case),
``stalls +seed=2`` recovery_6 (the first) after its stalled recovery
sequence, and ``steps`` recovery_2 (the fifth) after recovery_8, all three
unstalled. The bench finds each step from the slopes and fails when
SAT_COUNT is above 0 in the frame after it, apart from the model. On
release 1.6's function all twelve listed runs fail at their first phase
word, and with ``+report_all`` the bench's own check fires in all three
cases::

    BENCH FAIL recovery_6: recovery_6 frame 3: SAT_COUNT 5 in the frame after the step, want 0 (cycle 172058)
    BENCH FAIL recovery_mix: recovery_mix frame 3: SAT_COUNT 37 in the frame after the step, want 0 (cycle 198990)
    BENCH FAIL recovery_2: recovery_2 frame 3: SAT_COUNT 55 in the frame after the step, want 0 (cycle 64362)

On the mended function all twelve pass in the simulator and in Verilator
(``steps`` 648,694 cycles, the longest, against its watchdog of 700,000;
the sign-off's bench check 15 of 15 on the working build). The three
faults ``lead_floor_lost``, ``b_headroom_fourteen`` and ``lead_not_followed``
replace release 1.6's two widening faults, whose logic is gone; each fails
the bench (``b_headroom_fourteen`` 7 of the 12 runs). The cycle figures
hold: 27,966 cycles at four iterations, turnaround 30 (sign-off bench), and
27,966 and 34,697 cycles at four and five iterations, 6,731 an iteration
(``make frame-latency``). A copy of the patched RTL with LANES = 8, made in
a scratch folder, gave 16,286 cycles at four iterations in the workload run
and 20,221 at five in the tilt run, 3,935 an iteration, with a turnaround
of 29, and both runs matched the model.

Layout
------

Attempt 1 synthesized the patched copy with release 1.3's choices file, as
release 1.6 did: 320 of 324 operators followed it, and the netlist had
77,318 cells with an estimated miss of 129 ps at 909 ps, against 83,403 and
100 ps for release 1.6. The 1,100 MHz grade reached +15.5 ps setup at its
final stage, but the 1,200 MHz grade placed at -53.1 ps with 683 ends
failing, the piston product of the lanes (``piston_half`` to
``piston_high``, through a chain of four full adders) and the scalar unit's
mean first, and the route stage stopped at -56.1 ps on global routes::

    Error: route.tcl, 61 global routes miss timing (setup -56.1 ps, hold 1.2 ps, least -30.0 ps): no detailed routing

Release 1.6's placement of the same paths was at -9.8 ps, so synthesis had
built these unchanged operators slower. Attempt 2 synthesizes the copy
with the choices file of release 1.6's own synthesis, which make rebuilds
from release 1.3's RTL with release 1.6's two RTL patches (the file hashes
as release 1.6's, 849d38c13c69); 303 of 324 operators follow it and the
netlist has 81,951 cells with an estimated miss of 115 ps. A trial placement
at 833 ps gave +12.2 ps with no end failing, and one at 909 ps +42.2 ps.

.. list-table:: Attempt 2, flow figures (working build), against release 1.6's recording run (stage figures of its build)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1,100 MHz, 1.6
     - 1,100 MHz, 1.7
     - 1,200 MHz, 1.6
     - 1,200 MHz, 1.7
   * - placement setup (ps)
     - +37.3
     - +42.2
     - -9.8
     - +12.2
   * - clock tree setup (ps)
     - +11.6
     - +16.9
     - -17.1
     - -0.6
   * - routed setup, before the ECO stage (ps)
     - +30.5
     - +19.0
     - -6.0
     - -0.8
   * - final setup SS / hold FF (ps)
     - +16.9 / +13.0
     - +19.0 / +13.2
     - +16.3 / +13.1
     - +15.5 / +13.5
   * - placed cells, final
     - 94,452
     - 90,899
     - 96,282
     - 95,406

The sign-off's slack and electrical checks on the working build gave
+19.1 ps setup and +13.2 ps hold at 1,100 MHz and +15.6 ps and +13.5 ps at
1,200 MHz.

Attempt 2's first recording run (``make signoff`` with ``--record`` at both
levels, clean clone of 4055ead, empty HOME, 85 min) gave SIGNOFF PASS at
both levels (29 passed each) and every own check of the 1,100 MHz grade
passed, but the 1,200 MHz grade's buffer check failed, so make ended with
status 2::

    recovery_figures: FAIL 10,610 repair and hold buffers, over 10,000

Placement repair had inserted 8,014 buffers at 833 ps (release 1.6: 6,448)
and the clock tree stage's repair 2,617 more, while the grade's SLVT share
was 2.1% against its plan's aim of 20%, because the flow keeps setup repair
to LVT and RVT. Attempt 3 (43716e8) lets the 1,200 MHz grade's setup repair
size into SLVT as well. In the working build that gave 6,905 repair and
hold buffers (5,929 and 976), SLVT 17.7%, +15.6 ps setup and +13.4 ps hold
at the final stage, 90,668 placed cells, and by the sign-off's power and
slack checks 68.4 mW and +15.5 ps. The 1,100 MHz grade is unchanged (its
final DEF is byte-identical in both clones, d22aae9a...).

The global router's final report lists 2,492 overflowing tracks at 1,100
MHz and 2,789 at 1,200 MHz in attempt 2, nearly all in the macro pin row
along y = 194 um, against 2,786 and 2,618 in release 1.6; detailed routing
ends with 0 violations at both grades. The runs table's overflow column has
given 0 for such runs; release 1.7's rows give the router's count.

Release runs
------------

``make signoff`` with ``--record`` at both levels in a clean clone of
43716e8, with an empty HOME, took 84 min 45 s and ended with status 0:
SIGNOFF PASS at both levels (29 passed each; faults 14 of 14, goals 7 of 7)
and every own check passed at both grades. Both final DEFs are
byte-identical to the working build's. ``--release`` gave SIGNOFF PASS with
nothing open: the 1,100 MHz level in the clean clone of 4055ead after its
recording run (30 passed, 28 min 20 s; its recorded rows equal those of the
clone of 43716e8, whose files for that level are the same), and the
1,200 MHz level in the clone of 43716e8 (30 passed, 23 min 8 s, with its own output folder so that the recording run's reports stayed for the own checks). The last lines::

    SIGNOFF PASS huntsman_wfr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS huntsman_wfr_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Release figures (recording run, clean clone of 43716e8), against release 1.6's
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - 1,100 MHz, 1.6
     - 1,100 MHz, 1.7
     - 1,200 MHz, 1.6
     - 1,200 MHz, 1.7
   * - setup SS (TT, FF), ps
     - +16.9 (+155.3, +219.0)
     - +19.1 (+157.2, +214.7)
     - +16.3 (+118.1, +163.3)
     - +15.5 (+119.8, +168.3)
   * - hold FF / TT / SS, ps
     - +13.0 / +19.5 / +30.7
     - +13.2 / +21.3 / +35.6
     - +13.1 / +20.8 / +32.5
     - +13.4 / +19.6 / +28.1
   * - shift setup SS, ps
     - +761.0
     - +791.9
     - +713.3
     - +682.0
   * - power, mW (goal 66.0 / 75.0)
     - 64.0
     - 63.9
     - 68.1
     - 68.4
   * - IR drop
     - 1.19%
     - 1.09%
     - 1.24%
     - 1.56%
   * - cell area at the floorplan / after repair, um2
     - 11,498.0 / 12,617
     - 11,346.4 / 12,335
     - 11,498.0 / 12,847
     - 11,346.4 / 12,252
   * - repair and hold buffers (limit 9,000 / 10,000)
     - 8,906
     - 7,831 (7,071, 760)
     - 9,576
     - 6,905 (5,929, 976)
   * - SLVT share
     - 1.2%
     - 1.5%
     - 3.2%
     - 17.7%
   * - insertion core / lite, skew core, ps
     - 334 / 305, 45
     - 325 / 292, 45
     - 340 / 300, 56
     - 319 / 281, 52
   * - cells synthesized / placed
     - 83,403 / 94,452
     - 81,941 / 90,899
     - 83,403 / 96,282
     - 81,941 / 90,668
   * - spare groups, farthest register, um
     - 33, 33.3
     - 33, 34.2
     - 33, 32.6
     - 32, 35.5
   * - coverage lines / branches, mutants all / control
     - 98.7 / 97.2, 90.0 / 80.0
     - 98.4 / 96.8, 93.3 / 80.0
     - same
     - 98.4 / 96.8, 93.3 / 75.0
   * - reset bits unknown (RTL)
     - 0 of 1,202
     - 0 of 1,082
     - 0 of 1,202
     - 0 of 1,082

Both grades have DRC and router violations 0, scan of 8 chains of 1,917 to
1,918 flops, 0 of 907 lite clock edges too close, the view checks, pins and
``lef-equal`` passing, and the sign-off's ``rtl`` and ``equiv`` against the
patched RTL. The 1,200 MHz grade has 32 complete spare groups against the
1,100 MHz grade's 33 (attempt 2's had 34); why the grade's placement
completes one fewer was not looked into, and both are over the limit of
20. CI (``.ci/run``) on a clean clone of 80e10d0 with an empty
HOME passed in 13 min 23 s. The later commits change the 1,200 MHz grade's
settings, which CI's placement of that grade reads, and documents, and CI
on a clean clone of 43716e8 with an empty HOME passed in 13 min 1 s: the
model's 15 tests, the function checks (lock, design, bench, coverage,
mutants), the lite reset entry bench and its run on release 1.3's RTL,
which fails as it must, the reset proof and run with their fault runs, both
grades' placements with ``--early`` and the floorplan check, and the placed
netlist EQUIVALENT to the patched RTL.

The layout pictures are ``release-1.7-layout.png`` and
``release-1.7-congestion.png`` (1,100 MHz) and the same with ``-1200-``, from
``make run-pictures`` on the recording clone.

Not run or not checked
----------------------

- The step search and the cost study run on the model only; the bench
  plays three of the seven cases, and the bench's own check covers only the
  frame right after each step. The phase's match with the unclamped solve is
  the model's test alone, since the bench has no unclamped solve.
- No case of the bench saturates in a recovery sequence any more; the only
  frames played after a saturating frame are those of ``extremes``.
- The three new sequences meet random stalls only in their diagnostic
  runs (``+test=recovery_6 +stall`` and the like), and all three run along
  x; a step along y is covered by the model test only.
