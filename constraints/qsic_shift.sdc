# qsic in scan shift: the tester drives clk, axi_clk and tck at 25 MHz with
# one waveform

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
# In shift axi_clk carries the tester's waveform undivided, so it is a clock of
# its own port and is timed together with clk, as chains may pass between the
# two domains.
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
create_clock -name tck -period 40.0 [get_ports tck]

set_clock_uncertainty -setup 0.195 [get_clocks {clk axi_clk tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk tck}]

# mode
# Shift with the clock gates open and the reset synchronizers bypassed, and
# the region powered, so that its chains shift too.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports iso_en]
# The tester keeps every reset released while it shifts. Resets are timed in
# the functional modes.
set_case_analysis 1 [get_ports {rst_n axi_rst_n trst_n}]

source constraints/qsic_environment.sdc

# port budgets
# The tester drives inputs and samples outputs with 40% of the period on each
# side (16 ns), the scan chains and the functional ports alike.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]
set core_in [get_ports {cmp_i* cmp_q* sym_data* sym_slot* sym_last sym_valid slot_start slot_id* slot_time* scan_in* scan_sw_in*}]
set core_out [get_ports {res_i* res_q* res_valid sym_ready scan_out* scan_sw_out*}]
set_input_delay {*}$outside -max 16.0 $core_in
set_input_delay {*}$outside -min 0.0 $core_in
set_output_delay {*}$outside -max 16.0 $core_out
set_output_delay {*}$outside -min 0.0 $core_out

set outside [at_mean_arrival axi_clk]
set axi_in [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$outside -max 16.0 $axi_in
set_input_delay {*}$outside -min 0.0 $axi_in
set_output_delay {*}$outside -max 16.0 $axi_out
set_output_delay {*}$outside -min 0.0 $axi_out

# test access port, as in func
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -clock_fall -max 8.0 [get_ports {tms tdi}]
set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 8.0 [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]

source constraints/qsic_crossings.sdc
