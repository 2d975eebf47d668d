# Huntsman-WFR placement: global placement, scan chains, legalization and repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl
source $flow_dir/huntsman_wfr/scan.tcl
source $flow_dir/huntsman_wfr/spares.tcl

open_stage floorplan ss
read_constraints $::env(DESIGN_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
set_dont_use $repair_dont_use

# global placement
#
# The placer's own repair passes are left out. Kept, they added about
# 11,000 buffers before the cells had their places, most of which the
# repair after placement would not have needed.
global_placement -timing_driven -density $placement_density -keep_resize_below_overflow 0

# spare cells
place_spare_cells

# scan chains
stitch_scan_chains
spare_flops_touch 0
hold_scan_outputs

# The scan enable and the new chain nets get their buffers here, with the
# rest of the electrical repair.
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# timing
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# congestion
global_route -allow_congestion -verbose
estimate_parasitics -placement

# checks
check_endpoints $results_dir/place/unconstrained.rpt
check_macros {R180 MX}
check_supplies
report_stage place
save_stage place -netlist
