# Parasitics of a routed level for timing outside the flow, with its constraints

set analysis_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl

set database [expr {[info exists ::env(SPEF_DB)] ? $::env(SPEF_DB) : "$results/final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$results/final"}]
file mkdir $spef_dir
read_db $database

# Every reader of the hand-off set then times the wires that sign-off times,
# and reading each file back proves that it parses.
source $::env(FLOW_DIR)/corner_spef.tcl
write_corner_spef $spef_dir
report_parasitic_annotation

# constraints behind the tree, self-contained for hand-off
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $spef_dir/$level.sdc
