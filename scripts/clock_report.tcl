# Clock insertion delay and skew at the slow corner with extracted parasitics
#
# Insertion delay is the late rising arrival of the clock at a sink, source
# latency and network latency together, with the constraints' derates. Skew is
# the largest less the smallest insertion delay over every sink of one clock,
# registers and macros together. Macros are listed apart.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "clock_report: $message"
    puts "clock_report: FAIL not run"
    exit 1
}

set def_file [env_or CLOCK_DEF ""]
set spef_file [env_or CLOCK_SPEF ""]
set sdc_file [env_or CLOCK_SDC constraints/huntsman_wfr_func.sdc]
set report_dir [env_or CLOCK_REPORT_DIR build/checks/clock_report]
set worst_count [env_or CLOCK_WORST 5]

# limits in ps: clock, insertion delay, skew
set limits [env_or CLOCK_LIMITS {core_clk 350 80 lite_clk 420 80}]

foreach {label file} [list DEF $def_file SPEF $spef_file SDC $sdc_file] {
    if {$file eq "" || ![file isfile $file]} {
        stop "no $label file '$file'"
    }
}
file mkdir $report_dir

# design at the slow corner
if {![info exists ::env(RESULTS_DIR)]} {
    set ::env(RESULTS_DIR) $report_dir
}
set status [catch {
    source flow/huntsman_wfr/setup.tcl
    source flow/common.tcl
    set_thread_count $thread_count
    read_physical_views
    read_timing_views ss
    read_def $def_file
    read_sdc $sdc_file
    read_spef $spef_file
    set_propagated_clock [all_clocks]
    report_worst_slack -max > /dev/null
} message]
if {$status} {
    stop "reading the design: $message"
}

# arrivals at every register and macro clock pin
# gated branches
#
# Each sink belongs to the nearest clock gate up its tree, found by walking
# back through the tree's buffers and inverters; a sink with no gate between
# it and the clock pin is its own group.
array set gate_of_net {}
proc gate_of_net {net} {
    global gate_of_net
    set name [get_full_name $net]
    if {[info exists gate_of_net($name)]} {
        return $gate_of_net($name)
    }
    set gate_of_net($name) "(no gate)"
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            set gate_of_net($name) [regsub {\.u_cell$} [get_full_name $cell] {}]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                set gate_of_net($name) [gate_of_net [get_nets -of_objects $input]]
            }
        }
    }
    return $gate_of_net($name)
}

proc branch_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        stop "no clock net at [get_full_name $pin]"
    }
    return [gate_of_net $net]
}

set block [ord::get_db_block]
array set sinks {}
foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    set kind register
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set kind macro
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        lappend sinks([get_name $clock]) [list [get_full_name $pin] $kind $arrival [branch_of $pin]]
    }
}

proc stats {entries} {
    set values {}
    foreach entry $entries {
        lappend values [lindex $entry 2]
    }
    set values [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}] [llength $values]]
}

proc entries_of {entries kind} {
    set found {}
    foreach entry $entries {
        if {[lindex $entry 1] eq $kind} {
            lappend found $entry
        }
    }
    return $found
}

# report
set report [open $report_dir/clock_report.txt w]
set figures {}
set misses {}
foreach {clock insertion_limit skew_limit} $limits {
    if {![info exists sinks($clock)]} {
        lappend misses "$clock has no sinks"
        lappend figures "$clock no sinks"
        continue
    }
    set all $sinks($clock)
    lassign [stats $all] low high mean count
    set skew [expr {$high - $low}]
    puts $report "clock $clock: $count sinks, insertion delay limit $insertion_limit ps, skew limit $skew_limit ps"

    # The root's arrival includes the port's driving cell, which counts in every sink.
    foreach source [get_property [get_clocks $clock] sources] {
        puts $report [format "  arrival at %s %.1f ps" [get_full_name $source] [get_property $source arrival_max_rise]]
    }
    puts $report [format "  %-10s %6s %8s %8s %8s %8s" group sinks min max mean skew]
    foreach kind {register macro} {
        set group [entries_of $all $kind]
        if {[llength $group] == 0} {
            continue
        }
        lassign [stats $group] group_low group_high group_mean group_count
        puts $report [format "  %-10s %6d %8.1f %8.1f %8.1f %8.1f" $kind $group_count $group_low $group_high \
            $group_mean [expr {$group_high - $group_low}]]
    }
    puts $report [format "  %-10s %6d %8.1f %8.1f %8.1f %8.1f" all $count $low $high $mean $skew]

    array unset branch
    foreach entry $all {
        lappend branch([lindex $entry 3]) $entry
    }
    puts $report [format "  %-40s %6s %8s %8s %8s" "gated branch" sinks min max mean]
    foreach gate [lsort [array names branch]] {
        lassign [stats $branch($gate)] branch_low branch_high branch_mean branch_count
        puts $report [format "  %-40s %6d %8.1f %8.1f %8.1f" $gate $branch_count $branch_low $branch_high $branch_mean]
    }

    set ordered [lsort -real -decreasing -index 2 $all]
    puts $report "  latest sinks"
    foreach entry [lrange $ordered 0 [expr {$worst_count - 1}]] {
        puts $report [format "    %8.1f  %-8s %s" [lindex $entry 2] [lindex $entry 1] [lindex $entry 0]]
    }
    puts $report "  earliest sinks"
    foreach entry [lrange [lreverse $ordered] 0 [expr {$worst_count - 1}]] {
        puts $report [format "    %8.1f  %-8s %s" [lindex $entry 2] [lindex $entry 1] [lindex $entry 0]]
    }
    puts $report ""

    lappend figures [format "%s insertion %.0f ps skew %.0f ps" $clock $high $skew]
    if {$high > $insertion_limit} {
        lappend misses [format "%s insertion %.0f ps over %s" $clock $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend misses [format "%s skew %.0f ps over %s" $clock $skew $skew_limit]
    }
}
close $report

set channel [open $report_dir/clock_report.txt]
puts -nonewline [read $channel]
close $channel

set verdict [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]
set summary "clock_report: $verdict [join $figures {, }]"
set channel [open $report_dir/figures.txt w]
puts $channel $summary
foreach miss $misses {
    puts $channel $miss
}
close $channel
foreach miss $misses {
    puts "miss: $miss"
}
puts $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
