# Huntsman-WFR ECO on the routed database: the last setup, hold and slew misses

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

open_stage route $timing_corners
set ::clock_tree_built 1

# The constraints take each port budget from a register whose clock arrives
# at the mean, chosen when they are read, so the parasitics come first, as
# in the sign-off.
extract_for_timing $results_dir/eco/route.spef [stage_file route def]
read_constraints $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set slow [lindex $timing_corners 0]
report_stage eco
file rename -force $results_dir/eco/timing.rpt $results_dir/eco/timing_before.rpt

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / max($cells, 1)}]
}

# setup by threshold voltage
#
# The kit's flavours of a cell share its footprint and pins, so a swap
# needs no new wire. Logic cells on the paths under the target at the slow corner
# go to SLVT, round by round, while the share stays under the ECO's cap.
set swapped 0
for {set round 0} {$round < $eco_vt_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -scene $slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $eco_vt_target]
    if {[llength $paths] == 0 || [slvt_share] >= $eco_slvt_cap} {
        break
    }
    set cells {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set inst [get_cells -of_objects [get_property $point pin]]
            set master [get_property $inst ref_name]
            if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] && ![get_property $inst is_sequential]} {
                dict set cells [get_full_name $inst] ${stem}SL
            }
        }
    }
    dict for {name twin} $cells {
        replace_cell [get_cells $name] [get_lib_cells */$twin]
        incr swapped
    }
    puts [format "eco round %d: %d failing endpoints, %d cells to SLVT, share %.1f%%" \
        $round [llength $paths] [dict size $cells] [slvt_share]]
}
puts "eco: $swapped cells swapped to SLVT"

# power recovery by threshold voltage
#
# An LVT cell whose every path keeps slack to spare goes to its RVT twin,
# which has the same footprint and pins, so no wire changes. At the
# workload an RVT scan flop took about three quarters of the power of an
# LVT one of the same size, and RVT logic has about a tenth less internal
# power and less leakage (run record Release 1.2). Clock tree cells and
# clock gates stay as built, so that insertion delay and skew don't move.
# Each round swaps the cells whose worst setup slack is above its floor,
# then puts back the swapped cells on every path that ends under the
# target, until none does.
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Paths under the target, less those whose endpoint keeps a floor of its own
# and ends above it
proc late_paths {scene target floors} {
    set late {}
    foreach path [find_timing_paths -path_delay max -scene $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max [expr {$target - 1e-3}]] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $floors $end] || [get_property $path slack] < [dict get $floors $end] - 1e-3} {
            lappend late $path
        }
    }
    return $late
}

# Cells to put back for a set of late paths, from the swapped cells given:
# those on the paths, and with reach "nets" also those that load the paths'
# nets, whose input pins changed the load, and those that drive the other
# inputs of the cells on the paths, whose output slew reaches the paths'
# outputs.
proc cells_to_restore {paths swapped reach} {
    set back {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            if {$reach ne "nets"} {
                set name [get_full_name $cell]
                if {[dict exists $swapped $name]} {
                    dict set back $name 1
                }
                continue
            }
            foreach pin [get_pins -quiet -of_objects $cell] {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} {
                    continue
                }
                foreach other [get_pins -quiet -of_objects $net] {
                    set name [get_full_name [get_cells -of_objects $other]]
                    if {[dict exists $swapped $name]} {
                        dict set back $name 1
                    }
                }
            }
        }
    }
    return [dict keys $back]
}

# Each endpoint keeps the ECO's target, or its slack before recovery where
# that is lower, less the tolerance for the clock arrivals that the swapped
# flops move. One floor for all, set by the worst endpoint, would let a single
# path under the target take every other path down to it, such as the scan
# enable's path to the first scan output, which only the flow times at the
# functional clock.
set recover_target [expr {$eco_setup_target - $eco_recover_tolerance}]
set own_floors {}
foreach path [late_paths $slow $eco_setup_target {}] {
    dict set own_floors [get_full_name [get_property $path endpoint]] \
        [expr {[get_property $path slack] - $eco_recover_tolerance}]
}
puts [format "eco: power recovery keeps setup slack above %.2f ps, and %d endpoints under it above their own" \
    $recover_target [dict size $own_floors]]
