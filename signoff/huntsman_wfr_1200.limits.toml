# Huntsman-WFR 1,200 MHz speed grade: the block's limits with the core clock
# at 833 ps and the AXI4-Lite clock at 1,666 ps. Port budgets, uncertainty,
# layers, IR drop, outline and the cycle goals are those of the 1,100 MHz
# grade; the neighbours' delays at the ports do not change with the grade.
kind = "block"
kit = "asap7"

# the specification estimates about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
# reset pins into their synchronizers
max_delay_ns = 0.833

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.666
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

# last slope in to last phase word out at four iterations, in cycles as at
# 1,100 MHz (27.5 us at 1,200 MHz, within the 30 us budget)
[[goal]]
figure = "bench_latency_cycles"
max = 33000

# last dot-product read to first read of the next pass
[[goal]]
figure = "bench_turnaround_cycles"
max = 33

# the outline of the 1,100 MHz grade, so that the top level places either
[[goal]]
figure = "die_area_um2"
max = 50053
