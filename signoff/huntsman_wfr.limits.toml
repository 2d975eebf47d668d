# Huntsman-WFR: the specification's limits for the block
kind = "block"
kit = "asap7"

# the specification estimates about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
# reset pins into their synchronizers
max_delay_ns = 0.909

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["lite_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
optional = true

# slope stream, west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# phase stream, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# AXI4-Lite, against the divided clock
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# divided-clock phase and scan ports in functional mode
[[timing.port]]
name = ["lite_phase", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0 }

# last slope in to last phase word out at four iterations: 30 us
[[goal]]
figure = "bench_latency_cycles"
max = 33000

# last dot-product read to first read of the next pass
[[goal]]
figure = "bench_turnaround_cycles"
max = 33

# outline of release 1.2, which the top level places: 53% starting
# utilization at 1.3:1, die 254.988 x 196.290 um
[[goal]]
figure = "die_area_um2"
max = 50053
