# Huntsman-WFR functional ECO on the released routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

set_thread_count $thread_count
read_physical_views
read_timing_views $timing_corners
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set eco_prefix eco_lite_reset
file mkdir $results_dir/final

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return "NULL"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Buffers, hold buffers included, carry their input's signal, so nets are
# compared at the source of a buffer tree and loads are looked for over it.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc signal_source {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [net_of [$driver getInst] A]
    }
}

proc signal_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    lappend next [net_of $inst Y]
                } else {
                    lappend loads $iterm
                }
            }
        }
        set nets $next
    }
    return $loads
}

# New loads of an input port go behind its input buffer.
proc connection_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
            return [net_of [[lindex $loads 0] getInst] Y]
        }
    }
    return $net
}

proc base_function {master_name} {
    if {[regexp {^([A-Z0-9]+?)(x[0-9p]+[A-Z]*)?_ASAP7} $master_name -> base]} {
        return $base
    }
    return $master_name
}

proc new_net {} {
    global block eco_prefix net_count
    incr net_count
    return [odb::dbNet_create $block ${eco_prefix}_net_$net_count]
}
set net_count 0

# start cells and fill
set start_cells [dict create]
set start_fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend start_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    } else {
        dict set start_cells [$inst getName] [$master getName]
    }
}
puts "functional eco: [dict size $start_cells] cells and [llength $start_fill] fill cells at the start"

# The incremental session takes off the wires of every net whose pins change.
global_route -start_incremental

# cones of the patched netlist
#
# Each gate of a cone is matched with a gate of the database that has the
# same function on the same nets, and created only where none exists.
# Cone files list every gate after the gates and boundary nets that it reads.
proc boundary_net {kind args} {
    global block
    if {$kind eq "port"} {
        set port [$block findBTerm [lindex $args 0]]
        if {$port eq "NULL"} {
            error "no port [lindex $args 0]"
        }
        return [$port getNet]
    }
    lassign $args inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        # an output of a register that the patch adds
        global pending_outputs
        set net [new_net]
        dict set pending_outputs $inst_name $pin $net
        return $net
    }
    set net [net_of $inst $pin]
    if {$net eq "NULL"} {
        set net [new_net]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

proc matching_gate {master_name pins} {
    set base [base_function $master_name]
    if {[llength $pins] == 0} {
        return "NULL"
    }
    foreach load [signal_loads [dict get $pins [lindex [dict keys $pins] 0]]] {
        set inst [$load getInst]
        if {[base_function [[$inst getMaster] getName]] ne $base} {
            continue
        }
        set same 1
        dict for {pin net} $pins {
            set current [net_of $inst $pin]
            if {$current eq "NULL" || [signal_source $current] ne $net} {
                set same 0
            }
        }
        if {$same} {
            return $inst
        }
    }
    return "NULL"
}

set net_map [dict create]
set pending_outputs [dict create]
set added {}
set sinks {}
set port_sinks {}
set cones [open $::env(ECO_CONES)]
while {[gets $cones line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    switch [lindex $line 0] {
        net {
            lassign $line - name kind
            set net [boundary_net $kind {*}[lrange $line 3 end]]
            dict set net_map $name $net
        }
        gate {
            lassign $line - name master_name output output_net inputs
            set pins [dict create]
            foreach {pin net_name} $inputs {
                dict set pins $pin [dict get $net_map $net_name]
            }
            set inst [matching_gate $master_name $pins]
            if {$inst eq "NULL"} {
                set inst [odb::dbInst_create $block [$db findMaster $master_name] ${eco_prefix}_[llength $added]]
                lappend added $inst
                dict for {pin net} $pins {
                    [$inst findITerm $pin] connect [connection_net $net]
                }
                [$inst findITerm $output] connect [new_net]
            }
            dict set net_map $output_net [net_of $inst $output]
        }
        sink {
            lappend sinks [lrange $line 1 end]
        }
        port_sink {
            lappend port_sinks [lrange $line 1 end]
        }
        default {
            error "cone line not understood: $line"
        }
    }
}
close $cones

# The register on the same clock that drives a new flop's data, through
# logic only, or else the first register of its module on that clock
proc clock_peer {name net} {
    global sinks block
    set clock ""
    foreach sink $sinks {
        if {[lindex $sink 0] eq $name} {
            set clock [lindex $sink 4]
        }
    }
    set peers {}
    foreach sink $sinks {
        set peer [lindex $sink 0]
        if {[lindex $sink 4] eq $clock && $peer ne $name && [lindex $sink 1] eq "D" && [$block findInst $peer] ne "NULL"} {
            lappend peers $peer
        }
    }
    if {[llength $peers] == 0} {
        error "no register shares the clock of $name"
    }
    set driver [driving_flop $net $peers]
    if {$driver ne "NULL"} {
        return $driver
    }
    set module [lindex [split $name .] 0]
    foreach peer $peers {
        if {[string match $module.* $peer]} {
            return [$block findInst $peer]
        }
    }
    return [$block findInst [lindex $peers 0]]
}

proc driving_flop {net names} {
    set nets [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                if {[$inst getName] in $names} {
                    return $inst
                }
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    return "NULL"
}

# The scan inputs that follow a flop, through buffers
proc scan_followers {flop} {
    set followers {}
    set nets [list [net_of $flop QN]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
                    lappend followers $iterm
                } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
                    lappend followers $iterm
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                    lappend next [net_of $inst Y]
                }
            }
        }
        set nets $next
    }
    return $followers
}

