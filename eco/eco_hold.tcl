# Hold repair of the ECO on its extracted routes, at one corner
#
# With several corners loaded, the layout tool times the fast corner with
# delays near the slow one's, and a first ECO met hold there while sign-off
# found the new paths 0.087 ns short at the fast corner. So each corner that
# hold binds gets a session of its own (VIEW_CORNER), and the repair adds
# buffers only.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_steps.tcl

load_stage $::env(ECO_HOLD_FROM) propagated
set block [ord::get_db_block]
set_dont_use $layout_dont_use

take_start
global_route -start_incremental

source $::env(FLOW_DIR)/corner_spef.tcl
write_corner_spef $results/eco_spef_$corner
report_worst_slack -min > $reports/eco_hold_${corner}_before.rpt

# The repair needs free sites for its cells, so the fillers around the
# ECO's gates, which all the new paths pass, go first.
set gates {}
foreach inst [$block getInsts] {
  if {[string match "eco_*" [$inst getName]]} {
    lappend gates $inst
  }
}
remove_fillers_near $gates

set cells [hold_start_cells]
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
set known [dict create]
foreach name $cells {
  dict set known $name 1
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added $inst
  }
}
puts "eco: [llength $added] hold cells at the $corner corner"

place_new_cells
route_changes ECO${corner}FILL_
release_start_cells

save_stage $::env(ECO_HOLD_TO)
