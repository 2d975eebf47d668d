# Huntsman-WFR timing view and constraints of the final database, one corner a session

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

# With several corners loaded, a fast view takes the slow clock to
# output, so each session loads its own corner alone.
set corner $::env(VIEW_CORNER)
open_stage final [list $corner]
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC) -as_written
set_propagated_clock [all_clocks]
read_spef [stage_file final $corner.spef]

report_worst_slack -max
report_worst_slack -min
if {[info exists ::env(VIEW_LIBERTY)]} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIBERTY)
}
if {[info exists ::env(VIEW_CONSTRAINTS)]} {
    write_sdc $::env(VIEW_CONSTRAINTS)
}
