Release 1.8
===========

Release 1.8 mends the floors of release 1.7 under the exponents of F0.r and
F2.r (review row K4), so that the frame after a step of up to 16 does not
saturate at one iteration either, and lays the mended function out afresh
at both grades in release 1.4's outline and pins: the 1,100 MHz grade as
level ``huntsman_wfr`` (core clock 909 ps) and the 1,200 MHz grade as level
``huntsman_wfr_1200`` (833 ps), from one netlist. The change adds 20 flops
(the lead that a frame ended with, the length of q16, alpha's part of the
bound and a strobe in each lane) and their adders and comparators in the
sequencer, the scalar unit and the lanes, which is more than the spare
groups hold (33 groups of eight cells and one flop each, spread over the
die), so neither grade is an ECO.

Figures name their run. "Attempt" figures come from the working build, and
"release" figures from the release runs below.

The fault
---------

K4. A cosine phase of 1,790 LSB with a half period of 31 columns along x,
six frames at one iteration, then 16 times its slopes for three frames. In
the step frame b's largest 16 G was 13,824 and F0.r's 13,001, so the lead
was 14 bits, and F2.r of iteration 1 narrowed at its floor of 0 while its
values reached 34,034: two clamped. In the next frame b's exponent was 3,
so F0.r's floor was ``max(14, 3 + 11) - 14 = 0``, and its learned exponent
was 0 as well, but its values reached 34,041, 2.5 times b's largest, and two
clamped. Both floors left room for twice the lead. F0's rule took ``A x``
to be about the last frame's b, which holds only when x solved the last
frame. After a step frame that ran one iteration, x is far from that solve,
and ``r = b - A x`` is more than twice b. Within a frame one iteration can
more than double the residual in the same way.

The mend
--------

F0.r and F2.r take their floors from bounds on their own values
(Huntsman-WFR arithmetic, section Write sites and exponents). ``A x`` is the
last frame's b less the residual that frame ended with, so F0.r narrows at
no less than ``bitlen(2^l + 2^(s_b + 11) + 2^e - 1) - 15``, with ``e`` the
lead that the last frame ended with. F2's r is the residual before it less
``alpha q16`` scaled, so F2.r narrows at no less than ``max(l, q) - 14``,
where ``q = 17 + bitlen(max |q16|) + k`` bounds the length of the scaled
product. The first version of the model (935c072) took alpha's own length;
the RTL knows it only when the division ends, after F2 has started, so the
bound takes 17 bits, the most that alpha's mantissa has, and the clamped
shift, both known two cycles after the division starts (3b0cca0).
``eco/residual_floors.patch`` carries the rule into the RTL after release
1.7's patches (c355233): each lane's tracker takes ``|q16|`` at active
points in F1, the sequencer keeps its length when alpha starts and the lead
that each frame ends with, and the scalar unit gives alpha's part of the
bound. An assertion checks that F2 starts at least three cycles after the
division starts, and no run of the bench fired it.

.. list-table:: The four cases of the finding, model, SAT_COUNT / largest distance from the unclamped solve (LSB), in the step frame and the two after it
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - release 1.7's rule
     - release 1.8's rule
   * - cosine 1,790/31 along x, six frames, 16 at 1
     - 2/0, 2/85, 0/19
     - 0/0, 0/0, 0/0
   * - cosine 1,812/31 along y, two frames, 16 at 1
     - 2/0, 2/126, 0/30
     - 0/0, 0/0, 0/0
   * - cosine 1,804/31 along x, four frames, 16 at 1
     - 2/0, 2/125, 0/21
     - 0/0, 0/0, 0/0
   * - cosine 2,026/31 along y, six frames, 14 at 1
     - 1/0, 1/40, 0/14
     - 0/0, 0/0, 0/0

The model test ``test_step_recovery`` holds all four next to the twelve
earlier sequences. On release 1.7's model (afb7e7e, from a scratch folder)
the four fail it and the twelve pass; on the new model all sixteen pass,
every step of up to 16 with SAT_COUNT 0 from the step frame on.

