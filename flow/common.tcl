# Shared steps of the layout flow

proc read_physical_views {} {
    global tech_lef platform_dir vt_tags macro_master
    read_lef $tech_lef
    foreach tag $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$macro_master.lef
}

# One corner loads plainly; several are named first.
proc read_timing_views {corners} {
    global platform_dir vt_tags macro_master
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files {}
        foreach tag $vt_tags {
            set pattern $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}VT_[string toupper $corner]_nldm_2*
            lappend files {*}[lsort [glob $pattern]]
        }
        lappend files $platform_dir/lib/NLDM/$macro_master.lib
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

proc open_netlist {netlist corners} {
    global design thread_count
    set_thread_count $thread_count
    read_physical_views
    read_timing_views $corners
    read_verilog $netlist
    link_design $design
}

proc stage_file {name suffix} {
    global results_dir design
    file mkdir $results_dir/$name
    return $results_dir/$name/$design.$suffix
}

proc open_stage {name corners} {
    global thread_count
    set_thread_count $thread_count
    read_physical_views
    read_timing_views $corners
    read_db [stage_file $name odb]
}

# Every object query in the constraints must match something, so the
# queries are wrapped while the file is read and an empty answer stops the run.
proc read_constraints {sdc} {
    global platform_dir dont_use free_inputs
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::unmatched_queries {}
    foreach query $queries {
        rename $query checked_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [checked_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::unmatched_queries "QUERY $args"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename $query {}
        rename checked_$query $query
    }
    if {$status} {
        error "constraints $sdc: $message"
    }
    if {[llength $::unmatched_queries] > 0} {
        foreach line $::unmatched_queries {
            puts "constraint matches nothing: $line"
        }
        error "[llength $::unmatched_queries] constraints in $sdc match nothing"
    }

    foreach port $free_inputs {
        unset_case_analysis [get_ports $port]
    }
    set_dont_use $dont_use
    source $platform_dir/setRC.tcl
}

proc save_stage {name args} {
    write_db [stage_file $name odb]
    write_def [stage_file $name def]
    if {"-netlist" in $args} {
        write_verilog [stage_file $name v]
    }
}

# checks

# check_setup also lists endpoints that only a set_max_delay bounds, such
# as the first stage of a reset synchronizer; those with a timed path pass.
proc check_endpoints {report} {
    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set open {}
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [string match Warning:* $name]} {
            continue
        }
        if {[llength $open] < 100} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
                continue
            }
        }
        lappend open $name
    }
    if {[llength $open] > 0} {
        puts [join [lrange $open 0 19] \n]
        error "[llength $open] unconstrained endpoints, see $report"
    }
    puts "endpoints: every endpoint constrained"
}

proc inside_box {inner outer} {
    expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] &&
          [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}
}

# A legal macro is fixed, inside the core, on the manufacturing grid,
# in one of the allowed orientations and clear of every other macro.
proc check_macros {allowed_orients} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {![inside_box $box $core]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni $allowed_orients} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
                [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $macros] == 0} {
        lappend faults "no macro found"
    }
    foreach fault $faults {
        puts "illegal macro: $fault"
    }
    if {[llength $faults] > 0} {
        error "[llength $faults] macro faults"
    }
    puts "macros: [llength $macros] legal"
}

# Every supply pin of every instance must sit on its net, and each supply
# net must be one connected grid.
proc check_supplies {{floorplanning 0}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
            if {$floorplanning} {
                check_power_grid -net [$net getName] -floorplanning
            } else {
                check_power_grid -net [$net getName]
            }
        }
    }
    puts "supplies: every supply pin connected"
}

proc report_stage {name} {
    global results_dir
    set report $results_dir/$name/timing.rpt
    report_design_area
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $results_dir/$name/paths.rpt
    report_checks -path_delay max -group_path_count 1 -digits 1
    set flavors [dict create L 0 R 0 SL 0]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor] && [dict exists $flavors $flavor]} {
            dict incr flavors $flavor
            incr cells
        }
    }
    set channel [open $report w]
    puts $channel "stage $name"
    dict for {flavor count} $flavors {
        puts $channel [format "cells %s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
    }
    puts $channel "worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
    puts $channel "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
    close $channel
}
