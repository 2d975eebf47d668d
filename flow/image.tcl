# Pictures of a saved stage: the layout, its estimated congestion and the placement by unit

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

set stage $::env(IMAGE_STAGE)
read_physical_views
read_def $results_dir/$stage/$design.def

# placement by unit
#
# Highlight groups work only in the GUI, and an error there leaves the
# window open, so everything runs under catch and the session always exits.
proc unit_of {name} {
    global unit_patterns
    foreach {group pattern} $unit_patterns {
        if {[regexp $pattern $name]} {
            return $group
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

if {[info exists ::env(IMAGE_PLACEMENT)]} {
    set status [catch {
        # Groups follow the GUI's highlight colours: green, yellow, cyan,
        # magenta, red, dark green, dark magenta and blue.
        set unit_patterns {
            0 {^u_intake[./]}
            2 {^u_solver[./]u_stencil[./]}
            3 {^u_solver[./]u_transfer[./]}
            1 {^u_solver[./]u_lanes[./]}
            5 {^u_solver[./]u_(scalar|sequencer)[./]}
            6 {^u_(csr|clocks)[./]|^u_solver[./]u_\w+_gate[./]|^clkbuf_|^clock_macro_}
            4 {^u_output[./]}
            7 {^u_sram_\w+[./]|^u_solver[./](src_row|pointwise)_}
        }
        set block [ord::get_db_block]
        set units [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE"} {
                set group [unit_of [$inst getName]]
                if {$group ne ""} {
                    dict set units [$inst getName] $group
                }
            }
        }
        set named [dict size $units]
        set units [units_by_net $units 12]
        set counts [dict create]
        dict for {name group} $units {
            gui::highlight_inst $name $group
            dict incr counts $group
        }
        puts "picture: $named cells by name, [expr {[dict size $units] - $named}] by their nets"
        foreach group [lsort -integer [dict keys $counts]] {
            puts "picture: group $group, [dict get $counts $group] cells"
        }

        # macro names and pin markers
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [regexp {u_sram_(\w+)} [$inst getName] -> tag]} {
                set box [$inst getBBox]
                gui::add_label [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}] \
                    $tag center white 14
            }
        }
        foreach port [$block getBTerms] {
            if {[$port getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$port getBBox]
            gui::add_label [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}] \
                "\u25aa" center white 6
        }

        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Scale bar" visible true
        set die [$block getDieArea]
        set margin 4.0
        save_image -width $::env(IMAGE_WIDTH) \
            -area [list -$margin -$margin [expr {[$die xMax] / 1e3 + $margin}] [expr {[$die yMax] / 1e3 + $margin}]] \
            $::env(IMAGE_FILE)
    } message]
    if {$status} {
        puts "picture: $message"
    }
    exit $status
}

# the routed picture and the congestion map, full size for the stage or
# smaller under a given prefix for a run record
set width 1600
set prefix $results_dir/$stage/
if {[info exists ::env(IMAGE_PREFIX)]} {
    set width $::env(IMAGE_WIDTH)
    set prefix $::env(IMAGE_PREFIX)
}

save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    ${prefix}layout.png

gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    ${prefix}congestion.png
