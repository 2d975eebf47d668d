# One timing session of the written constraints check: a plain timer, the
# netlist, its parasitics and the constraints as handed off

foreach name {SDC_CORNER SDC_NETLIST SDC_SPEF SDC_FILE SDC_OUT SDC_LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "sdc_views: no $name"
        exit 2
    }
}

source flow/huntsman_wfr/setup.tcl
source flow/common.tcl

# openroad links only against a technology, which a plain sta session lacks
if {[info commands ord::get_db] ne ""} {
    read_physical_views
}

# Sequential libraries come from the check's copies, in which the clock
# gates keep their rising arc under a constant test enable.
rename read_liberty kit_read_liberty
proc read_liberty {args} {
    set copy [file join $::env(SDC_LIBERTY) [file tail [lindex $args end]]]
    if {[file exists $copy]} {
        lset args end $copy
    }
    kit_read_liberty {*}$args
}
read_timing_views $::env(SDC_CORNER)
read_verilog $::env(SDC_NETLIST)
link_design $design

# every clock gate from a copy
set gates 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set library [get_property [get_lib_cells -of_objects $cell] library]
    if {[file normalize [file dirname [get_property $library filename]]] ne [file normalize $::env(SDC_LIBERTY)]} {
        puts "sdc_views: clock gate [get_full_name $cell] is read from [get_property $library filename]"
        exit 2
    }
    incr gates
}
if {$gates == 0} {
    puts "sdc_views: no clock gate found"
    exit 2
}
puts "sdc_views: $gates clock gates read from $::env(SDC_LIBERTY)"
read_sdc $::env(SDC_FILE)
read_spef $::env(SDC_SPEF)

set channel [open $::env(SDC_OUT) w]
puts $channel [format "setup %.3f" [worst_slack -max]]
puts $channel [format "hold %.3f" [worst_slack -min]]
close $channel
report_checks -path_delay max -digits 1 > [file rootname $::env(SDC_OUT)]_setup.rpt
report_checks -path_delay min -digits 1 > [file rootname $::env(SDC_OUT)]_hold.rpt
puts "sdc_views: session done"
