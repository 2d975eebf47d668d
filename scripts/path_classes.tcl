# Worst setup and hold slack by class of path (ports, macros, registers) of a
# routed layout, from its DEF and extracted parasitics at one corner:
#   openroad -exit scripts/path_classes.tcl  with PATHS_DEF, PATHS_SPEF,
#   PATHS_SDC, PATHS_CORNER (ss or ff) and PATHS_OUT set

proc stop {message} {
    puts "path_classes: FAIL $message"
    exit 1
}

foreach name {PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_CORNER PATHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {PATHS_DEF PATHS_SPEF PATHS_SDC} {
    if {![file isfile $::env($name)]} {
        stop "no file $::env($name)"
    }
}
if {![info exists ::env(RESULTS_DIR)]} {
    set ::env(RESULTS_DIR) [file dirname $::env(PATHS_OUT)]
}

set status [catch {
    source flow/huntsman_wfr/setup.tcl
    source flow/common.tcl
    set_thread_count $thread_count
    read_physical_views
    read_timing_views $::env(PATHS_CORNER)
    read_def $::env(PATHS_DEF)
    # The port budgets count from the registers' mean clock arrival, which
    # the constraints take when they are read, so the parasitics come first.
    read_spef $::env(PATHS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(PATHS_SDC)
    set_propagated_clock [all_clocks]
} message]
if {$status} {
    stop "reading the design: $message"
}

# classes
set macro_cells [get_cells -quiet -filter "ref_name == $macro_master" *]
if {[llength $macro_cells] != 10} {
    stop "[llength $macro_cells] macros, expected 10"
}
set macro_outputs [get_pins -of_objects $macro_cells -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input && name != $macro_clock_pin"]
set classes [list \
    "slope stream inputs"   [list -from [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]] \
    "slope stream ready"    [list -to [get_ports s_axis_tready]] \
    "phase stream outputs"  [list -to [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]] \
    "phase stream ready"    [list -from [get_ports m_axis_tready]] \
    "AXI4-Lite inputs"      [list -from [get_ports {s_axil_aw* s_axil_w* s_axil_bready s_axil_ar* s_axil_rready}]] \
    "AXI4-Lite outputs"     [list -to [get_ports {s_axil_awready s_axil_wready s_axil_b* s_axil_arready s_axil_r*}]] \
    "lite phase, scan out"  [list -to [get_ports {lite_phase scan_out[*]}]] \
    "scan inputs"           [list -from [get_ports {scan_in[*]}]] \
    "macro reads"           [list -through $macro_outputs] \
    "macro writes"          [list -through $macro_inputs] \
    "all paths"             {} \
]

set out [open $::env(PATHS_OUT) w]
puts $out [format "%-24s %12s %12s  %s" class "setup (ps)" "hold (ps)" "worst setup end"]
foreach {label selection} $classes {
    set row [list $label]
    set end ""
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            stop "no $delay path for class '$label'"
        }
        set worst [lindex $paths 0]
        set slack [get_property $worst slack]
        if {![string is double -strict $slack]} {
            stop "slack '$slack' of class '$label' is not a number"
        }
        lappend row [format "%.1f" $slack]
        if {$delay eq "max"} {
            set end [get_full_name [get_property $worst endpoint]]
        }
    }
    puts $out [format "%-24s %12s %12s  %s" {*}$row $end]
}
close $out
set channel [open $::env(PATHS_OUT)]
puts -nonewline [read $channel]
close $channel
puts "path_classes: done, corner $::env(PATHS_CORNER)"
