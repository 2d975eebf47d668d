# Huntsman-WFR functional ECO: fan-in cones of the patched netlist

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

open_netlist $::env(ECO_NETLIST) ss
set block [ord::get_db_block]

# The patch changes only these modules, so only their registers, clock
# gates and the ports that they drive take new cones.
set modules $::env(ECO_MODULES)
set output_ports $::env(ECO_PORTS)

proc in_modules {name} {
    global modules
    foreach module $modules {
        if {[string match $module.* $name]} {
            return 1
        }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# A cone ends at registers, clock gates, macros and input ports. A net is
# named by what drives it, since gate and net names differ between netlists.
proc boundary_name {net} {
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port [$port getName]]
        }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    return ""
}

set cone_file [open $::env(ECO_CONES) w]
puts $cone_file "# fan-in cones of [file tail $::env(ECO_NETLIST)], written by [file tail [info script]]"
set written [dict create]
set gates 0

proc write_cone {net} {
    global cone_file written gates
    if {[dict exists $written [$net getName]]} {
        return
    }
    dict set written [$net getName] 1
    set boundary [boundary_name $net]
    if {$boundary ne ""} {
        puts $cone_file [list net [$net getName] {*}$boundary]
        return
    }
    set driver [driver_of $net]
    set inst [$driver getInst]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            write_cone [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    puts $cone_file [list gate [$inst getName] [[$inst getMaster] getName] [[$driver getMTerm] getName] [$net getName] $pins]
    incr gates
}

# sinks: register data, clock gate enables and the ports
set sinks 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![in_modules $name]} {
        continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set pin D
    } elseif {[string match ICG* [$master getName]]} {
        set pin ENA
    } else {
        continue
    }
    set net [[$inst findITerm $pin] getNet]
    write_cone $net
    set clock [boundary_name [[$inst findITerm CLK] getNet]]
    puts $cone_file [list sink $name $pin [[$inst getMaster] getName] [$net getName] $clock]
    incr sinks
}
foreach pattern $output_ports {
    foreach port [$block getBTerms] {
        if {[$port getIoType] eq "OUTPUT" && [string match $pattern [$port getName]]} {
            set net [$port getNet]
            write_cone $net
            puts $cone_file [list port_sink [$port getName] [$net getName]]
            incr sinks
        }
    }
}
close $cone_file
puts "functional eco: $sinks sinks with $gates gates in their cones"
