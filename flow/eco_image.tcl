# Picture of an ECO: its cells and nets marked on the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

read_physical_views
read_def $results_dir/final/$design.def

# Highlights work only in the GUI, so the session runs offscreen, and an
# error there leaves the window open, so everything runs under catch.
# Cells are red and named, nets yellow.
set status [catch {
    set block [ord::get_db_block]
    set area ""
    set marked {}
    foreach pattern $::env(IMAGE_ECO_CELLS) {
        set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
        if {[llength $found] != 1} {
            error "[llength $found] cells match $pattern"
        }
        lappend marked [lindex $found 0]
    }
    foreach name $marked {
        set inst [$block findInst $name]
        gui::highlight_inst $name 4
        set box [$inst getBBox]
        gui::add_label [expr {[$box xMax] / 1e3 + 0.3}] [expr {([$box yMin] + [$box yMax]) / 2e3}] \
            [regsub {\$_.*$} $name ""] "left center" white 9
        set area [expr {$area eq "" ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] :
            [list [expr {min([lindex $area 0], [$box xMin])}] [expr {min([lindex $area 1], [$box yMin])}] \
                  [expr {max([lindex $area 2], [$box xMax])}] [expr {max([lindex $area 3], [$box yMax])}]]}]
    }
    foreach name $::env(IMAGE_ECO_NETS) {
        if {[$block findNet $name] eq "NULL"} {
            error "no net $name"
        }
        gui::highlight_net $name 1
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    # a square around the cells, 8 um beyond them
    lassign $area x1 y1 x2 y2
    set half [expr {max($x2 - $x1, $y2 - $y1) / 2e3 + 8.0}]
    set x [expr {($x1 + $x2) / 2e3}]
    set y [expr {($y1 + $y2) / 2e3}]
    save_image -width $::env(IMAGE_WIDTH) \
        -area [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
        $::env(IMAGE_FILE)
    puts "picture: [llength $::env(IMAGE_ECO_CELLS)] cells and [llength $::env(IMAGE_ECO_NETS)] nets marked"
} message]
if {$status} {
    puts "picture: $message"
}
exit $status
