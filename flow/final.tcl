# Final database, DEF and netlist, with timing on extracted wires

set analysis_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
load_stage eco propagated

# written ahead of extraction, which drops the router's patches
save_stage final
write_def $results/final.def
write_verilog $results/final.v

# Timed on the kit's extraction rules, scaled per corner, as in the ECO stage
# and sign-off. The platform's rcx_patterns.rules read the derivative's
# last setup path 0.18 ns faster than sign-off did (+0.13 against -0.05 ns).
source $::env(FLOW_DIR)/corner_spef.tcl
write_corner_spef $results/final_spef
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_hold.rpt
report_worst_slack -max > $reports/final_wns.rpt
report_tns > $reports/final_tns.rpt
report_worst_slack -min > $reports/final_hold_wns.rpt
report_clock_skew > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area > $reports/final_area.rpt
report_design_area
