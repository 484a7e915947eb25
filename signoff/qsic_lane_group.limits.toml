# qsic_lane_group, the hardened partition of the lanes: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# twice the first estimate of 42,000 (four lanes); the group now holds two
cells = 84000

[limits]
# the group's share of the 1.6% drop at the workload's own power (2% at 1.25
# times peak); the top takes the remaining 1.35%
ir_drop_pct = 0.25

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.195]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.195]

# outline at RTL freeze: the frozen netlist's cells and macros at 62%
# utilization, in a die of 1,669.92 x 646.38 um
[[goal]]
figure = "die_area_um2"
max = 1080000
