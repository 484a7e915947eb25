# qsic_lane_group in scan shift at 25 MHz

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.195 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
# Shift with the clock gates open. The top keeps the group reset released
# while the tester shifts, and times it in the functional mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

source constraints/qsic_lane_group_budgets.sdc

# Timing views are written from a copy without this line, because the
# abstract would count the clock port's driver into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
