# Placement: global placement, scan stitching, repair, detailed placement

source $::env(FLOW_DIR)/load.tcl
load_stage pdn

set_dont_use $layout_dont_use

# global placement
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad_global -pad_right $place_pad_global
report_worst_slack -max > $reports/place_global_wns.rpt

# scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# port buffers, then slew, load and fanout (the scan enable gets its tree here)
estimate_parasitics -placement
buffer_ports
repair_design
set enable_net [[$block findBTerm $scan_enable_port] getNet]
puts "scan: $scan_enable_port drives [llength [$enable_net getITerms]] pins after repair"

# detailed placement
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
check_placement -verbose

# timing at the slow corner, before the clock tree
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.rpt
report_worst_slack -max > $reports/place_wns.rpt
report_tns > $reports/place_tns.rpt
report_worst_slack -min > $reports/place_hold_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_design_area

save_stage place
write_def $results/place.def