``tests/model/step_search.py`` keeps its 24,000 cases from release 1.7's
seed and adds 4,000 cosines that span the pupil, from a seed of their own
(1,500 to 2,100 LSB, half periods of 26 to 34 columns along x or y, two to
six frames before, steps of 12 to 16, at one iteration). On the new model
(3 processes, about 90 minutes)::

    1 to 3 iterations: 4522 cases (47 with an unclamped peak of 29000 or more), 0 saturate in the step frame, 0 in the frame after it, 0 over 32 LSB in the second frame after it
    4 to 8 iterations: 7462 cases (44 with an unclamped peak of 29000 or more), 0 saturate in the step frame, 0 in the frame after it, 0 over 32 LSB in the second frame after it
    count from 8 to 4 and back: 11760 cases (89 with an unclamped peak of 29000 or more), 0 saturate in the step frame, 0 in the frame after it, 0 over 32 LSB in the second frame after it
    outside x's range: 1030 cases left out
    pupil-wide cosines at 1 iteration: 3226 cases (653 with an unclamped peak of 29000 or more), 0 saturate in the step frame, 0 in the frame after it, 0 over 32 LSB in the second frame after it
    step search: PASS, 0 misses

A run of the pupil-wide set alone (400 cases, ``step_search.py 0 400``) on
release 1.7's model fails with 4 misses in the 322 cases within x's range,
each saturating in its step frame and the next, all with half periods of 31
columns::

    miss: cosine 1788/31 along x, 2 frames, step 16, count 1 wide: SAT_COUNT/max |x - unclamped x| 2/0 2/126 0/27
    pupil-wide cosines at 1 iteration: 322 cases (63 with an unclamped peak of 29000 or more), 4 saturate in the step frame, 4 in the frame after it, 0 over 32 LSB in the second frame after it
    step search: FAIL, 4 misses

Release 1.7's search had one case that saturated in its step frame, at one
to three iterations. Under the new rule none does.

What the rule costs, by ``tests/model/floor_cost.py`` against the same
arithmetic with every exponent 0 and no clamp (largest ``|x - exact x|`` over
the last five frames of each sequence, LSB; release 1.7's rule from a
scratch folder):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sequence
     - 1 iteration
     - 4 iterations
     - 8 iterations
   * - workload, 1,700 LSB: release 1.7 / 1.8
     - 2 / 2
     - 3 / 3
     - 3-4 / 3-4
   * - small, 16 LSB: release 1.7 / 1.8
     - 2-5 / 2-5
     - 3 / 3
     - 3-4 / 3-4
   * - large, 15,000 LSB, tilt 40 and 25: release 1.7 / 1.8
     - 49-54 / 45-54
     - 11-19 / 12-23
     - 7-25 / 9-19

In a steady frame F0.r's floor is now ``l - 13`` where it was ``l - 14``.
Why that leaves the large screens' figures within the spread of release
1.7's was not worked out.

The bench
---------

``eco/residual_floors_bench.patch`` was written from the specification,
apart from the RTL. ``stalls +seed=1`` plays recovery_1 (the first case)
after recovery_mix, and ``stalls +seed=2`` recovery_1y (the second, the
first step along y in the bench) after recovery_6, both unstalled, and the
bench's own check wants SAT_COUNT 0 in the frame after each step. On
release 1.7's function both runs fail at recovery_mix and recovery, whose
phase words the new rule changes, and with ``+report_all`` at the new
sequences as well::

    MISMATCH recovery_1 frame 6: SAT_COUNT 2, model 0
    BENCH FAIL stalls: recovery_1 frame 7: SAT_COUNT 2 in the frame after the step, want 0 (cycle 437186)
    MISMATCH recovery_1y frame 2: SAT_COUNT 2, model 0
    BENCH FAIL stalls: recovery_1y frame 3: SAT_COUNT 2 in the frame after the step, want 0 (cycle 604560)

