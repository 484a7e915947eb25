# qsic in the functional mode, both lane groups powered

source constraints/qsic_clocks.sdc

# mode
# Scan shift is timed in its own mode, so scan_en and test_mode are held at
# their functional value here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/qsic_environment.sdc
source constraints/qsic_ports.sdc

# isolation enable, south edge
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.2 [get_ports iso_en]
set_input_delay {*}$outside -min 0.0 [get_ports iso_en]

source constraints/qsic_crossings.sdc
