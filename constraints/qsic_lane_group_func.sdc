# qsic_lane_group in the functional mode

create_clock -name clk -period 6.451 [get_ports clk]
set_clock_uncertainty -setup 0.195 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
# Scan shift is timed in its own mode, so scan_en and test_mode are held at
# their functional value here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/qsic_lane_group_budgets.sdc

# Timing views are written from a copy without this line, because the
# abstract would count the clock port's driver into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
