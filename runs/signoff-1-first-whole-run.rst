First whole sign-off run
========================

The sign-off command ran in full (both modes, slow, typical and fast
corners) on the second layout of the first pass (RTL 9db4ab8, the layout
flow as later committed in 831d0f3), with ``-j 6``, in 71 minutes. It
ended SIGNOFF FAIL with 27 checks passed and two failed:

::

  FAIL  structure    6 of 7 items passed
        fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input":
             s_axil_wstrb[1], s_axil_wstrb[2], s_axil_wstrb[3]
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for huntsman_wfr: run once with --record, and commit it

Every writable field of the register map lies in byte 0, so the other byte
strobes are reserved, as are the write data bits outside the fields. They
are now listed under ``[[allow]]`` with that reason. The record check needs
a committed ``runs/signoff.csv``, which the release run writes with
``--record``. No design change followed from this run.

An attempt before it, on the first layout, was stopped after 22 minutes
because the flow overwrote the final database under it. It had found the
unread write data bits and a shift-mode reset crossing entry that matched
nothing, which was removed.

Figures of the run (report.json):

================================ ==================================
figure                           value
================================ ==================================
setup slack, SS / TT / FF        +21.8 / +160.6 / +213.4 ps
hold slack, FF / TT / SS         +13.6 / +22.6 / +35.4 ps
setup slack in shift, SS         +812 ps
clock latency (mean arrival, SS) 270 ps
clock skew                       34.9 ps
port skew                        11.7 ps
clock slew (TT)                  47.1 ps
power, workload                  96.6 mW (61.3 mW of it in the macros)
static IR drop                   1.77% (11.2 mV)
placed cells / synthesized       93,137 / 79,466
die                              261.468 x 200.880 um (52,524 um2)
utilisation, placed              55.5%
wire length                      905,760 um, M2 to M7
router and DRC violations        0 and 0
coverage, lines / branches       98.4% / 97.1%
mutants caught, all / control    86.7% / 75.0%
bench latency / turnaround       27,966 / 30 cycles
================================ ==================================

The IR figure rests on the macro's Liberty and the 3 mW a macro that the
specification sets, and slack on paths through the macros rests on its
typical-only view; the command notes both as estimates. The ``rtl`` check
proved 46,169 of 47,500 compare points and left 1,331 (the lanes' product
registers) to 20,000 random cycles. DRC ran the kit's deck with no marker
beyond a stock block's.
