# Huntsman-WFR parasitics: a saved DEF extracted as the sign-off extracts it
#
# The routed stages and the hand-off views read these files. On the final DEF
# of release 1.2's third release run, the router's own extraction gave 148.0 pF
# over all nets and this one 136.6 pF, equal to the sign-off's, and the router
# gives the same 148.0 pF in a fresh session. So this script runs in OpenROAD.
#
# Settings from the environment:
#   PARASITICS_DEF   the layout
#   PARASITICS_SPEF  corner=path pairs; the kit has one set of extraction
#                    rules, so every corner's file carries the same values

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

foreach name {PARASITICS_DEF PARASITICS_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "parasitics: no $name"
    }
}
if {![file isfile $::env(PARASITICS_DEF)]} {
    error "parasitics: no layout $::env(PARASITICS_DEF)"
}

set_thread_count $thread_count
read_physical_views
# The Liberty files give the units in which the kit's wire values are read.
read_timing_views ss
read_def $::env(PARASITICS_DEF)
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
        error "parasitics: cut layer [$layer getName] has no resistance"
    }
    puts [format "parasitics: %s %.1f ohm a cut" [$layer getName] $ohms]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach pair $::env(PARASITICS_SPEF) {
    lassign [split $pair =] corner path
    if {$path eq ""} {
        error "parasitics: '$pair' is not corner=path"
    }
    write_spef $path
    puts "parasitics: $corner $path"
}
