# Port budgets of qsic in the functional modes, counted from the mean clock
# arrival at the registers

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

# composite, west edge
set composite [get_ports {cmp_i* cmp_q*}]
set_input_delay {*}$outside -max 2.6 $composite
set_input_delay {*}$outside -min 0.0 $composite

# residual, notch inner edge
set residual [get_ports {res_i* res_q* res_valid}]
set_output_delay {*}$outside -max 2.3 $residual
set_output_delay {*}$outside -min 0.0 $residual

# symbol stream and slot announcements, south edge
set decoder_in [get_ports {sym_data* sym_slot* sym_last sym_valid slot_start slot_id* slot_time*}]
set_input_delay {*}$outside -max 3.5 $decoder_in
set_input_delay {*}$outside -min 0.0 $decoder_in
set_output_delay {*}$outside -max 3.5 [get_ports sym_ready]
set_output_delay {*}$outside -min 0.0 [get_ports sym_ready]

# Scan ports have no functional listener. They get 40% of the period each
# side, as in shift, so that the chain ends are placed near their pins.
set scan_in [get_ports {scan_in* scan_sw_in*}]
set scan_out [get_ports {scan_out* scan_sw_out*}]
set_input_delay {*}$outside -max 2.58 $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside -max 2.58 $scan_out
set_output_delay {*}$outside -min 0.0 $scan_out

# AXI4-Lite, half of the axi_clk period on each side
set outside [at_mean_arrival axi_clk]
set axi_in [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$outside -max 6.45 $axi_in
set_input_delay {*}$outside -min 0.0 $axi_in
set_output_delay {*}$outside -max 6.45 $axi_out
set_output_delay {*}$outside -min 0.0 $axi_out

# test access port
# The host drives tms and tdi on the falling edge of tck and samples tdo on
# the rising edge, while the TAP launches tdo on the falling edge. The board
# and host take 8 ns of each 20 ns half period.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -clock_fall -max 8.0 [get_ports {tms tdi}]
set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 8.0 [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]
