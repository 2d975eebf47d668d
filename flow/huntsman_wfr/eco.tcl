# Huntsman-WFR ECO on the routed database: the last setup, hold and slew misses

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

open_stage route $timing_corners
set ::clock_tree_built 1
read_constraints $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set slow [lindex $timing_corners 0]

extract_for_timing $results_dir/eco/route.spef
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
# needs no new wire. Logic cells on the failing paths at the slow corner
# go to SLVT, round by round, while the share stays under the ECO's cap.
set swapped 0
for {set round 0} {$round < $eco_vt_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -scene $slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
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

# hold, slew and load
#
# These need new cells and wires. Cells that stand are locked while the new
# and resized ones are placed, so that the routes around them stay.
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
    incr hold_misses [lindex [corner_slack $corner min] 2]
}
set electrical [electrical_misses]
puts "eco: $hold_misses hold misses, $electrical slew and load misses"

if {$hold_misses > 0 || $electrical > 0} {
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set standing [$inst getName] [[$inst getMaster] getName]
        }
    }

    global_route -start_incremental
    repair_design
    repair_timing -hold -hold_margin $hold_margin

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

# The database and DEF are written before extraction, which drops the
# router's patches from the database.
save_stage eco

# checks
check_macros {R180 MX}
check_supplies
extract_for_timing $results_dir/eco/$design.spef
puts "eco: [electrical_misses] slew and load misses left"
report_clock_tree $results_dir/eco/clocks.rpt
report_stage eco
