# Asynchronous inputs and clock crossings of qsic

# resets
# rst_n, axi_rst_n and trst_n are asynchronous. The first two are sampled
# by reset synchronizers, and trst_n is released while tms holds the TAP in
# Test-Logic-Reset, so each gets a bound of one core period to the pins that
# take it in place of setup, recovery and removal against a clock.
set resets [get_ports {rst_n axi_rst_n trst_n}]
set_max_delay 6.451 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# tck and clk
# tck is asynchronous to the core clock. Every signal between the two passes
# a qsic_sync2, or is held stable behind a synchronized request, so a path
# only has to settle within one core period. A clock group would drop that
# bound, so each direction gets a maximum delay and no hold check.
set_max_delay 6.451 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 6.451 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
