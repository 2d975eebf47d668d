# Huntsman-WFR floorplan: outline, macro row, scan flops, taps, power grid and pins

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl
source $flow_dir/huntsman_wfr/scan.tcl

open_netlist $::env(DESIGN_NETLIST) ss
read_constraints $::env(DESIGN_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# outline
#
# The die and core are the frozen figures of the settings, so the
# utilization follows the netlist. It is reported once the taps are in.
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / 1e3}]
set die_height [expr {[$die dy] / 1e3}]
set core_width [expr {[$core dx] / 1e3}]
set core_height [expr {[$core dy] / 1e3}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f (frozen)" \
    $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro row
#
# Pairs stand west to east in the order of macro_order. The west macro of
# a pair is turned R180 and the east one mirrored MX, so both put their pins
# on the shared channel, and clock, enable and address at the south end.
set macro_width [expr {[[$db findMaster $macro_master] getWidth] / 1e3}]
set macro_height [expr {[[$db findMaster $macro_master] getHeight] / 1e3}]
set core_left [expr {[$core xMin] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]
set free [expr {$core_width - [llength $macro_order] * $macro_width}]
set pairs [expr {[llength $macro_order] / 2}]
set channel $pin_channel
set back_gap [expr {($free - $pairs * $channel) / ($pairs - 1)}]
if {$back_gap < 0} {
    set back_gap 0.0
    set channel [expr {$free / $pairs}]
}
if {$channel < $least_pin_channel} {
    error [format "macro row does not fit: pin channels of %.2f um" $channel]
}
puts [format "macro row: pin channels %.2f um, gaps between pairs %.2f um" $channel $back_gap]

proc find_macro {tag} {
    global macro_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master && [regexp "u_sram_$tag\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro u_sram_$tag: [llength $found] instances"
    }
    return [lindex $found 0]
}

# place_macro moves a macro onto the M4 tracks of its pins, so it is asked
# one track lower than flush and comes to rest within a track of the edge.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / 1e3}]
set macro_y [expr {$core_top - $macro_height - $m4_pitch}]
set pair_step [expr {2*$macro_width + $channel + $back_gap}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    set west [find_macro [lindex $macro_order [expr {2*$pair}]]]
    set east [find_macro [lindex $macro_order [expr {2*$pair + 1}]]]
    set x [expr {floor(($core_left + $pair * $pair_step) * 1e3) / 1e3}]
    set east_x [expr {floor(($x + $macro_width + $channel) * 1e3) / 1e3}]
    place_macro -macro_name [$west getName] -location [list $x $macro_y] -orientation R180
    place_macro -macro_name [$east getName] -location [list $east_x $macro_y] -orientation MX
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-24s %-5s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]]
    }
}

# scan flops
set scan_area [scan_swap_area]
swap_scan_flops
connect_test_enables

# taps
#
# Rows in the pin channels are short, and the tap placer may leave a short
# row without a tap. Each such row gets one at its west end, so that every
# cell there stays within reach of a tap on both wells.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend tapped [$box yMin] [$box xMin]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set has_tap 1
                break
            }
        }
    }
    if {!$has_tap} {
        set tap [odb::dbInst_create $block [$db findMaster $tap_master] "TAP_row_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation [$box xMin] [$box yMin]
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "taps: $added added in short rows"

# utilization
set areas [dict create cells 0.0 macros 0.0 taps 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getName] eq $tap_master} {
        set kind taps
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getArea] / 1e6}]
}
set used [expr {[dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps]}]
puts [format "utilization: %.1f%% of the core against %.1f%%: cells %.0f um2 (scan %.0f), macros %.0f um2, taps %.0f um2" \
    [expr {100.0 * $used / ($core_width * $core_height)}] $target_utilization \
    [dict get $areas cells] $scan_area [dict get $areas macros] [dict get $areas taps]]

# power grid
source $flow_dir/huntsman_wfr/pdn.tcl

# pins
#
# From release 1.3 every pin stands where release 1.2 put it, since the top
# level places the block by that abstract: the table that scripts/lef_pins.py
# wrote from release 1.2's hand-off abstract gives each pin's layer and
# rectangle. Release 1.2 placed them as the else branch does, by interface
# on their edges, below the macro row on the west and east, with the clock
# pin fixed near the south-west corner.
if {$pin_table ne ""} {
    set channel [open $flow_dir/../$pin_table]
    set placed 0
    foreach line [split [read $channel] \n] {
        if {![string match "PIN *" $line]} {
            continue
        }
        lassign $line - name direction use layer x0 y0 x1 y1
        if {$use ne "SIGNAL"} {
            continue
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    close $channel
    set signal_ports 0
    foreach port [get_ports *] {
        if {[get_full_name $port] ni {VDD VSS}} {
            incr signal_ports
        }
    }
    if {$placed != $signal_ports} {
        error "pins: $placed placed from $pin_table, against $signal_ports signal ports"
    }
    puts "pins: $placed placed from $pin_table"
} else {
    set logic_top [expr {$macro_y - $macro_halo - [$core yMin] / 1e3}]
    set lite_end [expr {$die_width / 2}]
    place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_pin_x 0] -force_to_die_boundary

    proc port_names {pattern} {
        set names {}
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
        return $names
    }

    set_io_pin_constraint -pin_names [port_names {s_axis_*}] -region left:0-$logic_top
    set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region right:0-$logic_top
    set_io_pin_constraint -pin_names [port_names {rst_n lite_rst_n}] -region bottom:[join $reset_pins_span -]
    set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:[join $scan_pins_span -]
    set_io_pin_constraint -pin_names [port_names {s_axil_* lite_phase}] -region bottom:$lite_pins_start-$lite_end
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -exclude top:* -exclude left:$logic_top-$die_height -exclude right:$logic_top-$die_height
}

# checks
check_macros {R180 MX}
check_supplies 1
report_design_area
save_stage floorplan
