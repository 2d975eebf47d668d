# Huntsman-WFR 1,200 MHz grade (release 1.5): the settings that differ from
# the 1,100 MHz grade's in setup.tcl, each with its reason. The outline,
# pins, power grid, macro row, scan and spare cells are release 1.4's.

# The grade's core period; the constraints that make writes for the grade
# must match it.
set core_period_ps 833

# The Vt swap after routing takes every path under the setup target of the
# ECO stage, not only those that fail: at 833 ps the routed layout ends
# near +8 ps with no path failing, and the goal is +15 ps.
set eco_vt_target $eco_setup_target

# In release 1.6 the swap's fourth round still found 6 ends under the target
# and the layout ended at +14.0 ps, with SLVT at 3.0% against the cap, so the
# swap gets rounds until no end is left under the target or the cap stops it.
set eco_vt_rounds 8

# At 833 ps release 1.7's netlist took 10,007 repair buffers with repair
# held to LVT and RVT (10,610 with hold buffers, against the grade's limit
# of 10,000), while SLVT stayed at 2.1% against the grade's aim of 20%. So
# the grade's setup repair may also size into SLVT, and the ECO stage's cap
# still holds the share.
set repair_dont_use {INVxp*_ASAP7* HB*_ASAP7*}
