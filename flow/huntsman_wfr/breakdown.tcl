# Area breakdown of a routed database: one line per instance with its
# master, area, unit, kind and place (lower left corner), for scripts/breakdown.py
#
# Every instance takes the first kind whose rule it meets; one that meets
# none, or gets no unit, stops the run.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

read_physical_views
read_db $::env(BREAKDOWN_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# registers that hold the lane products (rtl/wfr_lane.sv)
set product_registers {[./]u_lane[./](q_high|q_low|p_high|p_low)\\?\[}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]
}

proc is_register {inst} {
    regexp {^(DFF|SDF|DHL|DLL)} [master_of $inst]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Clock tree: the buffers and inverters reached from the clock ports over
# buffers, inverters and the clock pins of clock gates. The drivers of the
# nets that clock tree synthesis typed CLOCK must be the same cells. Clock
# gates are marked 0 on the way and then left out.
set clock_tree [dict create]
set nets {}
foreach port $clock_ports {
    lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $clock_tree [$inst getName]]} {
            continue
        }
        if {[is_buffer $inst] || ([string match ICG* [master_of $inst]] && [[$iterm getMTerm] getName] eq "CLK")} {
            dict set clock_tree [$inst getName] [is_buffer $inst]
            lappend nets {*}[output_nets $inst]
        }
    }
}
set clock_tree [dict filter $clock_tree value 1]
set typed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            incr typed
            if {![dict exists $clock_tree [[$iterm getInst] getName]]} {
                error "[[$iterm getInst] getName] drives clock net [$net getName] but is not reached from $clock_ports"
            }
        }
    }
}
if {$typed != [dict size $clock_tree]} {
    error "[dict size $clock_tree] clock tree cells reached from $clock_ports, $typed drive clock nets"
}

# Lane multipliers: the logic in the fan-in cones of the product
# registers' D pins, back to registers, macros, clock gates, ties and ports
set cone [dict create]
set pins {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && [regexp $product_registers [$inst getName]]} {
        lappend pins [$inst findITerm D]
    }
}
set products [llength $pins]
while {[llength $pins] > 0} {
    set net [[lindex $pins end] getNet]
    set pins [lreplace $pins end end]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $cone [$inst getName]] || [is_register $inst]
            || [[$inst getMaster] isBlock] || [regexp {^(ICG|TIE)} [master_of $inst]]} {
            continue
        }
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend pins $input
            }
        }
    }
}

proc kind_of {inst} {
    global clock_tree cone
    set name [$inst getName]
    set master [master_of $inst]
    if {[[$inst getMaster] isBlock]} {
        return macros
    }
    if {[regexp {^(FILLER|DECAP)} $master]} {
        return fill/decap
    }
    if {[string match TAPCELL* $master]} {
        return taps
    }
    if {[regexp {^spare_g\d+_} $name]} {
        if {[is_register $inst]} {
            return "spare flops"
        }
        return "spare logic"
    }
    if {[is_register $inst]} {
        return registers
    }
    if {[string match ICG* $master]} {
        return "clock gates"
    }
    if {[dict exists $clock_tree $name]} {
        return "clock tree"
    }
    if {[is_buffer $inst]} {
        if {[regexp {^hold\d+$} $name]} {
            return "hold buffers"
        }
        if {[regexp {^((input|output)\d+|scan_in_buffer_\d+)$} $name]} {
            return "port buffers"
        }
        if {[regexp {^(rebuffer|load_slew|fanout|split|wire|max_[a-z]+)\d+$} $name]} {
            return "repair buffers"
        }
    }
    # Logic of synthesis, cones that repair_timing rebuilt (remap), an ECO's
    # cones, the flow's scan-out gates, and ties, some of which stand for
    # registers that repair found constant and keep their names
    if {[regexp {^(_\d+_|remap\d+|eco_[a-z_]+_\d+|scan_out_gate_\d+)$} $name] || [string match TIE* $master]} {
        if {[dict exists $cone $name]} {
            return "lane multipliers"
        }
        return "other logic"
    }
    return ""
}

# Units: macros apart, cells by name and then by their neighbours' votes;
# taps, fill, ties and the few buffers whose nets give no vote (such as
# those of the scan enable's tree) then take the unit of the nearest cell
# to their left in the row that has one, or at the start of a row, to their right.
set units [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set unit [unit_of [$inst getName]]
        if {$unit ne ""} {
            dict set units [$inst getName] $unit
        }
    }
}
set named [dict size $units]
set units [units_by_net $units 12]
set voted [expr {[dict size $units] - $named}]
set rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [$inst getName] [master_of $inst]]
    }
}
dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    set open {}
    set last ""
    foreach cell $row {
        set name [lindex $cell 1]
        if {[dict exists $units $name]} {
            set last [dict get $units $name]
            foreach other $open {
                dict set units $other $last
            }
            set open {}
        } elseif {$last ne ""} {
            dict set units $name $last
        } else {
            lappend open $name
        }
    }
}

set placed [expr {[dict size $units] - $named - $voted}]
set faults {}
set out [open $::env(BREAKDOWN_OUT) w]
puts $out "instance\tmaster\tarea_um2\tunit\tkind\tx_um\ty_um"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set kind [kind_of $inst]
    if {[$master isBlock]} {
        set unit macros
    } elseif {[dict exists $units $name]} {
        set unit [dict get $units $name]
    } else {
        set unit ""
    }
    if {$kind eq "" || $unit eq ""} {
        lappend faults "$name ([$master getName]): kind '$kind', unit '$unit'"
    }
    lassign [$inst getLocation] x y
    puts $out [join [list [string map {\\ {}} $name] [$master getName] \
        [format %.6f [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]] $unit $kind \
        [format %.3f [expr {double($x) / $micron}]] [format %.3f [expr {double($y) / $micron}]]] \t]
}
close $out
puts "breakdown: [dict size $clock_tree] clock tree cells, $products product registers, [dict size $cone] cells in their cones"
puts "breakdown: units of $named cells by name, $voted by their nets, $placed by their row"
if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] instances have no kind or no unit"
}
