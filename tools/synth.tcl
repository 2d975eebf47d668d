# Synthesis: gatesyn tools/synth.tcl OUT_DIR SDC LIBS LEFS RC_TCL RTL_FILES [LIKE_FILE] (lists as Tcl lists)

lassign $argv out_dir sdc libs lefs rc_tcl rtl_files like_file
set top huntsman_wfr
set reports $out_dir/reports
file mkdir $reports

set_thread_count 4

# libraries, cells first and the macro last
read_liberty {*}$libs
read_lef {*}$lefs
flow_source $rc_tcl

# layout estimate
# Port budgets count from the registers' mean clock arrival at sign-off, so the
# estimate takes no tree depth at ports. A higher price on leaky twins keeps
# SLVT well under a quarter of the cells.
set_layout_estimate -figures {latency 0 leak_price 0.2}

# cells that layout or scan can't use
# DFFHQx4 and the other non-scan flops have no SDFH twin for the scan swap,
# so every register must map to DFFHQNx*. The small xp and x1p cells are
# allowed, since they place and route cleanly in this block.
set_dont_use {
    DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF*
}

# registers
# Register names must survive for the scan swap and the RTL comparison at
# sign-off, so constant and equal registers are kept and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# High effort took 4% off the cells and 1.5% off the area against medium, for
# twice the run time. Without -provable one such netlist stayed unproved
# against the RTL (no answer after ten minutes), so the rewrites that are hard
# to prove are left out.
# An ECO builds its operators as the released run did, from that run's
# choices, so that the logic which the change leaves alone keeps its gates.
set like_args {}
if {$like_file ne ""} {
    set like_args [list -like $like_file]
}
synthesize -effort high -provable -stages $out_dir/stages {*}$like_args

# results
write_netlist $out_dir/$top.v
write_register_record $reports/registers.tsv
report_choices > $reports/choices.txt
report_results > $reports/results.txt
report_self_check > $reports/self_check.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 10 > $reports/paths.txt
report_checks -path_count 200 -format end > $reports/endpoints.txt

# threshold-voltage mix
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set total 0
dict for {flavour count} $counts { incr total $count }
set report [open $reports/vt_mix.txt w]
dict for {flavour count} $counts {
    puts $report [format "%-6s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %7d" total $total]
close $report
