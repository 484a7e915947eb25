# qsic_lane_group for synthesis, layout and its timing views: func with scan_en
# left free, so that shift paths get hold repair and the views keep the scan
# arcs that the top's shift mode needs

create_clock -name clk -period 6.451 [get_ports clk]
set_clock_uncertainty -setup 0.195 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
# Test mode bypasses the reset synchronizers at the top and is only timed in
# shift.
set_case_analysis 0 [get_ports test_mode]

source constraints/qsic_lane_group_budgets.sdc

# Timing views are written from a copy without this line, because the
# abstract would count the clock port's driver into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