dict for {end floor} $own_floors {
    puts [format "eco: %s keeps %.2f ps" $end $floor]
}
set recovered {}
set pinned {}
foreach floor $eco_recover_floors {
    set swaps 0
    set round {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem] || [$inst isDoNotTouch]
            || [string match ICG* $master] || [clock_cell $inst] || [dict exists $pinned [$inst getName]]} {
            continue
        }
        set worst ""
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst ne "" && $worst > $floor} {
            replace_cell [get_cells [$inst getName]] [get_lib_cells */${stem}R]
            dict set recovered [$inst getName] $master
            dict set round [$inst getName] 1
            incr swaps
        }
    }
    set restored 0
    # The narrowest put-back that reaches the late paths is taken: the
    # round's swaps on them, then the round's swaps around them, then
    # earlier rounds' swaps likewise.
    while {[llength [set paths [late_paths $slow $recover_target $own_floors]]] > 0} {
        set latest [dict filter $recovered script {name master} {dict exists $round $name}]
        foreach {swapped reach} [list $latest path $latest nets $recovered path $recovered nets] {
            set back [cells_to_restore $paths $swapped $reach]
            if {[llength $back] > 0} {
                break
            }
        }
        if {[llength $back] == 0} {
            # No swapped cell touches the late paths, which a change of
            # clock arrival or slew further off can still move. The round's
            # swapped flops, which load the clock leaves, are put back
            # first, and then the rest of the round's swaps. On the routed
            # layout of release 1.2 the round at 60 ps left a path into
            # u_solver.u_lanes.piston_half[13] 4 ps under the target with no
            # swapped cell on or around it. Putting back the round's 291
            # flops mended that, where all its 8,718 swaps had gone back.
            set back [dict keys [dict filter $recovered script {name master} {
                expr {[dict exists $round $name] && [string match SDF* $master]}
            }]]
            if {[llength $back] == 0} {
                set back [dict keys [dict filter $recovered script {name master} {dict exists $round $name}]]
            }
        }
        if {[llength $back] == 0} {
            break
        }
        foreach name $back {
            replace_cell [get_cells $name] [get_lib_cells */[dict get $recovered $name]]
            set recovered [dict remove $recovered $name]
            dict set pinned $name 1
            incr restored
        }
    }
    puts [format "eco power round at %.0f ps: %d cells to RVT, %d put back, setup slack %.1f ps" \
        $floor $swaps $restored [lindex [corner_slack $slow max] 0]]
}
set flops 0
dict for {name master} $recovered {
    if {[string match SDF* $master]} {
        incr flops
    }
}
puts "eco: [dict size $recovered] cells to RVT, $flops of them flops"

# hold, slew and load
#
# These need new cells and wires. Cells that stand are locked while the new
# and resized ones are placed, so that the routes around them stay. Hold is
# repaired up to its own target, which lies above the flow's margin, since
# the sign-off read the fast corner's hold about half a picosecond worse
# than the flow on the layout of release 1.2.
proc electrical_misses {} {
    set misses 0
    foreach kind {-max_slew -max_capacitance} {
        with_output_to_variable text [list report_check_types $kind -violators]
        incr misses [regexp -all -line {\(VIOLATED\)$} $text]
    }
    return $misses
}

set hold_misses 0
foreach corner $timing_corners {
    incr hold_misses [llength [find_timing_paths -path_delay min -scene $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$eco_hold_target - 1e-3}]]]
}
set electrical [electrical_misses]
puts "eco: $hold_misses ends under $eco_hold_target ps of hold, $electrical slew and load misses"

if {$hold_misses > 0 || $electrical > 0} {
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set standing [$inst getName] [[$inst getMaster] getName]
        }
    }

    global_route -start_incremental
    repair_design
    repair_hold $eco_hold_target

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $standing $name] && [dict get $standing $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental

    detailed_route -output_drc $results_dir/eco/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer -verbose 1
    set violations [route_violations $results_dir/eco/drc.rpt]
    set antennas [check_antennas -report_file $results_dir/eco/antenna.rpt]
    puts "eco: $violations routing violations, $antennas antenna violations"
    if {$violations > 0 || $antennas > 0} {
        save_stage eco
        error "eco: $violations routing and $antennas antenna violations left"
    }
}

save_stage eco

# checks
check_macros {R180 MX}
check_supplies
extract_for_timing $results_dir/eco/$design.spef [stage_file eco def]
puts "eco: [electrical_misses] slew and load misses left"
report_clock_tree $results_dir/eco/clocks.rpt
report_stage eco
