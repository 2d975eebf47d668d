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
if {[info exists ::env(IMAGE_PLACEMENT)]} {
    set status [catch {
        # Groups follow the GUI's highlight colours: green, yellow, cyan,
        # magenta, red, dark green, dark magenta and blue.
        set groups {intake 0 lanes 1 stencil 2 transfer 3 output 4 "scalar and sequencer" 5
                    "registers and clocks" 6 "memory read path" 7}
        set block [ord::get_db_block]
        set units [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE"} {
                set unit [unit_of [$inst getName]]
                if {$unit ne ""} {
                    dict set units [$inst getName] $unit
                }
            }
        }
        set named [dict size $units]
        set units [units_by_net $units 12]
        set counts [dict create]
        dict for {name unit} $units {
            set group [dict get $groups $unit]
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
