# Huntsman-WFR metal-only ECO of release 1.4: the edits on release 1.3's routed database
#
# The divider's gate hold takes lite_hold & ~lite_toggle. One spare AO22 of
# the group nearest the divider's registers makes it: A1 on the net that
# drives the hold's D today (lite_hold, from an inverter of its QN), A2 on
# the toggle's QN, B1 and B2 left on the group's tie, and Y on D. No cell is
# added, moved or resized. The touched nets lose their wires here, and the
# next session routes them while every other wire is held.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

set_thread_count $thread_count
read_physical_views
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set work $results_dir/final/work

proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal eco: [llength $found] instances match $pattern, need one"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "metal eco: net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# divider registers
set gate_hold [find_one {u_clocks.lite_gate_hold$_DFF_*}]
set hold [find_one {u_clocks.lite_hold$_DFF_*}]
set toggle [find_one {u_clocks.lite_toggle$_DFF_*}]

# The hold's D must carry lite_hold: an inverter of lite_hold's QN.
set hold_d_net [pin_net $gate_hold D]
set hold_d_driver [driver_of $hold_d_net]
set inverter [$hold_d_driver getInst]
if {![string match INV* [[$inverter getMaster] getName]] ||
    [[pin_net $inverter A] getName] ne [[pin_net $hold QN] getName]} {
    error "metal eco: [$hold_d_net getName] is not lite_hold through an inverter of its QN"
}
if {[$hold_d_net getITermCount] != 2} {
    error "metal eco: [$hold_d_net getName] has loads other than the gate hold's D"
}
set toggle_net [pin_net $toggle QN]
puts "metal eco: gate hold D on [$hold_d_net getName] from [$inverter getName], toggle QN on [$toggle_net getName]"

# nearest spare AO22 with every input on its tie and no output net
set sum_x 0
set sum_y 0
foreach inst [list $gate_hold $hold $toggle] {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set target_x [expr {$sum_x / 3}]
set target_y [expr {$sum_y / 3}]
set spare ""
foreach inst [$block getInsts] {
    if {![string match spare_*_ao* [$inst getName]] || ![string match AO22* [[$inst getMaster] getName]]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set free 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie [$net getName]])} {
            set free 0
        }
    }
    if {!$free} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$spare eq "" || $distance < $spare_distance} {
        set spare $inst
        set spare_distance $distance
    }
}
if {$spare eq ""} {
    error "metal eco: no free spare AO22"
}
set tie_net [pin_net $spare A1]
puts [format "metal eco: spare %s (%s) at %.2f um from the divider's registers" \
    [$spare getName] [[$spare getMaster] getName] [expr {double($spare_distance) / $units}]]

# reconnect
#
# Spares are dont_touch so that repair leaves them alone; the flag is taken
# off for the edit and put back, since the cell now serves the function.
set touch_flags {}
foreach object [list $spare $tie_net $hold_d_net $toggle_net] {
    lappend touch_flags $object [$object isDoNotTouch]
    $object setDoNotTouch 0
}
set gate_hold_d [$gate_hold findITerm D]
set new_net [odb::dbNet_create $block eco_lite_gate_hold_d]
$new_net setSigType SIGNAL
$gate_hold_d disconnect
$gate_hold_d connect $new_net
[$spare findITerm Y] connect $new_net
foreach {pin net} [list A1 $hold_d_net A2 $toggle_net] {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    puts "metal eco: [$spare getName]/$pin from [$tie_net getName] to [$net getName]"
}
puts "metal eco: [$spare getName]/Y and [$gate_hold getName]/D on [$new_net getName]"
foreach {object flag} $touch_flags {
    $object setDoNotTouch $flag
}

# The tie keeps B1 and B2 and the other spares' inputs, so its wire goes too.
set touched [list $hold_d_net $toggle_net $tie_net $new_net]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "metal eco: wire removed from [$net getName] ([$net getITermCount] pins)"
}

set channel [open $results_dir/final/spares_in_use.txt w]
puts $channel [$spare getName]
close $channel

set channel [open $work/touched_nets.txt w]
foreach net $touched {
    puts $channel [$net getName]
}
close $channel
write_def $work/edited.def
puts "metal eco: [llength $touched] nets to route, edited layout in $work/edited.def"
