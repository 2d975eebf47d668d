# Huntsman-WFR final database: fill, checks, netlist, parasitics and abstract

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

open_stage eco $timing_corners
set ::clock_tree_built 1

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# routing and antenna checks
detailed_route -check_only -output_drc $results_dir/final/drc.rpt
set violations [route_violations $results_dir/final/drc.rpt]
set antennas [check_antennas -report_file $results_dir/final/antenna.rpt]
puts "final: $violations routing violations, $antennas antenna violations"

save_stage final
write_verilog -remove_cells $physical_cells [stage_file final v]

# abstract
write_abstract_lef -bloat_occupied_layers [stage_file final lef]

# parasitics
#
# The kit has one set of extraction rules, so the slow and fast files
# carry the same values and differ only by name.
set spef [stage_file final [lindex $timing_corners 0].spef]
extract_for_timing $spef [stage_file final def]
foreach corner [lrange $timing_corners 1 end] {
    file copy -force $spef [stage_file final $corner.spef]
}

# The constraints take each port budget from a register whose clock arrives
# at the mean, chosen when they are read, so they follow the parasitics, as
# in the sign-off.
read_constraints $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# checks
check_macros {R180 MX}
check_supplies
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/final/electrical.rpt
report_clock_tree $results_dir/final/clocks.rpt
report_stage final
if {$violations > 0 || $antennas > 0} {
    error "final: $violations routing and $antennas antenna violations"
}
