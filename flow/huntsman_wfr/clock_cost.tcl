# Cost of the clock tree by level: buffers, loads, routed wire and power
#
# Walks each clock from its port through buffers, inverters and clock gates.
# A net's level is the number of cells between it and the port. For each
# level it prints the driving cells by master, the loads by kind, the routed
# wire length, and the power of the drivers from the sign-off's power table
# (CLOCK_POWER, power/instances.tsv), whose switching part is that of the
# nets they drive. An instance missing from the table stops the run.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

read_physical_views
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# power per instance, in uW
set power [dict create]
set handle [open $::env(CLOCK_POWER)]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$::env(CLOCK_POWER): unexpected header"
}
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set power $name [list [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}]]
}
close $handle

proc tree_cell {inst iterm} {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(BUF|HB|INV|CKINV)} $master]
          || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")}
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [$wire getLength]
}

set rows {}
set nets {}
foreach port $clock_ports {
    lappend nets [list [[$block findBTerm $port] getNet] 0 port]
}
set seen {}
set total_wire 0.0
while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net level driver
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set flops 0
    set macros 0
    set cells 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
        } elseif {[tree_cell $inst $iterm]} {
            incr cells
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [list [$out getNet] [expr {$level + 1}] $inst]
                }
            }
        } elseif {[$master isSequential]} {
            incr flops
        }
    }
    set length [expr {double([wire_length $net]) / $micron}]
    set total_wire [expr {$total_wire + $length}]
    if {$driver eq "port"} {
        set master port
        set watts {0 0 0}
    } else {
        set master [[$driver getMaster] getName]
        if {![dict exists $power [$driver getName]]} {
            error "[$driver getName] is not in $::env(CLOCK_POWER)"
        }
        set watts [dict get $power [$driver getName]]
    }
    lappend rows [list $level $master $flops $macros $cells $length {*}$watts]
}

# by level
set out [open $::env(CLOCK_OUT) w]
puts $out [format "%-5s %-40s %6s %7s %6s %6s %9s %9s %9s" level drivers nets flops macros cells wire_um internal_uW switching_uW]
set levels [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
set sums {0 0 0 0 0 0.0 0.0 0.0}
foreach level $levels {
    set masters [dict create]
    set figures {0 0 0 0 0.0 0.0 0.0}
    foreach row $rows {
        lassign $row row_level master flops macros cells length internal switching
        if {$row_level != $level} {
            continue
        }
        dict incr masters [regsub {_ASAP7_75t_} $master {_}]
        lassign $figures n f m c w i s
        set figures [list [incr n] [incr f $flops] [incr m $macros] [incr c $cells] \
            [expr {$w + $length}] [expr {$i + $internal}] [expr {$s + $switching}]]
    }
    set names [join [lmap {name count} $masters {format "%d %s" $count $name}] ", "]
    lassign $figures n f m c w i s
    puts $out [format "%-5d %-40s %6d %7d %6d %6d %9.0f %9.1f %9.1f" $level $names $n $f $m $c $w $i $s]
}
set internal 0.0
set switching 0.0
set flops 0
foreach row $rows {
    set internal [expr {$internal + [lindex $row 6]}]
    set switching [expr {$switching + [lindex $row 7]}]
    incr flops [lindex $row 2]
}
puts $out [format "clock tree: %d nets, %d register clock pins, %.0f um of routed wire, drivers %.1f uW internal and %.1f uW switching" \
    [llength $rows] $flops $total_wire $internal $switching]
close $out
puts [format "clock_cost: %d nets, %d register clock pins, %.0f um of wire, %.0f uW internal, %.0f uW switching" \
    [llength $rows] $flops $total_wire $internal $switching]
