Runs
====

One row per run that decided something; each has a record in this folder.
Slack is at SS for setup and at FF for hold, in ps. Area is standard cells
without taps and fill, in um2.

================================= ============ ====== ====== ====== ========== ===== ======== ========
run                               stage        WNS    TNS    hold   overflow   DRC   area     cells
================================= ============ ====== ====== ====== ========== ===== ======== ========
synth-1, 8 lanes                  synthesis    -40    n/a    n/a    n/a        n/a   18,174   131,904
synth-2, 4 lanes                  synthesis    +2     0      n/a    n/a        n/a   11,175   78,349
layout-1, place 1                 placement    -57.6  -6,023 ideal  0          n/a   13,037   89,189
layout-1, place 2 (9db4ab8)       placement    +39.4  0      ideal  0          n/a   13,330   88,580
layout-1, final 2 (9db4ab8)       final        +14.8  0      +12.8  0          0     13,768   93,137
signoff-1, whole run on final 2   sign-off     +21.8  0      +13.6  0          0     13,768   93,137
signoff-2, release (857540c)      sign-off     +21.8  0      +13.6  0          0     13,768   93,137
pdn-1, fixed grid (release RTL)   final        +9.8   0      +2.0   0          0     n/a      92,739
pdn-1, fixed grid + M8, not kept  final        +12.0  0      +9.2   0          0     n/a      90,956
layout-2, first (frozen RTL)      global route -20.1  n/a    n/a    n/a        n/a   n/a      n/a
layout-2, final (82ac25b)         final        +14.0  0      +12.8  0          0     13,786   94,533
signoff-3, closure (d8eb997)      sign-off     +24.8  0      +12.6  0          0     13,786   94,533
release-1.0 (be53a25)             sign-off     +24.8  0      +12.6  0          0     13,786   94,533
release-1.1, first ECO, dropped   ECO final    +14.8  0      +12.8  0          0     13,788   94,570
release-1.1, ECO (97b9790)        sign-off     +24.8  0      +12.6  0          0     13,789   94,575
release-1.2, first full run       sign-off     +25.9  0      +8.6   0          0     n/a      n/a
release-1.2, C flops at x1, no    sign-off     +25.0  0      +10.0  0          0     n/a      n/a
release-1.2, fanout 64 + RVT      sign-off     +17.9  0      +14.1  0          0     n/a      90,123
release-1.2, first (1501fe9)      sign-off     +22.4  0      +13.9  0          0     12,330   90,128
release-1.2, second (ffaf843)     sign-off     +27.3  0      +14.1  0          0     12,410   90,711
release-1.2, RVT tolerance        sign-off     +18.1  0      +14.1  0          0     n/a      90,705
release-1.2, third (887bb81)      sign-off     +18.1  0      +14.1  0          0     12,409   90,705
release-1.3, gated, ICGx5 macros  sign-off     +10.6  0      +14.0  0          0     n/a      n/a
release-1.3, slew 50, -30 at GRT  sign-off     +21.7  0      +13.7  0          0     n/a      n/a
release-1.3, flow as in sign-off  sign-off     +15.6  0      +14.4  0          0     n/a      n/a
release-1.3, first (d40dc63)      sign-off     +16.3  0      +13.5  0          0     12,367   89,521
release-1.3, record (65d359a)     sign-off     +15.9  0      +13.4  0          0     12,359   89,602
release-1.3 (83732a1)             sign-off     +15.9  0      +13.4  0          0     12,359   89,602
release-1.4, ECO trial, work copy sign-off     +15.9  0      +13.4  0          0     12,359   89,602
release-1.4, ECO record (7d1a71f) sign-off     +15.9  0      +13.4  0          0     12,359   89,602
release-1.4 (7cb6d52)             sign-off     +15.9  0      +13.4  0          0     12,359   89,602
release-1.5, attempt 1            final        +7.7   0      +13.4  0          0     12,759   95,070
release-1.5, attempt 2, partial   sign-off     +16.1  0      +13.4  0          0     12,760   95,072
release-1.5, attempt 3, skew 20   clock tree   +0.4   0      +7.4   n/a        n/a   12,641   94,069
release-1.5, attempt 4, useful    clock tree   +2.4   0      +7.4   n/a        n/a   12,514   93,176
release-1.5, record 1 (d279fbc)   sign-off     +16.1  0      +13.4  0          0     12,760   95,072
release-1.5, record (d279fbc)     sign-off     +16.1  0      +13.4  0          0     12,760   95,072
release-1.5 (43eb437)             sign-off     +16.1  0      +13.4  0          0     12,760   95,072
release-1.5, --release (43eb437)  sign-off     +16.1  0      +13.4  0          0     12,760   95,072
release-1.6, 1,100 attempt 1      global route -33.0  n/a    n/a    n/a        n/a   n/a      n/a
release-1.6, 1,200 attempt 1      global route -54.1  n/a    n/a    n/a        n/a   n/a      n/a
release-1.6, 1,100 attempt 3      sign-off     +15.6  0      +12.7  0          0     12,650   94,098
release-1.6, 1,200 attempt 3      final        +14.0  0      +13.3  0          0     12,935   97,133
release-1.6, 1,200 attempt 4      final        +15.6  0      +13.3  0          0     12,935   97,133
release-1.6, 1,100 attempt 4      final        +16.2  0      +13.4  0          0     12,566   94,502
release-1.6, 1,200 attempt 5      final        +15.6  0      +13.3  0          0     12,896   96,920
release-1.6, 1,200 trial -15 ps   global route -40.3  n/a    n/a    n/a        n/a   n/a      n/a
release-1.6, 1,200 trial no buf   global route -47.5  n/a    n/a    n/a        n/a   n/a      n/a
release-1.6, 1,200 attempt 6      final        +16.3  0      +13.1  0          0     12,847   96,282
release-1.6, 1,100 attempt 5      final        +16.8  0      +13.0  0          0     12,617   94,452
release-1.6, 1,100 rec (05a279a)  sign-off     +16.9  0      +13.0  0          0     12,617   94,452
release-1.6, 1,200 rec (05a279a)  sign-off     +16.3  0      +13.1  0          0     12,847   96,282
release-1.6, 1,100 rel (f31e120)  sign-off     +16.9  0      +13.0  0          0     12,617   94,452
release-1.6, 1,200 rel (f31e120)  sign-off     +16.3  0      +13.1  0          0     12,847   96,282
release-1.7, 1,100 attempt 1      final        +15.5  0      +13.5  n/a        0     12,395   89,727
release-1.7, 1,200 attempt 1      global route -56.1  n/a    n/a    n/a        n/a   n/a      n/a
release-1.7, 1,200 trial choices  placement    +12.2  0      ideal  n/a        n/a   12,555   93,384
release-1.7, 1,100 attempt 2      final        +19.0  0      +13.2  2,492      0     12,335   90,899
release-1.7, 1,200 attempt 2      final        +15.5  0      +13.5  2,789      0     12,797   95,406
release-1.7, 1,100 rec (4055ead)  sign-off     +19.1  0      +13.2  2,492      0     12,335   90,899
release-1.7, 1,200 rec (4055ead)  sign-off     +15.6  0      +13.5  2,789      0     12,797   95,406
release-1.7, 1,100 rel (4055ead)  sign-off     +19.1  0      +13.2  2,492      0     12,335   90,899
release-1.7, 1,200 attempt 3      final        +15.6  0      +13.4  3,331      0     12,252   90,668
release-1.7, 1,100 rec (43716e8)  sign-off     +19.1  0      +13.2  2,492      0     12,335   90,899
release-1.7, 1,200 rec (43716e8)  sign-off     +15.5  0      +13.4  3,331      0     12,252   90,668
release-1.7, 1,200 rel (43716e8)  sign-off     +15.5  0      +13.4  3,331      0     12,252   90,668
release-1.8, 1,100 attempt 1      final        +15.5  0      +13.5  4,089      0     12,329   91,287
release-1.8, 1,200 attempt 1      final        +16.0  0      +13.0  2,559      0     12,218   90,652
release-1.8, 1,100 rec (48cf4bc)  sign-off     +15.4  0      +13.5  4,089      0     12,329   91,287
release-1.8, 1,200 rec (48cf4bc)  sign-off     +16.0  0      +13.0  2,559      0     12,218   90,652
release-1.8, 1,100 rel (48cf4bc)  sign-off     +15.4  0      +13.5  4,089      0     12,329   91,287
release-1.8, 1,200 rel (48cf4bc)  sign-off     +16.0  0      +13.0  2,559      0     12,218   90,652
================================= ============ ====== ====== ====== ========== ===== ======== ========

