# Quitman-SIC top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# own cells of the top, partitions excluded: twice the estimate of 30,000
cells = 60000

[limits]
# 2% per rail at 1.25 times the peak workload, which is 1.6% at the workload's
# own power. The levels' drops add: qsic_lane_group takes 0.25% (its routed
# grid reads 0.084%) and the top the remaining 1.35%.
ir_drop_pct = 1.35

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks in the functional modes
[[timing.clock]]
name = "clk"
modes = ["func", "func_off"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.195]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "func_off"]
period_ns = 12.902
uncertainty_ns = [0.05, 0.195]

[[timing.clock]]
name = "tck"
modes = ["func", "func_off"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.195]

# every clock in scan shift runs at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.195]

# composite, west edge
[[timing.port]]
name = "cmp_*"
modes = ["func", "func_off"]
input_ns = [0.0, 2.6]

# residual, notch inner edge
[[timing.port]]
name = "res_*"
modes = ["func", "func_off"]
output_ns = [0.0, 2.3]

# symbols and slot timing from the decoder, south edge
[[timing.port]]
name = "sym_*"
modes = ["func", "func_off"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "slot_*"
modes = ["func", "func_off"]
input_ns = [0.0, 3.5]

# AXI4-Lite, half of the axi_clk period
[[timing.port]]
name = "s_axi_*"
modes = ["func", "func_off"]
input_ns = [0.0, 6.45]
output_ns = [0.0, 6.45]

# isolation enable; held at 1 by case analysis in func_off
[[timing.port]]
name = "iso_en"
modes = ["func"]
input_ns = [0.0, 3.2]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput and latency from the peak workload run of the testbench
[[goal]]
figure = "bench_residual_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 1040

[[goal]]
figure = "bench_turnaround_cycles"
max = 22

# outline at RTL freeze: an L of 6,120,303 um2 holds the frozen netlist's
# cells and macros at 62% utilization; its box is 3,921.6 x 1,965.6 um
[[goal]]
figure = "die_area_um2"
max = 7710000
