# Huntsman-WFR hand-off views of the final database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

proc view_request {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return ""
}

# The hand-off parasitics, extracted as the sign-off extracts, in VIEW_SPEF_DIR
proc read_parasitics {corners} {
    global design
    set folder [view_request VIEW_SPEF_DIR]
    if {$folder eq ""} {
        error "views: no VIEW_SPEF_DIR"
    }
    foreach corner $corners {
        set spef $folder/$design.$corner.spef
        if {![file isfile $spef]} {
            error "views: no parasitics $spef"
        }
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
}

# With several corners loaded, a fast view takes the slow clock to output,
# so a Liberty view is written in a session that loads its corner alone.
set corners [view_request VIEW_CORNERS]
if {$corners eq ""} {
    set corners ss
}
set liberty [view_request VIEW_LIBERTY]
if {$liberty ne "" && [llength $corners] != 1} {
    error "views: a Liberty view needs exactly one corner, not '$corners'"
}
open_stage final $corners

# timing
#
# The parasitics are read before the constraints, so that each port budget
# picks its reference register from extracted clock arrivals, and again after
# them, because a port load set later is timed wrongly until then.
set constraints [view_request VIEW_SDC]
if {$constraints ne ""} {
    set ::clock_tree_built 1
    read_parasitics $corners
    read_constraints $constraints -as_written
    set_propagated_clock [all_clocks]
    read_parasitics $corners
    foreach scene [sta::scenes] corner $corners {
        set setup [lindex [corner_slack [$scene name] max] 0]
        set hold [lindex [corner_slack [$scene name] min] 0]
        puts [format "views: %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
    }
}

# timing model
#
# The router's own settings for the model, if any, come from a hook, so that
# the model times each input as flat timing does.
if {$liberty ne ""} {
    if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
        source $::env(VIEW_HOOK)
    }
    write_timing_model -library_name ${design}_$corners -cell_name $design $liberty
}

# constraints as read, with every value written out
set written_sdc [view_request VIEW_CONSTRAINTS]
#
# write_sdc names the slow corner's library in each port driver, which a
# session at the fast corner can't find, so the library is taken out and the
# driver is found by its cell name.
if {$written_sdc ne ""} {
    write_sdc -no_timestamp $written_sdc
    set channel [open $written_sdc]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    regsub -all -line {^# libraries: .*\n} $text {} text
    set channel [open $written_sdc w]
    puts -nonewline $channel $text
    close $channel
}

# netlists
set netlist [view_request VIEW_NETLIST]
if {$netlist ne ""} {
    write_verilog -remove_cells $physical_cells $netlist
}
set physical_netlist [view_request VIEW_PHYSICAL_NETLIST]
if {$physical_netlist ne ""} {
    write_verilog -include_pwr_gnd $physical_netlist
}

# abstract
#
# The supply straps on M9 are the block's supply pins, so M9 carries no
# obstruction. M8 is obstructed over the whole block as well as M1 to M7,
# because it holds the ring's north and south sides and a landing under every
# strap via.
set abstract [view_request VIEW_LEF]
if {$abstract ne ""} {
    write_abstract_lef -bloat_occupied_layers $abstract.full
    set pin_layer [lindex $supply_layers end]
    set obstruction_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        if {[$layer getName] eq $pin_layer} {
            break
        }
        lappend obstruction_layers [$layer getName]
    }

    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set outline [format "%g %g %g %g" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
        [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

    set channel [open $abstract.full]
    set text [read $channel]
    close $channel
    set start [string first "\n  OBS\n" $text]
    if {$start < 0} {
        error "views: no obstruction section in $abstract.full"
    }
    set lines [list [string range $text 0 [expr {$start - 1}]] "  OBS"]
    foreach layer $obstruction_layers {
        lappend lines "    LAYER $layer ;" "      RECT $outline ;"
    }
    lappend lines "  END" "END $design" "END LIBRARY" ""
    set channel [open $abstract w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    file delete $abstract.full
    puts "views: abstract with obstructions on [join $obstruction_layers {, }] and supply pins on $pin_layer"
}