Records: synth-1-lanes.rst (the lane count), layout-1-first-pass.rst (the
first placements, clock tree and routing), signoff-1-first-whole-run.rst
(the first whole sign-off), signoff-2-release.rst (the release run, SIGNOFF
PASS), pdn-1-m8.rst (the power grid fix and the M8 trial),
layout-2-frozen-rtl.rst (the layouts of the review-case RTL),
signoff-3-closure.rst (the whole sign-off at the frozen outline),
release-1.0.rst (release 1.0), release-1.1.rst (the lite reset ECO on
release 1.0, with the fault it removes and its first versions) and
release-1.2.rst (area and power recovery, new outline, spare cells; its
rows are sign-off runs of slack and power but the three release runs,
whole ones; the first release run's hand-off views failed a check, the
second's release run failed on a fault that the gate-level runs no longer
caught, and the third is the release), and release-1.3.rst (the gated
macro and register clocks, the routed stages timed as the sign-off times,
and the four-state reset run; the first release run failed the pins and
joined-input hold checks, and the recording and release runs are of the
fixed layout), and release-1.4.rst (the metal-only ECO on release 1.3's
spares; its trial run failed only on mutants, whose flattened design the
bench's first probes could not reach, and on the record, which still held
release 1.1's ECO figures), and release-1.5.rst (the 1,200 MHz grade:
attempt 1 kept release 1.4's settings at 833 ps, attempt 2 swapped to SLVT
below the ECO stage's target, attempts 3 and 4 tried the tree for finding
M5 and were stopped after it; the first recording run failed only on its
faults, which could not copy the project to a full disk), and
release-1.6.rst (the mend of the slope port and the exponent rule, laid out
at both grades: attempts 1 stopped at global routes, where a path that only
the flow timed hid the real ones at 833 ps; attempts 3 to 6 closed the
scan outputs' timing, port buffers, the swap's rounds and the buffer
limits, and two trials at 833 ps were stopped at global routes), and
release-1.7.rst (the floors under the exponents, laid out at both grades:
attempt 1 took release 1.3's choices file and stopped at global routes at
833 ps, attempt 2 took release 1.6's and signed off, but its 1,200 MHz
grade had 10,610 repair and hold buffers against 10,000, and attempt 3 lets
that grade's setup repair take SLVT), and release-1.8.rst (bounds under the
floors of F0.r and F2.r, laid out at both grades in one attempt). Synthesis
slack is the synthesis estimate; ECO final is the ECO stage's own report.
