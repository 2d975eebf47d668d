# Hold of a routed layout with the router's joined-input timing, one corner and mode a session

# TT takes the SS parasitics, because the sign-off gives TT the nominal RC
# and ASAP7 has one set of extraction rules.
foreach name {JH_CORNER JH_SDC JH_SPEF JH_LIBERTY JH_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "joined_hold: no $name"
        exit 2
    }
}
set layout_netlist [expr {[info exists ::env(JH_NETLIST)] ? $::env(JH_NETLIST) : ""}]
set layout_odb [expr {[info exists ::env(JH_ODB)] ? $::env(JH_ODB) : ""}]
if {($layout_netlist eq "") == ($layout_odb eq "")} {
    puts "joined_hold: name the layout by JH_NETLIST or by JH_ODB, not both or neither"
    exit 2
}
set path_count [expr {[info exists ::env(JH_PATHS)] ? $::env(JH_PATHS) : 100}]
set hook [expr {[info exists ::env(JH_HOOK)] ? $::env(JH_HOOK) : ""}]
foreach file [list $::env(JH_SDC) $::env(JH_SPEF) $layout_netlist $layout_odb $hook] {
    if {$file ne "" && ![file isfile $file]} {
        puts "joined_hold: no file $file"
        exit 2
    }
}

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl
set_thread_count $thread_count

# Sequential libraries come from the run-time copies, in which the clock
# gates keep their rising arc under a constant test enable, as at sign-off.
rename read_liberty kit_read_liberty
proc read_liberty {args} {
    set copy [file join $::env(JH_LIBERTY) [file tail [lindex $args end]]]
    if {[file exists $copy]} {
        lset args end $copy
    }
    kit_read_liberty {*}$args
}
set corner [string tolower $::env(JH_CORNER)]
if {$layout_odb ne ""} {
    read_timing_views $corner
    read_db $layout_odb
} else {
    read_physical_views
    read_timing_views $corner
    read_verilog $layout_netlist
    link_design $design
}
rename read_liberty {}
rename kit_read_liberty read_liberty

set gates 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set library [get_property [get_lib_cells -of_objects $cell] library]
    if {[file normalize [file dirname [get_property $library filename]]] ne [file normalize $::env(JH_LIBERTY)]} {
        puts "joined_hold: clock gate [get_full_name $cell] is read from [get_property $library filename]"
        exit 2
    }
    incr gates
}
if {$gates == 0} {
    puts "joined_hold: no clock gate found"
    exit 2
}

# Gates with two or more inputs on one signal net, and those inputs
set joined_pins [dict create]
set joined_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict lappend nets [$net getName] [[$iterm getMTerm] getName]
        }
    }
    dict for {net pins} $nets {
        if {[llength $pins] > 1} {
            set name [$inst getName]
            dict set joined_cells $name [[$inst getMaster] getName]
            foreach pin $pins {
                dict set joined_pins $name/$pin 1
            }
        }
    }
}
puts "joined_hold: [dict size $joined_cells] gates with inputs on one net"

# Parasitics before the constraints, so that each port budget takes its
# reference register from extracted clock arrivals, and again after them,
# because a port load set later is timed wrongly until then.
set ::clock_tree_built 1
read_spef $::env(JH_SPEF)
read_constraints $::env(JH_SDC) -as_written
set_propagated_clock [all_clocks]
read_spef $::env(JH_SPEF)

# Drivers with loads and without parasitics, such as the nets of a netlist
# whose SPEF is older. Outputs and input ports that drive nothing have none,
# since the extraction writes no net without a wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set escaped [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $escaped]
    set port [get_ports -quiet $escaped]
    set loads 1
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {[llength $net] == 0 ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net]]}]
    } elseif {[llength $port] == 1 && [get_property $port direction] eq "input"} {
        set net [get_nets -quiet -of_objects $port]
        set loads [expr {[llength $net] == 0 ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
    }
    if {$loads > 0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] > 0} {
    puts "joined_hold: [llength $unannotated] loaded drivers without parasitics: [lrange $unannotated 0 9]"
}

# The joined gates that a path enters, each as INSTANCE/PIN (CELL), with a
# star on a pin that shares its net with another input of the gate
proc path_gates {path} {
    global joined_cells joined_pins
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set name [get_full_name $pin]
        set inst [get_full_name [get_property $pin instance]]
        if {[dict exists $joined_cells $inst]} {
            set star [expr {[dict exists $joined_pins $name] ? "*" : ""}]
            lappend found "$name$star ([dict get $joined_cells $inst])"
        }
    }
    return $found
}

# Writes one timing's figures: worst hold slack, endpoints under 0, and the
# worst hold paths with the joined gates that each enters. Path lines are
# LABEL path|fail, slack, startpoint, endpoint, gates, each after a tab.
proc path_line {label kind path} {
    join [list "$label $kind" [format %.3f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [join [path_gates $path] ,]] \t
}

proc write_timing {channel label} {
    global path_count worst_ends
    set worst [worst_slack -min]
    set failing {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
            lappend failing $path
        }
    }
    set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count $path_count -endpoint_path_count 1]
    set paths [lrange [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 [expr {$path_count - 1}]]
    set through 0
    set entering 0
    set lines {}
    foreach path $paths {
        set gates [path_gates $path]
        if {[llength $gates] > 0} {
            incr through
        }
        if {[string first "* (" [join $gates]] >= 0} {
            incr entering
        }
        lappend lines [path_line $label path $path]
    }
    puts $channel [format "%s worst %.3f" $label $worst]
    puts $channel "$label failing [llength $failing]"
    puts $channel "$label paths [llength $paths]"
    puts $channel "$label joined $through"
    puts $channel "$label joined_pin $entering"
    foreach path $failing {
        puts $channel [path_line $label fail $path]
    }
    if {[llength $lines] > 0} {
        puts $channel [join $lines \n]
    }
    # the endpoints of the worst joined-timed paths, for the alone timing
    if {$label eq "joined"} {
        set worst_ends [lmap path $paths {get_property $path endpoint}]
    } else {
        foreach end $worst_ends {
            set path [lindex [find_timing_paths -path_delay min -to $end] 0]
            if {$path ne ""} {
                puts $channel [path_line $label end $path]
            }
        }
    }
    puts [format "joined_hold: %s worst hold %.1f ps, %d endpoints under 0, %d of %d worst paths through a joined gate" \
        $label $worst [llength $failing] $through [llength $paths]]
}

set report [file rootname $::env(JH_OUT)]
set channel [open $::env(JH_OUT).part w]
puts $channel "corner $corner"
puts $channel "joined_gates [dict size $joined_cells]"
puts $channel "clock_gates $gates"
puts $channel "unannotated [llength $unannotated]"
write_timing $channel joined
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > ${report}_joined.rpt

# the same layout with each input alone, after the hook
if {$hook ne ""} {
    source $hook
    write_timing $channel alone
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > ${report}_alone.rpt
}
close $channel
file rename -force $::env(JH_OUT).part $::env(JH_OUT)
puts "joined_hold: session done"
