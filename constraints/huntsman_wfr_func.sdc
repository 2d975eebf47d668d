# Huntsman-WFR functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 909 [get_ports clk]

# lite_clk
# The divider gate passes every second core pulse, so the AXI4-Lite clock is a
# divide-by-2 of core_clk that keeps the core's high pulse (master edges 1, 2, 5).
# It is defined on the gate cell's own output because sign-off reads the layout flat.
create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins {u_clocks.u_lite_gate.u_cell/GCLK}]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held low in function, so the clock gates' test enables and the
# scan muxes stay out of the timing. Its shift value is timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro has a typical view only, so it takes 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set lite_io [at_mean_arrival lite_clk]

# slope stream, west edge
set slope_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$core_io -max 364 $slope_in
set_input_delay {*}$core_io -min 0 $slope_in
set_output_delay {*}$core_io -max 364 [get_ports s_axis_tready]
set_output_delay {*}$core_io -min 0 [get_ports s_axis_tready]

# phase stream, east edge
set phase_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_input_delay {*}$core_io -max 455 [get_ports m_axis_tready]
set_input_delay {*}$core_io -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_io -max 455 $phase_out
set_output_delay {*}$core_io -min 0 $phase_out

# AXI4-Lite, south edge
set lite_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
    s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
    s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$lite_io -max 1000 $lite_in
set_input_delay {*}$lite_io -min 0 $lite_in
set_output_delay {*}$lite_io -max 1000 $lite_out
set_output_delay {*}$lite_io -min 0 $lite_out

# divided-clock phase and scan, south edge
set south_in [get_ports {scan_en scan_in[*]}]
set south_out [get_ports {lite_phase scan_out[*]}]
set_input_delay {*}$core_io -max 455 $south_in
set_input_delay {*}$core_io -min 0 $south_in
set_output_delay {*}$core_io -max 455 $south_out
set_output_delay {*}$core_io -min 0 $south_out

# resets
# rst_n is asynchronous at its pin. It gets one core period into the first
# stage of its synchronizer, whatever the clock latency there.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_pins {u_clocks.u_core_sync.meta*/D}]

# No hold check on rst_n, because the synchronizer's second stage takes up an early arrival.
set_false_path -hold -from [get_ports rst_n]

# lite_rst_n is asynchronous at its pin and gets the same bound into its synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_ports lite_rst_n] \
    -to [get_pins {u_clocks.u_lite_sync.meta*/D}]

# No hold check on lite_rst_n, for the same reason.
set_false_path -hold -from [get_ports lite_rst_n]
