# Constraints of one mode at one corner, with the port budgets' reference
# register written out
#
# The mode files find their reference register by the clock tree's mean
# arrival, through sign-off's own helper. Chip integration has neither that
# helper nor the level as a block of its own: loaded flat, the mean takes in
# the groups' registers too, and moved the budgets by 0.07 ns at the fast
# corner. So each mode is read here as sign-off reads it, on the routed
# level with its blocks as views and one corner loaded, and written back
# with the register named.

source $::env(FLOW_DIR)/load.tcl

set mode $::env(MODE)
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$results/final"}]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $results/final.def
read_spef $spef_dir/${level}_$corner.spef

set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $spef_dir/${level}_${mode}_$corner.sdc
