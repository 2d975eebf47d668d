# Huntsman-WFR sign-off configuration; the specification's limits are included
include = "signoff/huntsman_wfr.limits.toml"
design = "design.json"

[files]
synth = "build/huntsman_wfr/synth/huntsman_wfr.v"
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
names = ["s_axil_wdata", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every writable field lies in byte 0 (the iteration count and the STATUS clear bits), so the other write data bits and their byte strobes are reserved and ignored, as the interface's register table states"