# register data and clock gate enables
set changed_sinks {}
set added_flops {}
foreach sink $sinks {
    lassign $sink name pin master_name net_name
    set target [dict get $net_map $net_name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        # A new register is a scan flop on the clock leaf, scan enable and
        # chain of a register on its clock, the one that drives it where
        # there is one, right behind that register.
        regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix
        set anchor [clock_peer $name $target]
        set inst [odb::dbInst_create $block [$db findMaster SDFH$drive$suffix] $name]
        lappend added $inst
        lappend added_flops $inst
        [$inst findITerm CLK] connect [net_of $anchor CLK]
        [$inst findITerm SE] connect [net_of $anchor SE]
        if {[dict exists $pending_outputs $name QN]} {
            set output [dict get $pending_outputs $name QN]
        } else {
            set output [new_net]
        }
        [$inst findITerm QN] connect $output
        foreach follower [scan_followers $anchor] {
            $follower disconnect
            $follower connect $output
        }
        [$inst findITerm SI] connect [net_of $anchor QN]
        puts "functional eco: new flop $name on clock net [[net_of $anchor CLK] getName], in the chain behind [$anchor getName]"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [signal_source [$iterm getNet]] ne $target} {
        $iterm disconnect
        $iterm connect [connection_net $target]
        lappend changed_sinks "$name/$pin"
    }
}

# ports, behind their output buffers
foreach sink $port_sinks {
    lassign $sink name net_name
    set target [dict get $net_map $net_name]
    set net [[$block findBTerm $name] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
    } else {
        error "port $name has no output buffer"
    }
    if {[signal_source [$iterm getNet]] ne $target} {
        $iterm disconnect
        $iterm connect [connection_net $target]
        lappend changed_sinks $name
    }
}
puts "functional eco: [llength $changed_sinks] sinks take new cones: $changed_sinks"

# gates and nets that nothing reads any more
#
# Spare cells read nothing and drive nothing until an ECO uses them, so the
# sweep leaves every spare_* cell alone.
set removed {}
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"
            || [string match spare_* [$inst getName]]} {
            continue
        }
        set idle 1
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend outputs $net
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set idle 0
                }
            }
        }
        if {$idle} {
            if {[dict exists $start_cells [$inst getName]]} {
                lappend removed [$inst getName]
            }
            set index [lsearch -exact $added $inst]
            if {$index >= 0} {
                set added [lreplace $added $index $index]
            }
            odb::dbInst_destroy $inst
            foreach net $outputs {
                odb::dbNet_destroy $net
            }
            set found 1
        }
    }
}
puts "functional eco: [llength $added] cells added, [llength $removed] removed: $removed"

