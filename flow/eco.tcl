# Setup and hold repair on the routed database, with extracted wires
#
# Repair before detailed routing times wires from the global route, and a few
# weak gates on long wires came out slower once routed and extracted. Here
# they are repaired on the extracted routes, and only the nets whose pins
# changed or moved are routed again.

set analysis_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
load_stage detail propagated

set block [ord::get_db_block]
set_dont_use $layout_dont_use

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}

# pins of every net before the repair
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

source $::env(FLOW_DIR)/corner_spef.tcl
write_corner_spef $results/eco_spef
report_worst_slack -max > $reports/eco_before_wns.rpt
report_tns > $reports/eco_before_tns.rpt

# repair
# Hold buffers on the SRAM pins lengthen their nets, and the slew repair
# that follows them can speed up a path again (an inverter pair on a BIST
# address left 2 ps of hold). So slew and load are repaired on both sides of
# the hold repair, and hold once more at the end.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

# The wires of every net whose pins changed or moved are taken out, so that
# the incremental global route and the router make them again.
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets changed"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

save_stage eco
