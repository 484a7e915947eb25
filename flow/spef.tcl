# Parasitics of a routed level for timing outside the flow, with its constraints
#
# This step runs in the open flow's tool on the final DEF, whose extractor is
# the one that sign-off uses. The layout tool's own extractor read about 8%
# more capacitance a net, so hand-off timing on its SPEF missed sign-off's
# slack by up to 0.07 ns. Its extraction still serves the ECO stage and the
# timing views, where it errs on the slow side.

set analysis_corners {slow typ fast}
source $::env(FLOW_DIR)/load.tcl

set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$results/final"}]
file mkdir $spef_dir
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $results/final.def

# Every reader of the hand-off set then times the wires that sign-off times,
# and reading each file back proves that it parses.
source $::env(FLOW_DIR)/corner_spef.tcl
define_process_corner -ext_model_index 0 nominal
write_corner_spef $spef_dir
report_parasitic_annotation

# constraints behind the tree, self-contained for hand-off
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $spef_dir/$level.sdc
