# qsic in the functional mode with the switched region off

source constraints/qsic_clocks.sdc

# mode
# The region is off only while iso_en is high, which clamps the outputs of
# u_lanes_sw and holds it in reset. iso_en is registered before the clamps,
# so the case value stops at that register and the clamped paths are timed
# as in func, which only adds paths. Scan is held off as in func.
set_case_analysis 1 [get_ports iso_en]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/qsic_environment.sdc
source constraints/qsic_ports.sdc
source constraints/qsic_crossings.sdc
