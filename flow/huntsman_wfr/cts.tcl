# Huntsman-WFR clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl
source $flow_dir/huntsman_wfr/scan.tcl
source $flow_dir/huntsman_wfr/spares.tcl

open_stage place $timing_corners
read_constraints $::env(DESIGN_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# port buffers
#
# Every port that switches needs a buffer of its own between the pin and
# the logic, and placement leaves some ports straight on a gate or register.
# The scan outputs are constant under the functional case analysis, which
# buffer_ports passes over, so it is lifted from them for this step.
hold_scan_outputs 0
buffer_ports -buffer_cell $port_buffer
hold_scan_outputs

# root gates
#
# The stall gate and the divider gate stand just inside the core at the
# clock pin, so that the tree starts at the corner and both branches leave
# from the same point.
set clock_port [$block findBTerm [lindex $clock_ports 0]]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + round([lindex $root_gate_offset 0] * 1e3)}]
set root_y [expr {[$core yMin] + round([lindex $root_gate_offset 1] * 1e3)}]
foreach name $root_gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "root clock gate $name not found"
    }
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
    puts [format "root gate %s at %.2f %.2f" $name [expr {$root_x / 1e3}] [expr {$root_y / 1e3}]]
    set root_x [expr {$root_x + [[$inst getMaster] getWidth]}]
}

# unit gates
#
# Every other clock gate moves to the centre of the registers that it
# clocks, which makes it the top of its own subtree.
proc clock_gate_instances {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

proc output_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

foreach gate [clock_gate_instances] {
    if {[$gate getName] in $root_gates} {
        continue
    }
    set net [output_net_of $gate]
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                incr sum_x $x
                incr sum_y $y
                incr sinks
            }
        }
    }
    if {$sinks == 0} {
        continue
    }
    $gate setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    $gate setPlacementStatus PLACED
    puts [format "clock gate %s: %d sinks, moved to %.1f %.1f" [$gate getName] $sinks \
        [expr {$sum_x / $sinks / 1e3}] [expr {$sum_y / $sinks / 1e3}]]
}
detailed_placement

# macro clock pins
#
# The tree builder would give the macros a tree of their own that reaches
# them well before the registers. Each macro's clock gate stands by its clock
# pin, so the gate's clock pin leaves the net for the build, and joins the
# register tree beside it afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_pin [$inst findITerm $macro_clock_pin]
    set gate_net [$macro_pin getNet]
    if {$gate_net eq "NULL"} {
        error "[$inst getName]/$macro_clock_pin is not connected"
    }
    set gate ""
    foreach net_pin [$gate_net getITerms] {
        if {[$net_pin isOutputSignal]} {
            set gate [$net_pin getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName]/$macro_clock_pin is not driven by a clock gate"
    }
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    set driver ""
    foreach net_pin [$net getITerms] {
        if {[$net_pin isOutputSignal]} {
            set driver [$net_pin getInst]
        }
    }
    lappend macro_clocks [list $inst $driver $iterm $gate]
    $iterm disconnect
}

# build
spare_flops_touch 1
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_tree_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# Each macro's clock gate is driven from the same net as the leaf buffer
# nearest to it, so that the macro's clock arrives at the leaves' level. The
# gate is a strong one, since a gate of the wrapper's size took 40 to 60 ps
# longer than a leaf buffer to drive the macro's clock pin, and hung higher
# up the tree it loaded the trunk nets with a long wire each.
# Leaves above the depth that holds most of them are left out: the builder
# also hangs a few registers on buffers near the root, and a macro fed there
# was clocked 100 ps before the others.
proc clock_leaves {root_net} {
    set leaves {}
    set nets [list $root_net]
    set seen {}
    set depth 0
    while {[llength $nets] > 0} {
        incr depth
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
                    continue
                }
                set out [output_net_of $inst]
                if {$out eq "NULL" || [dict exists $seen [$out getName]]} {
                    continue
                }
                dict set seen [$out getName] 1
                set registers 0
                foreach load [$out getITerms] {
                    set load_master [[$load getInst] getMaster]
                    if {[$load_master isSequential] && ![$load_master isBlock] && [$load isInputSignal]} {
                        incr registers
                    }
                }
                if {$registers > 0} {
                    lappend leaves [list $inst $net $depth]
                }
                lappend next $out
            }
        }
        set nets $next
    }
    set counts {}
    foreach leaf $leaves {
        dict incr counts [lindex $leaf 2]
    }
    set common_depth [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    set deep {}
    foreach leaf $leaves {
        if {[lindex $leaf 2] >= $common_depth} {
            lappend deep $leaf
        }
    }
    return $deep
}

set leaves_of {}
foreach entry $macro_clocks {
    set driver [lindex $entry 1]
    if {![dict exists $leaves_of [$driver getName]]} {
        dict set leaves_of [$driver getName] [clock_leaves [output_net_of $driver]]
    }
}
foreach entry $macro_clocks {
    lassign $entry macro driver iterm gate
    set leaves [dict get $leaves_of [$driver getName]]
    if {[llength $leaves] == 0} {
        error "no leaf buffer under [$driver getName] for [$macro getName]"
    }
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    lassign $best leaf_buffer feed_net depth
    $iterm connect $feed_net
    puts [format "macro clock %s: gate %s beside leaf %s at depth %d, %.1f um away" [$macro getName] \
        [$gate getName] [$leaf_buffer getName] $depth [expr {$best_distance / 1e3}]]
}
global_connect
detailed_placement

# scan chains by clock leaf
restitch_by_clock_leaf
global_connect
spare_flops_touch 0

# timing repair
#
# The constraints are read again behind the tree, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_max_fanout $max_fanout [current_design]
set_dont_use $repair_dont_use
estimate_parasitics -placement
report_clock_tree $results_dir/cts/clock_tree_built.rpt

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# checks
estimate_parasitics -placement
check_macros {R180 MX}
check_supplies
report_clock_tree $results_dir/cts/clocks.rpt
report_stage cts
save_stage cts
