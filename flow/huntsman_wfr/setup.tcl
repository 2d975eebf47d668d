# Huntsman-WFR layout settings, by stage

set design huntsman_wfr
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(RESULTS_DIR)
set thread_count 4

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set macro_master fakeram_256x128
set site asap7sc7p5t
set dont_use {DFFHQx4*}

# Repair would swap most cells to SLVT, and the specification caps SLVT
# at a quarter of the cells, so repair takes LVT and RVT only. The weakest
# inverters and the delay cells are left to synthesis and hold repair,
# because setup repair strung them along long wires, which then missed
# by up to 60 ps more at global routing (run record Release 1.2).
set repair_dont_use {*_ASAP7_75t_SL INVxp*_ASAP7* HB*_ASAP7*}
set hold_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_layers {M8 M9}
set pin_layer_horizontal M4
set pin_layer_vertical M5
# pins as release 1.2 placed them, from the table of its abstract; empty to
# place them by interface on their edges
set pin_table tests/lef/release-1.2.pins

# floorplan
#
# The outline was sized at 53% utilization and 1.3:1 from the netlist of
# release 1.2, so a later change of cells moves the utilization and never
# the outline.
set die_area {0 0 254.988 196.290}
set core_area {2.16 2.16 252.828 194.130}
set target_utilization 53.0
set aspect_ratio 1.3
set macro_order {r0 r1 z0 z1 cb ce p0 p1 x0 x1}
set pin_channel 10.0
set least_pin_channel 8.0
set macro_halo 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins, from the west end of the south edge
set clock_pin_x 4.0
set reset_pins_span {2.0 10.0}
set scan_pins_span {10.0 30.0}
set lite_pins_start 30.0
set async_inputs {rst_n lite_rst_n}

# power grid
set rail_width 0.018
set strap_width 1.6
set strap_spacing 1.6
set ring_width 0.48
set ring_spacing 0.5
set ring_offset 0.25
set m9_max_pitch 40.0
set stack_cut_pitch 0.114
set stack_cuts 4

# scan
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_gate AND2x2_ASAP7_75t_R

# Functional constraints hold the scan enable at 0. The flow frees it, so
# that its buffer tree and the scan paths are timed and repaired.
set free_inputs {scan_en}

# placement
set placement_density 0.62
# Neither Liberty nor the constraints limit fanout; this limit only caps
# the loads of one net for repair. At 24 the scan enable alone, with
# 15,300 loads, took 1,046 buffers; at 64 it takes about 280, and slew and
# load limits still bound every net (run record Release 1.2).
set max_fanout 64
set setup_margin 0.0

# spare cells
#
# Groups stand on a grid of columns and rows over the open area below the
# macro row. More are added at registers farther than the reach from every
# group, such as those up the channels. The reach is 4 um inside the 40 um
# target, so that legalization and repair can move cells without breaking it.
set spare_grid {6 4}
set spare_reach 36.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_cells {
    nand NAND2xp5_ASAP7_75t_R 2
    nor  NOR2xp33_ASAP7_75t_R 2
    inv  INVx1_ASAP7_75t_R    2
    buf  BUFx2_ASAP7_75t_R    1
    ao   AO22x1_ASAP7_75t_R   1
    flop SDFHx1_ASAP7_75t_R   1
}
set spare_clock_pin u_clocks.u_stall_gate.u_cell/GCLK

# timing corners from the clock tree on
set timing_corners {ss ff}
# Hold repair before routing works on estimates and keeps 5 ps in hand. The
# ECO stage times as the sign-off does and repairs hold to 11 ps, 1 ps over
# the goal of 10 ps at FF (with 10 and 12 here, 55 more hold buffers in the
# layout of release 1.3, and 13.5 against 14.4 ps of hold at FF at the end).
set hold_margin 5.0

# port buffers
set port_buffer BUFx4f_ASAP7_75t_L

# clock tree
set clock_ports {clk}
set root_gates {u_clocks.u_stall_gate.u_cell u_clocks.u_lite_gate.u_cell}
set root_gate_offset {1.0 1.0}
set macro_clock_pin clk
set macro_gate_cell ICGx5_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_tree_skew 40
# The sign-off allows 60 ps of slew at a clock pin. Built to 60, the gated
# tree of release 1.3 left two read registers at 69 ps in the extracted
# layout; built to 50, it also came out 24 ps shorter.
set clock_max_slew 50
set clock_insertion_limits {core_clk 350 lite_clk 420}
set clock_skew_limit 80

# routing
set route_adjustment 0.25
set route_congestion_rounds 100
# Global routes may miss setup by up to 30 ps: the ECO stage's Vt swap on the
# extracted layout closes that much, with the SLVT share near 1% against its
# cap (the gated tree of release 1.3 left paths from the datapath branch into
# the first step clock's branch at -17 to -27 ps here).
set route_least_slack -30.0
set route_retry_markers 20
set route_retry_reach 3.0
# Each round's changed nets are routed again only at its end, which can
# cost tens of ps: release 1.6's second round ended at +11.7 ps by the
# repair's estimate and at -33.0 ps on its new routes (a macro write path
# whose hold buffers took detours), so a third round repairs on those.
set route_repair_rounds 3
# Hold repair on global routes runs once, after the setup rounds, and
# without padding of ends that meet hold narrowly: the ECO stage repairs
# hold to its own target on the extracted layout. Run in every round and
# padded, it put 858 hold buffers on paths that the later rounds changed at
# 833 ps, and 1,023 hold buffers took release 1.6's 1,100 MHz layout to
# 9,005 repair and hold buffers against its limit of 9,000.
set route_hold_margin -0.1

# ECO
set eco_vt_rounds 4
set eco_vt_target 0.0
set eco_slvt_cap 20.0
set eco_recover_floors {150 100 60}
# The sign-off's setup goal is 15 ps at SS. The routed stages time as the
# sign-off does, so the target lies 1 ps over the goal, for the tolerance
# below and for the hold repair and routing that follow the recovery.
set eco_setup_target 16.0
# A flop swapped to RVT loads its clock leaf with another pin capacitance, so
# clock arrivals, and the port budgets that follow them, move by hundredths
# of a picosecond with no swapped cell on the path (run record Release 1.2,
# change 11). Recovery therefore counts a path as late only when it ends
# more than this under its target, in ps.
set eco_recover_tolerance 0.5
set eco_hold_target 11.0

# speed grade
#
# The settings in this file are the 1,100 MHz grade's. A layout of another
# grade (FLOW_GRADE, which make sets) sources that grade's file here, which
# changes only what it names, each with its reason.
set core_period_ps 909
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "1100"} {
    source [file join [file dirname [file normalize [info script]]] grade_$::env(FLOW_GRADE).tcl]
}

# final database
#
# A gap takes filler of the flavour beside it, so every flavour is listed.
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set physical_cells [concat $tap_master $fill_cells]