# placement
#
# Each new cell starts at the centre of the pins that it connects to, twice
# over so that cells fed only by new cells follow them. Fill is taken out
# around the new cells, and every cell that stands is locked while they are
# legalized.
proc pin_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$other_inst getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
for {set round 0} {$round < 2} {incr round} {
    foreach inst $added {
        set centre [pin_centre $inst]
        if {$centre ne ""} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}

set window [expr {5 * [[$block getTech] getDbUnitsPerMicron]}]
set fill_removed {}
foreach inst $added {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $window}]
    set x1 [expr {[$box xMax] + $window}]
    set y0 [expr {[$box yMin] - $window}]
    set y1 [expr {[$box yMax] + $window}]
    foreach fill [$block getInsts] {
        if {[[$fill getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set fill_box [$fill getBBox]
        if {[$fill_box xMax] > $x0 && [$fill_box xMin] < $x1 && [$fill_box yMax] > $y0 && [$fill_box yMin] < $y1} {
            lappend fill_removed [$fill getName]
            odb::dbInst_destroy $fill
        }
    }
}
puts "functional eco: [llength $fill_removed] fill cells taken out around the new cells"

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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

# routing
detailed_route -output_drc $results_dir/final/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
set violations [route_violations $results_dir/final/drc.rpt]
puts "functional eco: $violations routing violations"

# hold
#
# The new cones lost the hold buffers of the gates that they replace, so
# hold is repaired on the routed cones as in the flow's own ECO stage.
extract_for_timing $results_dir/final/route.spef
set hold_misses 0
foreach corner $timing_corners {
    incr hold_misses [lindex [corner_slack $corner min] 2]
}
puts "functional eco: $hold_misses hold misses after routing"
if {$hold_misses > 0} {
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set standing [$inst getName] [[$inst getMaster] getName]
        }
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $standing $name] && [dict get $standing $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {![dict exists $standing $name] && [[$inst getMaster] getType] eq "CORE"} {
            lappend added $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $results_dir/final/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer -verbose 1
    set violations [route_violations $results_dir/final/drc.rpt]
    puts "functional eco: $violations routing violations after hold repair"
}
set antennas [check_antennas -report_file $results_dir/final/antenna.rpt]
puts "functional eco: $antennas antenna violations"

# fill
filler_placement -prefix ${eco_prefix}_fill_ $fill_cells
global_connect
check_placement -verbose

# cells of the change, one a line: kind, name, cell
set report [open $results_dir/final/changes.rpt w]
foreach inst $added {
    puts $report [join [list added [$inst getName] [[$inst getMaster] getName]] \t]
}
foreach name $removed {
    puts $report [join [list removed $name [dict get $start_cells $name]] \t]
}
puts $report [join [list fill_removed [llength $fill_removed]] \t]
set fill_added 0
foreach inst [$block getInsts] {
    if {[string match ${eco_prefix}_fill_* [$inst getName]]} {
        incr fill_added
    }
}
puts $report [join [list fill_added $fill_added] \t]
close $report

# The database and DEF are written before extraction, which drops the
# router's patches from the database.
save_stage final
write_verilog -remove_cells $physical_cells [stage_file final v]
write_abstract_lef -bloat_occupied_layers [stage_file final lef]

# parasitics, as in the final stage
foreach corner $timing_corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef [stage_file final $corner.spef]
    read_spef -corner $corner [stage_file final $corner.spef]
}

# checks
check_macros {R180 MX}
check_supplies
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/final/electrical.rpt
report_clock_tree $results_dir/final/clocks.rpt
report_stage final
if {$violations > 0 || $antennas > 0} {
    error "functional eco: $violations routing and $antennas antenna violations"
}
