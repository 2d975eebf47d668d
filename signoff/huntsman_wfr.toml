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

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops load their scan inputs, so neither reset pin reaches a flop; both resets stay inactive during shift"
