# Huntsman-WFR release 1.6, the 1,100 MHz grade: release 1.3's RTL with the
# patches in eco/, which make applies to a copy (mk/eco.mk), laid out
# afresh; the specification's limits are included.
include = "signoff/huntsman_wfr.limits.toml"
design = "build/huntsman_wfr_eco/src/design.json"

[files]
synth = "build/huntsman_wfr_eco/synth/huntsman_wfr.v"
def = "build/huntsman_wfr/final/huntsman_wfr.def"
gds = "build/huntsman_wfr/final/huntsman_wfr.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/huntsman_wfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huntsman_wfr_shift.sdc"]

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

# faults of this block, planted in rtl/ and carried into the patched copy
[[fault]]
patch = "tests/faults/stall_gate_late.patch"
build = "make eco-sources"
fails = "bench"

# The fault shows only from a power-up state: every testbench run passes
# with it. Gate-level runs from random starts caught it on release 1.0's
# netlist but from none of the three fixed starts on release 1.2's, so the
# four-state reset run, which starts from all-unknown, is its check, and the
# proof below catches it too.
[[fault]]
name = "datapath_gate_no_reset"
patch = "tests/faults/datapath_gate_no_reset.patch"
build = "make eco-sources"
command = "make reset-x-sim-rtl"
says = "reset_x_sim: FAIL"

[[fault]]
name = "datapath_gate_no_reset_proof"
patch = "tests/faults/datapath_gate_no_reset.patch"
build = "make eco-sources"
command = "make gate-reset-proof"
says = "gate_reset_proof: FAIL"

[[fault]]
patch = "tests/faults/lite_phase_through_reset.patch"
build = "make eco-sources"
fails = "bench"

# A macro gate held open changes no result, only power, so the testbench
# catches it through the assertion on each gated clock's enable.
[[fault]]
patch = "tests/faults/macro_gate_open.patch"
build = "make eco-sources"
fails = "bench"

# The lite reset entry bench is an extra bench, which the bench check does
# not run, so its own check judges these two.
[[fault]]
name = "short_reset_reopens"
patch = "tests/faults/short_reset_reopens.patch"
build = "make eco-sources"
command = "make lite-reset-entry"
says = "lite_reset_entry: FAIL"

[[fault]]
name = "status_clear_twice"
patch = "tests/faults/status_clear_twice.patch"
build = "make eco-sources"
command = "make lite-reset-entry"
says = "lite_reset_entry: FAIL"

# The mends of releases 1.6 and 1.7 undone in part, in the patches that make
# applies to the copy: the slope port's ready without the reset, and the
# exponent rule without its floors, with b's old headroom, or with a lead
# that never follows the residual.
[[fault]]
name = "slope_ready_through_reset"
patch = "tests/faults/slope_ready_through_reset.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
name = "lead_floor_lost"
patch = "tests/faults/lead_floor_lost.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
name = "b_headroom_fourteen"
patch = "tests/faults/b_headroom_fourteen.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
name = "lead_not_followed"
patch = "tests/faults/lead_not_followed.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
name = "ended_lead_lost"
patch = "tests/faults/ended_lead_lost.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
name = "alpha_bound_lost"
patch = "tests/faults/alpha_bound_lost.patch"
build = "make eco-sources"
fails = "bench"

# The own checks run with the layout databases marked old (make -o), so that
# a copy whose sources look newer than its build never redoes a stage.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_def.py build/huntsman_wfr/place/huntsman_wfr.def build/huntsman_wfr/place/huntsman_wfr.def"
command = "make -o build/huntsman_wfr/place/huntsman_wfr.odb check-floorplan"
says = "FAIL  scan chains"
needs = ["build/huntsman_wfr/floorplan/huntsman_wfr.def", "build/huntsman_wfr/place/huntsman_wfr.def"]

[[fault]]
name = "missing_m9_strap"
build = "python3 tests/faults/drop_m9_strap.py --x 113.7 build/huntsman_wfr/floorplan/huntsman_wfr.def build/huntsman_wfr/floorplan/huntsman_wfr.def && python3 tests/faults/drop_m9_strap.py --x 113.7 build/huntsman_wfr/place/huntsman_wfr.def build/huntsman_wfr/place/huntsman_wfr.def"
command = "make -o build/huntsman_wfr/place/huntsman_wfr.odb check-floorplan"
says = "FAIL  M9 over macros"
needs = ["build/huntsman_wfr/floorplan/huntsman_wfr.def", "build/huntsman_wfr/place/huntsman_wfr.def"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/slvt_def.py build/huntsman_wfr/final/huntsman_wfr.def build/huntsman_wfr/final/huntsman_wfr.def"
command = "make -o build/huntsman_wfr/floorplan/huntsman_wfr.odb -o build/huntsman_wfr/place/huntsman_wfr.odb -o build/huntsman_wfr/final/huntsman_wfr.odb design-figures"
says = "design_figures: FAIL"
needs = ["build/huntsman_wfr/floorplan/huntsman_wfr.def", "build/huntsman_wfr/place/huntsman_wfr.def", "build/huntsman_wfr/final/huntsman_wfr.def"]

# Targets that the sign-off measures. Power is held near what release 1.3
# reached (64.0 mW), so that a regression shows. The standard-cell area, the
# repair and hold buffers and the spare groups are own checks (make
# recovery-figures and make spare-cells).
[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# the outline of release 1.2 at 53%: die 254.988 x 196.290 um
[[goal]]
figure = "die_area_um2"
max = 50053
