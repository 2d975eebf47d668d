# Huntsman-WFR metal-only ECO: the final database from the spliced layout
#
# As the block's final stage, without fill, which the layout already has.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

set_thread_count $thread_count
read_physical_views
read_timing_views $timing_corners
read_def $results_dir/final/work/spliced.def
set ::clock_tree_built 1
check_placement -verbose

# routing and antenna checks over the whole layout
detailed_route -check_only -output_drc $results_dir/final/drc.rpt
set violations [route_violations $results_dir/final/drc.rpt]
set antennas [check_antennas -report_file $results_dir/final/antenna.rpt]
puts "metal eco: $violations routing violations, $antennas antenna violations"

save_stage final
write_verilog -remove_cells $physical_cells [stage_file final v]

# abstract
write_abstract_lef -bloat_occupied_layers [stage_file final lef]

# parasitics, one file for both corners as in the final stage
set spef [stage_file final [lindex $timing_corners 0].spef]
extract_for_timing $spef [stage_file final def]
foreach corner [lrange $timing_corners 1 end] {
    file copy -force $spef [stage_file final $corner.spef]
}
read_constraints $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# checks
check_macros {R180 MX}
check_supplies
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/final/electrical.rpt
report_clock_tree $results_dir/final/clocks.rpt
report_stage final

# the changed endpoint and the paths through the spare
set spare_paths $results_dir/final/eco_paths.rpt
set gate_hold_d [get_pins -of_objects [get_nets eco_lite_gate_hold_d] -filter "direction == input"]
file delete $spare_paths
foreach side {max min} {
    report_checks -path_delay $side -to $gate_hold_d -group_path_count 2 -endpoint_path_count 2 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $spare_paths
    report_checks -path_delay $side -to $gate_hold_d -digits 1
}
if {$violations > 0 || $antennas > 0} {
    error "metal eco: $violations routing and $antennas antenna violations"
}
