# Huntsman-WFR hand-off parasitics: the final DEF extracted by OpenROAD
#
# The router's own extraction of the final layout gives 7.8% more capacitance
# over all nets than OpenROAD's, with the same DEF, extraction rules and via
# resistances, and the sign-off extracts with OpenROAD. With the router's file,
# the handed-off functional constraints timed 10.6 ps less setup slack at SS
# than the sign-off; with this one, none (run record Release 1.2, hand-off
# parasitics). The layout stages keep the router's extraction, which is the
# more pessimistic for setup. Only the hand-off views and the checks of them
# read these files.
#
# Settings from the environment:
#   HANDOFF_DEF   the final layout
#   HANDOFF_SPEF  corner=path pairs; the kit has one set of extraction rules,
#                 so every corner's file carries the same values

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

foreach name {HANDOFF_DEF HANDOFF_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff parasitics: no $name"
    }
}
if {![file isfile $::env(HANDOFF_DEF)]} {
    error "handoff parasitics: no layout $::env(HANDOFF_DEF)"
}

set_thread_count $thread_count
read_physical_views
# The Liberty files give the units in which the kit's wire values are read.
read_timing_views ss
read_def $::env(HANDOFF_DEF)
source $platform_dir/setRC.tcl

# The technology LEF gives the cuts no resistance; the kit's wire values set
# them. A cut that signal wires use (V1 up to the top signal layer) left at
# zero stops the run.
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT" || [$layer getName] eq "V0"} {
        continue
    }
    if {[[$layer getUpperLayer] getRoutingLevel] > $top_level} {
        continue
    }
    set ohms [$layer getResistance]
    if {!($ohms > 0)} {
        error "handoff parasitics: cut layer [$layer getName] has no resistance"
    }
    puts [format "handoff parasitics: %s %.1f ohm a cut" [$layer getName] $ohms]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach pair $::env(HANDOFF_SPEF) {
    lassign [split $pair =] corner path
    if {$path eq ""} {
        error "handoff parasitics: '$pair' is not corner=path"
    }
    write_spef $path
    puts "handoff parasitics: $corner $path"
}
