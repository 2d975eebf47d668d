# Shared steps of the layout flow

proc read_physical_views {} {
    global tech_lef platform_dir vt_tags macro_master
    read_lef $tech_lef
    foreach tag $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$macro_master.lef
}

# Units of the design, by instance name; the first pattern that matches counts
set unit_patterns {
    intake                 {^u_intake[./]}
    stencil                {^u_solver[./]u_stencil[./]}
    transfer               {^u_solver[./]u_transfer[./]}
    lanes                  {^u_solver[./]u_lanes[./]}
    "scalar and sequencer" {^u_solver[./]u_(scalar|sequencer)[./]}
    "registers and clocks" {^u_(csr|clocks)[./]|^u_solver[./]u_\w+_gate[./]|^clkbuf_}
    output                 {^u_output[./]}
    "memory read path"     {^u_sram_\w+[./]|^u_solver[./](src_row|pointwise)_}
}

proc unit_of {name} {
    global unit_patterns
    foreach {unit pattern} $unit_patterns {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return ""
}

# Synthesis keeps hierarchical names on registers only, so every other cell,
# repair buffers included, takes the unit that most of its neighbours have,
# over nets of moderate fanout, in a few rounds.
proc units_by_net {units rounds} {
    set block [ord::get_db_block]
    for {set round 0} {$round < $rounds} {incr round} {
        set found {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $units $name] || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [[$other getInst] getName]
                    if {[dict exists $units $neighbour]} {
                        dict incr votes [dict get $units $neighbour]
                    }
                }
            }
            if {[dict size $votes] > 0} {
                lappend found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            }
        }
        if {[llength $found] == 0} {
            break
        }
        set units [dict merge $units $found]
    }
    return $units
}

# One corner loads plainly; several are named first.
proc read_timing_views {corners} {
    global platform_dir vt_tags macro_master
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files {}
        # The kit holds its RVT SIMPLE library at FF under two names, one a
        # link to the other, so each group of cells is read once.
        foreach tag $vt_tags {
            set pattern $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}VT_[string toupper $corner]_nldm_2*
            set groups {}
            foreach file [lsort [glob $pattern]] {
                regexp {asap7sc7p5t_([A-Z]+)_} [file tail $file] -> group
                if {![dict exists $groups $group]} {
                    dict set groups $group $file
                }
            }
            lappend files {*}[dict values $groups]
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
# The flow frees some inputs from their case analysis; -as_written keeps it.
proc read_constraints {sdc args} {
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

    # The functional core clock runs at the grade's period (setup.tcl); the
    # scan shift mode keeps its own.
    set period [get_property [get_clocks core_clk] period]
    if {abs($period - 10000) > 0.01 && abs($period - $::core_period_ps) > 0.01} {
        error "constraints $sdc: core_clk period $period ps, the grade's is $::core_period_ps ps"
    }

    if {"-as_written" ni $args} {
        # A freed enable is constant in function and has 4 ns of a 10 ns
        # shift cycle from the registers' mean clock arrival, as the shift
        # mode states, so the flow times it from that arrival with no delay,
        # not at the functional port budget that would only grow its buffer
        # tree. Timed from the clock's source, it asked every scan enable pin
        # to hold for the whole clock latency, which took 410 hold buffers in
        # the first layout of release 1.3.
        foreach port $free_inputs {
            unset_case_analysis [get_ports $port]
            set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports $port]
        }
        hold_scan_outputs
    }
    set_dont_use $dont_use
    source $platform_dir/setRC.tcl
}

# The scan outputs are the chain ends ANDed with scan_en, so in function,
# where the constraints hold scan_en at 0, they are constant. The flow frees
# scan_en for its buffer tree, which would leave the paths from it and from
# the chain ends to the scan output ports timed at the functional clock,
# where the sign-off never times them. They then ran over 300 ps late after
# placement, and at 833 ps the repair took the target for out of reach and
# left the real paths short (release 1.6), so the gates keep the case
# analysis of scan_en at their enable pins. The shift mode times them.
proc hold_scan_outputs {{hold 1}} {
    if {abs([get_property [get_clocks core_clk] period] - 10000) < 0.01} {
        return
    }
    set gates [get_cells -quiet scan_out_gate_*]
    if {[llength $gates] == 0} {
        return
    }
    set pins [get_pins -of_objects $gates -filter "direction == input && name == B"]
    if {$hold} {
        set_case_analysis 0 $pins
    } else {
        unset_case_analysis $pins
    }
}

