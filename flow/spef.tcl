# Parasitics of a routed level for timing outside the flow, with its constraints

set analysis_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl

set database [expr {[info exists ::env(SPEF_DB)] ? $::env(SPEF_DB) : "$results/final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$results/final"}]
file mkdir $spef_dir
read_db $database

# The platform's rules hold one model, so the slow and the fast file carry
# the same wires. Each is read back for its corner, which proves it parses
# and gives the hand-off constraints below their clock arrivals.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $corners {
  write_spef $spef_dir/${level}_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $spef_dir/${level}_$corner.spef
}
report_parasitic_annotation

# constraints behind the tree, self-contained for hand-off
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $spef_dir/$level.sdc
