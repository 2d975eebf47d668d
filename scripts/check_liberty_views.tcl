# One timing session of the Liberty view check, flat layout or block model
#
# Run by scripts/check_liberty_views.py as: sta -no_init -exit check_liberty_views.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "liberty_views: no $name"
        exit 2
    }
    return $::env($name)
}

set session_kind [setting LIBERTY_SESSION]
set timing_corner [setting LIBERTY_CORNER]
set table_file [setting LIBERTY_OUT]

source flow/huntsman_wfr/setup.tcl
source flow/common.tcl

# design
if {$session_kind eq "flat"} {
    read_timing_views $timing_corner
    read_verilog [setting LIBERTY_NETLIST]
    link_design $design
    read_spef [setting LIBERTY_SPEF]
} else {
    read_liberty [setting LIBERTY_MODEL]
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_[string toupper $timing_corner]_nldm_*] 0]
    read_verilog [setting LIBERTY_WRAPPER]
    link_design ${design}_wrapper
}
read_sdc [setting LIBERTY_SDC]
set_propagated_clock [all_clocks]

proc path_slack {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc port_slacks {channel label} {
    foreach port [lsort [lmap item [all_inputs] {get_full_name $item}]] {
        foreach side {max min} {
            set slack [path_slack $side -from [get_ports $port]]
            if {$slack ne ""} {
                puts $channel [format "%s input %s %s %.2f" $label $port $side $slack]
            }
        }
    }
    foreach port [lsort [lmap item [all_outputs] {get_full_name $item}]] {
        foreach side {max min} {
            set slack [path_slack $side -to [get_ports $port]]
            if {$slack ne ""} {
                puts $channel [format "%s output %s %s %.2f" $label $port $side $slack]
            }
        }
    }
}

# A gate with two inputs on one net, on any early path from the port that
# comes within the window of its earliest
proc joint_gate {port window} {
    foreach edge {rise fall} {
        set worst [path_slack min -${edge}_from [get_ports $port]]
        if {$worst eq ""} {
            continue
        }
        foreach path [find_timing_paths -path_delay min -${edge}_from [get_ports $port] -group_path_count 200 \
                          -endpoint_path_count 5 -slack_max [expr {$worst + $window}]] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
                    continue
                }
                set net [get_full_name [get_nets -of_objects $pin]]
                set shared 0
                foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
                    if {[get_full_name [get_nets -of_objects $input]] eq $net} {
                        incr shared
                    }
                }
                if {$shared > 1} {
                    return [get_full_name [get_cells -of_objects $pin]]
                }
            }
        }
    }
    return ""
}

set channel [open $table_file w]

# Reference registers: the clock arrivals that the port budgets count from.
# The timer crashes on a pin's arrival asked before the first update.
if {$session_kind eq "flat" && [info exists ::env(LIBERTY_REFERENCES)]} {
    worst_slack -max
    foreach {clock pin} $::env(LIBERTY_REFERENCES) {
        set late [get_property [get_pins $pin] arrival_max_rise]
        set early [get_property [get_pins $pin] arrival_min_rise]
        puts $channel [format "reference %s %.2f %.2f" $clock $early $late]
    }
}

# zero delays at every port
set inputs [lsearch -all -inline -not [lmap port [all_inputs] {get_full_name $port}] clk]
set_input_delay 0 -clock core_clk [get_ports $inputs]
set_output_delay 0 -clock core_clk [all_outputs]
port_slacks $channel zero
if {$session_kind eq "flat"} {
    foreach port $inputs {
        set gate [joint_gate $port [setting LIBERTY_JOINT_WINDOW]]
        if {$gate ne ""} {
            puts $channel "joint $port $gate"
        }
    }
}

# the specification's budgets
if {[info exists ::env(LIBERTY_BUDGETS)]} {
    source $::env(LIBERTY_BUDGETS)
    port_slacks $channel budget
    foreach side {max min} {
        puts $channel [format "worst budget %s %.2f" $side [path_slack $side]]
    }
}
close $channel
puts "liberty_views: $session_kind $timing_corner session done"
