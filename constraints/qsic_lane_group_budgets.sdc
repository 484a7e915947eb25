# Loads, variation and boundary budgets of qsic_lane_group, in every mode

set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary
# Every input and output is registered inside the group, and its other end is
# a register or a clamp at the top. The top takes 40% of the period on each
# side, so the group keeps 60%, less the uncertainty, between its pin and its
# own register (at 6.451 ns: 2.580 ns outside, 3.676 ns inside).
source /opt/signoff/sdc.tcl

set period [get_property [get_clocks clk] period]
set budget [expr {0.4 * $period}]
set outside [at_mean_arrival clk]

set inputs [get_ports {rst_n hold bist_run ctx_valid ctx_lane* ctx_data* lane_start* sym_wr_* fb_i* fb_q* scan_en scan_in*}]
set outputs [get_ports {bist_done bist_fail sum_i* sum_q* save_valid save_lane* save_data* scan_out*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
