# Clock trees, then setup and hold repair on the propagated clocks

set analysis_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
load_stage place

set block [ord::get_db_block]
set_dont_use $layout_dont_use
estimate_parasitics -placement

# trees
# The kit's cells allow a fanout of 8, the tree's leaves too. Skew is bounded,
# since the builder would otherwise spend it on data paths. Sinks that are
# blocks bring their own insertion delay from their views, and the tree
# balances against it.
# A level may be restricted to the stronger buffers (cts_buffers).
set cts_options {}
if {[info exists cts_buffers]} {
  lappend cts_options -buf_list $cts_buffers
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -apply_ndr $cts_ndr {*}$cts_options
report_clock_skew > $reports/cts_skew_raw.rpt

# A clock of a few registers may be left without a tree, its port wired
# straight to the clock pins, which the sign-off fails. Such a port gets a
# buffer.
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  if {$source eq "" || [get_property $source direction] ne "input"} {
    continue
  }
  set net [[$block findBTerm [get_full_name $source]] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] || [[$iterm getInst] isBlock]} {
      incr direct
    }
  }
  if {$direct > 0} {
    puts "cts: [get_name $clock] reaches $direct clock pins straight from its port, buffered there"
    insert_buffer -buffer_cell $cts_port_buffer -net [$net getName] \
      -buffer_name cts_port_[get_name $clock] -net_name cts_port_[get_name $clock]
  }
}

# constraints again, now that the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
report_worst_slack -max > $reports/cts_wns.rpt
report_tns > $reports/cts_tns.rpt
report_worst_slack -min > $reports/cts_hold_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt
report_design_area

save_stage cts
