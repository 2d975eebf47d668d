# Huntsman-WFR release 1.4, the metal-only ECO on release 1.3's routed database;
# the specification's limits are included
include = "signoff/huntsman_wfr.limits.toml"
design = "build/huntsman_wfr_eco/src/design.json"

[files]
synth = "build/huntsman_wfr_eco/synth/huntsman_wfr.v"
def = "build/huntsman_wfr_eco/final/huntsman_wfr.def"
gds = "build/huntsman_wfr_eco/final/huntsman_wfr.gds"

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

# what the ECO may change
#
# The change is one spare AO22 of group g02 reconnected, four nets rerouted
# on M2 to M4 with pin access from M1 (the plan, section Clocking, lite
# clock at a lite reset). Every cell and the clock tree stay, and so do the
# wires and vias from M5 up.
[frozen]
start = "build/huntsman_wfr/final/huntsman_wfr.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: the divider's gate hold takes lite_hold and not lite_toggle through a spare AO22 that was placed in release 1.3"

# The ECO's size, from the plan before its first run: no cell changed, and
# the four nets that the AO22 joins (the net that drove the gate hold's D,
# the toggle's QN, the group's tie and the new net on D).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4

# the block's targets, as release 1.3 holds them
[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "die_area_um2"
max = 50053

# The fix reverted in the patch. The lite reset entry bench is an extra
# bench, which the bench check does not run, so its own check judges it.
[[fault]]
name = "eco_fix_reverted"
patch = "tests/faults/eco_fix_reverted.patch"
build = "make eco-sources"
command = "make eco-lite-reset-entry"
says = "lite_reset_entry: FAIL"
