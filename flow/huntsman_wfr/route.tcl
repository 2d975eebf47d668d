# Huntsman-WFR routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

open_stage cts $timing_corners
set ::clock_tree_built 1
read_constraints $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
#
# The route stops here with an error while any global cell overflows.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations $route_congestion_rounds -verbose \
    -congestion_report_file $results_dir/route/congestion.rpt
estimate_parasitics -global_routing
report_clock_tree $results_dir/route/clocks_global.rpt

# repair on global routes
#
# The nets that a round of repair changes are routed again only at its end,
# and some take detours that cost tens of ps, so a second round repairs what
# the first left on its new routes.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $results_dir/route/congestion_repaired.rpt
    estimate_parasitics -global_routing
    set late_slack [lindex [corner_slack [lindex $timing_corners 0] max] 0]
    puts [format "repair round %d on global routes: setup slack %.1f ps" $round $late_slack]
    if {$late_slack >= 0} {
        break
    }
}

# hold on global routes, once the setup rounds are done
global_route -start_incremental
repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/route/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose

# Detailed routing starts only once the global routes come near timing.
# Otherwise the global routes are kept for a look, and the stage fails.
set late_slack [lindex [corner_slack [lindex $timing_corners 0] max] 0]
set early_slack [lindex [corner_slack [lindex $timing_corners end] min] 0]
puts [format "global routes: setup slack %.1f ps, hold slack %.1f ps" $late_slack $early_slack]
if {$late_slack < $route_least_slack || $early_slack < $route_least_slack} {
    write_db $results_dir/route/$design.global.odb
    report_stage route
    error [format "global routes miss timing (setup %.1f ps, hold %.1f ps, least %.1f ps): no detailed routing" \
        $late_slack $early_slack $route_least_slack]
}

# antennas
#
# The kit's technology LEF has no antenna rules, so the check is expected
# to find nothing, and bridges are the only cure since it has no diode.
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $results_dir/route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
set violations [route_violations $results_dir/route/drc.rpt]

# A few markers that the router cannot clear at a pin (two end-of-line
# markers on one M2 pin in a trial of release 1.3) are cleared by giving the
# cells there room: each cell named in a marker gets a site of padding on
# either side, it and its neighbours within a few microns are placed again
# with every other cell locked, and their nets are routed again.
if {$violations > 0 && $violations <= $route_retry_markers} {
    set block [ord::get_db_block]
    set channel [open $results_dir/route/drc.rpt]
    set names [lsort -unique [regexp -all -inline {inst:[^ \t\n]+} [read $channel]]]
    close $channel
    set boxes {}
    set padded {}
    foreach name $names {
        set written [string range $name 5 end]
        set inst [$block findInst $written]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $written]]
        }
        if {$inst eq "NULL"} {
            error "route: no cell $written, named in $results_dir/route/drc.rpt"
        }
        lappend padded $written
        set box [$inst getBBox]
        set reach [expr {round($route_retry_reach * 1e3)}]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [$inst getLocation] x y
        set near 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set near 1
            }
        }
        if {!$near} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach written $padded {
        set_placement_padding -instances [get_cells $written] -left 1 -right 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental
    puts "route: $violations markers left, [llength $padded] cells given room, routed again"
    detailed_route -output_drc $results_dir/route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer -verbose 1
    set violations [route_violations $results_dir/route/drc.rpt]
}
set antennas [check_antennas -report_file $results_dir/route/antenna.rpt]
puts "route: $violations routing violations, $antennas antenna violations"

save_stage route

# checks
check_macros {R180 MX}
check_supplies
extract_for_timing $results_dir/route/$design.spef [stage_file route def]
report_clock_tree $results_dir/route/clocks.rpt
report_stage route
if {$violations > 0 || $antennas > 0} {
    error "route: $violations routing and $antennas antenna violations left"
}