On the mended function all twelve runs pass in the simulator and in
Verilator. ``stalls +seed=1`` now takes 446,814 cycles and ``stalls
+seed=2`` 614,188, against the watchdog of 700,000. The faults
``ended_lead_lost`` (F0's floor without the ended lead) and
``alpha_bound_lost`` (F2's floor without the bound on alpha q16) fail the
recovery_1y sequence, and ``lead_floor_lost`` now patches the new patch,
whose context its old form broke. The cycle figures hold: 27,966 and
34,697 cycles at four and five iterations, 6,731 an iteration (``make
frame-latency``), turnaround 30 (the sign-off's bench), and a LANES = 8
copy of the patched RTL gave 16,286 cycles at four iterations in the
workload run and 20,221 at five in the tilt run, 3,935 an iteration, with a
turnaround of 29, both matching the model.

Layout
------

Synthesis of the patched copy with release 1.6's choices file: 300 of 328
operators follow it, effort 2 stands (effort 3 rates 5.8% worse), and the
netlist has 82,446 cells and 15,328 registers (release 1.7: 81,941 and
15,308), with an estimated miss of 84 ps at 909 ps. Attempt 1 at both
grades ran to GDS without a change to the flow.

.. list-table:: Attempt 1, flow figures (working build), against release 1.7's
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1,100 MHz, 1.7
     - 1,100 MHz, 1.8
     - 1,200 MHz, 1.7
     - 1,200 MHz, 1.8
   * - placement setup (ps)
     - +42.2
     - +43.2
     - +12.2
     - +19.6
   * - clock tree setup (ps)
     - +16.9
     - +15.1
     - -0.6
     - +7.3
   * - routed setup, before the ECO stage (ps)
     - +19.0
     - +30.7
     - -0.8
     - +23.6
   * - final setup SS / hold FF (ps)
     - +19.0 / +13.2
     - +15.5 / +13.5
     - +15.6 / +13.4
     - +16.0 / +13.0
   * - placed cells, final
     - 90,899
     - 91,287
     - 90,668
     - 90,652

The 1,200 MHz figures of release 1.7 in this table are those of its
attempt 2 up to the routed stage and of attempt 3 at the end. The sign-off's
timing group on the working build (``--only timing``) gave +15.4 ps setup
and +13.5 ps hold at 1,100 MHz, and +16.0 ps and +13.0 ps at 1,200 MHz, all
its checks passing.

The global router's last report lists 4,089 overflowing tracks at 1,100 MHz
and 2,559 at 1,200 MHz (release 1.7: 2,492 and 3,331). At 1,100 MHz the
first pass gave 4,245, of which 3,879 on M6, and the tightest area lies at
(119.7, 185.8) um, in the macro row; the congestion picture has
the demand over and below the macro row, as in release 1.7's. Detailed
routing ends with 0 violations at both grades. Why the 1,100 MHz count rose
was not looked into.

Release runs
------------

``make signoff`` with ``--record`` at both levels in a clean clone of
48cf4bc, with an empty HOME, took 91 min and ended with status 0: SIGNOFF
PASS at both levels (29 passed each; faults 16 of 16, goals 7 of 7) and
every own check passed at both grades. Both final DEFs are byte-identical
to the working build's (3fe95bf7... at 1,100 MHz, c4e3abd0... at 1,200
MHz). ``--release`` in the recording clone, each
level with an output folder of its own so that the recording run's reports
stayed for the own checks, gave SIGNOFF PASS with nothing open at both
levels (30 passed each; 26 min 12 s at 1,100 MHz, 20 min 29 s at 1,200 MHz). The
last lines::

    SIGNOFF PASS huntsman_wfr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS huntsman_wfr_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Release figures (recording run, clean clone of 48cf4bc), against release 1.7's
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - 1,100 MHz, 1.7
     - 1,100 MHz, 1.8
     - 1,200 MHz, 1.7
     - 1,200 MHz, 1.8
   * - setup SS (TT, FF), ps
     - +19.1 (+157.2, +214.7)
     - +15.4 (+160.2, +218.5)
     - +15.5 (+119.8, +168.3)
     - +16.0 (+112.7, +157.8)
   * - hold FF / TT / SS, ps
     - +13.2 / +21.3 / +35.6
     - +13.5 / +22.8 / +36.2
     - +13.4 / +19.6 / +28.1
     - +13.0 / +17.7 / +24.5
   * - shift setup SS, ps
     - +791.9
     - +782.0
     - +682.0
     - +701.4
   * - power, mW (goal 66.0 / 75.0)
     - 63.9
     - 63.5
     - 68.4
     - 68.3
   * - IR drop
     - 1.09%
     - 1.18%
     - 1.56%
     - 1.64%
   * - cell area at the floorplan / after repair, um2
     - 11,346.4 / 12,335
     - 11,400.2 / 12,329
     - 11,346.4 / 12,252
     - 11,400.2 / 12,218
   * - repair and hold buffers (limit 9,000 / 10,000)
     - 7,831 (7,071, 760)
     - 7,220 (6,558, 662)
     - 6,905 (5,929, 976)
     - 7,093 (6,245, 848)
   * - SLVT share
     - 1.5%
     - 1.5%
     - 17.7%
     - 21.8%
   * - insertion core / lite, skew core, ps
     - 325 / 292, 45
     - 331 / 303, 52
     - 319 / 281, 52
     - 313 / 285, 45
   * - cells synthesized / placed
     - 81,941 / 90,899
     - 82,436 / 91,287
     - 81,941 / 90,668
     - 82,436 / 90,652
   * - spare groups, farthest register, um
     - 33, 34.2
     - 31, 36.0
     - 32, 35.5
     - 33, 32.2
   * - coverage lines / branches, mutants all / control
     - 98.4 / 96.8, 93.3 / 80.0
     - 98.2 / 96.6, 93.3 / 80.0
     - 98.4 / 96.8, 93.3 / 75.0
     - 98.2 / 96.6, 93.3 / 80.0
   * - reset bits unknown (RTL)
     - 0 of 1,082
     - 0 of 1,096
     - 0 of 1,082
     - 0 of 1,096

Both grades have DRC and router violations 0, scan of 8 chains (1,919 to
1,920 flops at 1,100 MHz, 1,920 to 1,921 at 1,200 MHz), 0 of 907 lite clock
edges too close, the view checks, pins and ``lef-equal`` passing, and the
sign-off's ``rtl`` and ``equiv`` against the patched RTL. The same six
mutants survive at both grades as in release 1.7's run at 1,100 MHz. The
spare groups moved with the placement (31 and 33 against 33 and 32), both
over the limit of 20. CI (``.ci/run``) on a clean clone of 56bf1e6 with an
empty HOME passed in 18 min 50 s, beside the 1,100 MHz ``--release`` run:
the model's 15 tests, the function checks (lock, design, bench, coverage,
mutants), the lite reset entry bench and its run on release 1.3's RTL,
which fails as it must, the reset proof and run with their fault runs, both
grades' placements with ``--early`` and the floorplan check, and the placed
netlist EQUIVALENT to the patched RTL. The commits after 48cf4bc change
documents only.

The layout pictures are ``release-1.8-layout.png`` and
``release-1.8-congestion.png`` (1,100 MHz) and the same with ``-1200-``,
from ``make run-pictures`` on the working build, whose final DEFs equal the
recording clone's.

Not run or not checked
----------------------

- The step search and the cost study run on the model only. The bench plays
  two of the four cases, unstalled, and its own check covers only the frame
  right after each step; the match with the unclamped solve is the model
  test's alone.
- The bounds are exact only up to rounding: F2.r's takes the stored r as
  at most ``2^l`` and ``tq`` after its rounding as at most ``2^q``, and
  F0.r's takes ``A x`` as the last frame's b less its last residual, which
  the rounding of x and of r in each iteration moves by a few units. How
  close the cases came to a clamp was not measured, and no proof covers
  the rounding.
- ``stalls +seed=2`` now uses 614,188 of its 700,000-cycle watchdog, and
  ``steps`` 648,694.
