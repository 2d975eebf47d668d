# Huntsman-WFR release 1.6, the 1,200 MHz grade: the patched sources of the
# 1,100 MHz grade laid out afresh; the grade's limits are included. make
# writes the design description and both modes' constraints at the grade's
# period (mk/grade.mk).
include = "signoff/huntsman_wfr_1200.limits.toml"
design = "build/huntsman_wfr_1200/src/design.json"

[files]
synth = "build/huntsman_wfr_eco/synth/huntsman_wfr.v"
def = "build/huntsman_wfr_1200/final/huntsman_wfr.def"
gds = "build/huntsman_wfr_1200/final/huntsman_wfr.gds"

# modes
[[mode]]
name = "func"
sdc = ["build/huntsman_wfr_1200/constraints/huntsman_wfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/huntsman_wfr_1200/constraints/huntsman_wfr_shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# AXI4-Lite transfers around the entry and the end of a lite reset
[[extra_bench]]
top = "lite_reset_entry_tb"
files = ["build/huntsman_wfr_eco/src/tb/lite_reset_entry_tb.sv", "tb/models/ICGx2_ASAP7_75t_L.sv", "tb/models/fakeram_256x128.v"]
timescale = "1ns/1ps"
plusargs = ["+test=sweep", "+test=fall_edges", "+test=write_response", "+test=read_pending", "+test=core_reset", "+test=short_pulse", "+test=status_clear", "+test=first_access"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each reaching only the first stage of its two-flop synchronizer on the free-running core clock"

# inputs that no register reads
[[allow]]
what = "unread_input"
names = [
    "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
    "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
]
reason = "every writable field lies in bits 3:0 (the iteration count of CONTROL and the clear bits of STATUS), so write data bits 31:4 and the strobes of bytes 1 to 3 are reserved and ignored, as the interface's register table states"

# faults of the grade
#
# The fix of release 1.4 reverted in the patched copy. The lite reset entry
# bench is an extra bench, which the bench check does not run, so its own
# check judges it.
[[fault]]
name = "eco_fix_reverted"
patch = "tests/faults/eco_fix_reverted.patch"
build = "make eco-sources"
command = "make eco-lite-reset-entry"
says = "lite_reset_entry: FAIL"

# The own checks run with the layout databases marked old (make -o), so that
# a copy whose sources look newer than its build never redoes a stage.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_def.py build/huntsman_wfr_1200/place/huntsman_wfr.def build/huntsman_wfr_1200/place/huntsman_wfr.def"
command = "make GRADE=1200 -o build/huntsman_wfr_1200/place/huntsman_wfr.odb check-floorplan"
says = "FAIL  scan chains"
needs = ["build/huntsman_wfr_1200/floorplan/huntsman_wfr.def", "build/huntsman_wfr_1200/place/huntsman_wfr.def"]

[[fault]]
name = "missing_m9_strap"
build = "python3 tests/faults/drop_m9_strap.py --x 113.7 build/huntsman_wfr_1200/floorplan/huntsman_wfr.def build/huntsman_wfr_1200/floorplan/huntsman_wfr.def && python3 tests/faults/drop_m9_strap.py --x 113.7 build/huntsman_wfr_1200/place/huntsman_wfr.def build/huntsman_wfr_1200/place/huntsman_wfr.def"
command = "make GRADE=1200 -o build/huntsman_wfr_1200/place/huntsman_wfr.odb check-floorplan"
says = "FAIL  M9 over macros"
needs = ["build/huntsman_wfr_1200/floorplan/huntsman_wfr.def", "build/huntsman_wfr_1200/place/huntsman_wfr.def"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/slvt_def.py build/huntsman_wfr_1200/final/huntsman_wfr.def build/huntsman_wfr_1200/final/huntsman_wfr.def"
command = "make GRADE=1200 -o build/huntsman_wfr_1200/floorplan/huntsman_wfr.odb -o build/huntsman_wfr_1200/place/huntsman_wfr.odb -o build/huntsman_wfr_1200/final/huntsman_wfr.odb design-figures"
says = "design_figures: FAIL"
needs = ["build/huntsman_wfr_1200/floorplan/huntsman_wfr.def", "build/huntsman_wfr_1200/place/huntsman_wfr.def", "build/huntsman_wfr_1200/final/huntsman_wfr.def"]

# The grade's goals, set before its first layout run (the plan, section
# Speed grade). Power is release 1.4's 66.9 mW at 1,200 MHz with room for
# the Vt mix and sizing.
[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.010
