# Parasitics of a routed level for timing outside the flow, with its constraints

set analysis_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl

set database [expr {[info exists ::env(SPEF_DB)] ? $::env(SPEF_DB) : "$results/final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$results/final"}]
file mkdir $spef_dir
read_db $database

# The kit's rules hold one model. The corners scale its capacitance by
# 1.12 (slow, max RC) and 0.88 (fast, min RC) through the file's capacitance
# unit, so that every reader of the hand-off set times the wires that
# sign-off times. Each file is read back for its corner, which proves it
# parses and gives the hand-off constraints below their clock arrivals.
set capacitance_unit {slow 1.12 fast 0.88}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $spef_dir/${level}_nominal.spef
foreach corner $corners {
  set nominal [open $spef_dir/${level}_nominal.spef]
  set scaled [open $spef_dir/${level}_$corner.spef w]
  set header 1
  while {[gets $nominal line] >= 0} {
    if {$header && [string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT [dict get $capacitance_unit $corner] PF"
      set header 0
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
}
file delete $spef_dir/${level}_nominal.spef
foreach corner $corners {
  read_spef -corner $corner $spef_dir/${level}_$corner.spef
}
report_parasitic_annotation

# constraints behind the tree, self-contained for hand-off
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $spef_dir/$level.sdc