# Hold repair may take the delay cells, which setup repair leaves out.
proc repair_hold {margin} {
    global hold_cells
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $hold_cells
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
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor] && [dict exists $flavors $flavor]} {
            dict incr flavors $flavor
            incr cells
            set area [expr {$area + [[$inst getMaster] getArea] / 1e6}]
        }
    }
    set channel [open $report w]
    puts $channel "stage $name"
    puts $channel [format "cells %d, area %.0f um2 (no taps or fill)" $cells $area]
    dict for {flavor count} $flavors {
        puts $channel [format "cells %s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
    }
    puts $channel "worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
    puts $channel "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
    foreach scene [sta::scenes] {
        foreach {check side} {setup max hold min} {
            lassign [corner_slack [$scene name] $side] worst total count
            puts $channel [format "%s %s: worst %.1f ps, total %.1f ps, %d endpoints failing" \
                [$scene name] $check $worst $total $count]
        }
    }
    close $channel
}

# Worst and total negative slack of one corner and side, with the count of
# failing endpoints.
proc corner_slack {scene side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scene $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total 0.0
    set failing [find_timing_paths -path_delay $side -scene $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list $worst $total [llength $failing]]
}

# Insertion delay and skew of each clock at the slow corner: the latest
# rising arrival at its register clock pins, counted from the clock port,
# and the spread of those arrivals. Macro clock pins count into both.
proc report_clock_tree {report} {
    global clock_insertion_limits clock_skew_limit
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    set channel [open $report w]
    set faults 0
    foreach clock [all_clocks] {
        set name [get_property $clock name]
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set cell [get_property [get_property $pin instance] ref_name]
            if {![string match ICG* $cell]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        set macro_arrivals {}
        foreach macro $macros {
            set pin [get_pins $macro/clk]
            if {$name in [lmap pin_clock [get_property $pin clocks] {get_property $pin_clock name}]} {
                lappend macro_arrivals [get_property $pin arrival_max_rise]
            }
        }
        set all [lsort -real [concat $arrivals $macro_arrivals]]
        if {[llength $all] == 0} {
            puts $channel "clock $name: no sinks FAIL"
            incr faults
            continue
        }
        set insertion [lindex $all end]
        set skew [expr {$insertion - [lindex $all 0]}]
        set verdict PASS
        if {$insertion > [dict get $clock_insertion_limits $name] || $skew > $clock_skew_limit} {
            set verdict FAIL
            incr faults
        }
        set line [format "clock %s: %d registers, %d macros, insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" \
            $name [llength $arrivals] [llength $macro_arrivals] $insertion \
            [dict get $clock_insertion_limits $name] $skew $clock_skew_limit]
        if {[llength $macro_arrivals] > 0} {
            set sorted [lsort -real $macro_arrivals]
            append line [format ", macros at %.1f to %.1f ps" [lindex $sorted 0] [lindex $sorted end]]
        }
        append line " $verdict"
        puts $channel $line
        puts $line
    }
    close $channel
    return $faults
}

# Parasitics of a routed layout
#
# The router's own extraction gives about 8% more capacitance than the
# sign-off's, in a fresh session too, so the layout is extracted in a child
# session of the command in PARASITICS_COMMAND, by the same steps as the
# sign-off, and the file is read for each corner. A stage passes the DEF it
# has just saved; without one the session's layout is written out for the
# child and removed after. The router's settings for timing as the sign-off
# times, if any, come from a hook.
proc extract_for_timing {spef {def ""}} {
    global flow_dir design thread_count
    if {![info exists ::env(PARASITICS_COMMAND)] || $::env(PARASITICS_COMMAND) eq ""} {
        error "extraction of $spef: no PARASITICS_COMMAND"
    }
    set scratch ""
    if {$def eq ""} {
        set scratch [file rootname $spef].def
        write_def $scratch
        set def $scratch
    }
    file delete $spef
    set log [file rootname $spef]_extraction.log
    set start [clock seconds]
    set ::env(PARASITICS_DEF) $def
    set ::env(PARASITICS_SPEF) all=$spef
    set failed [catch {exec {*}$::env(PARASITICS_COMMAND) -threads $thread_count -no_init -no_splash -exit \
        $flow_dir/$design/parasitics.tcl >& $log} message]
    unset ::env(PARASITICS_DEF) ::env(PARASITICS_SPEF)
    if {$scratch ne ""} {
        file delete $scratch
    }
    if {$failed} {
        error "extraction of $def failed, see $log: $message"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
        error "extraction of $def wrote no $spef, see $log"
    }
    puts [format "parasitics: %s from %s in %d s" $spef [file tail $def] [expr {[clock seconds] - $start}]]

    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
    if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} {
        source $::env(TIMING_HOOK)
    }
}

# Count of the markers in a report of the router's checker
proc route_violations {report} {
    if {![file exists $report]} {
        error "no checker report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    return [regexp -all -line {^\s*violation type:} $text]
}
