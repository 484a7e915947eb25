# qsic for synthesis and layout: func with scan_en left free, so that the
# shift paths along the chains get hold repair together with the functional
# ones. Sign-off holds scan_en in each of its modes instead.

source constraints/qsic_clocks.sdc

# mode
# Test mode bypasses every reset synchronizer and is only timed in shift.
set_case_analysis 0 [get_ports test_mode]

source constraints/qsic_environment.sdc
source constraints/qsic_ports.sdc

# isolation and scan enables, south edge
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.2 [get_ports iso_en]
set_input_delay {*}$outside -min 0.0 [get_ports iso_en]
set_input_delay {*}$outside -max 2.58 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# scan_en switches only between shift and capture, on the tester's 40 ns
# clock, and the shift modes time it at that period. Two core periods of
# setup leave its tree room before the groups' scan_en pins, whose views ask
# 2.8 ns of setup. Hold stays on the launch edge, counted in periods of the
# capturing clock, which is axi_clk at the AXI slave.
set_multicycle_path -setup -end 2 -from [get_ports scan_en]
set_multicycle_path -hold -end 1 -from [get_ports scan_en]

source constraints/qsic_crossings.sdc
