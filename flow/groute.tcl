# Global route, with congestion report and map

source $::env(FLOW_DIR)/load.tcl
load_stage place

set block [ord::get_db_block]

# Metal2 is crowded by the cells' pins and Metal3 by the vias to them, so
# the router keeps more of their capacity in hand than of the upper layers.
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

file delete -force $results/groute_congestion.rpt
global_route -congestion_report_file $results/groute_congestion.rpt -allow_congestion \
  -guide_file $results/groute.guide -verbose

# timing on the global routes, before the clock tree
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/groute_setup.rpt
report_worst_slack -max > $reports/groute_wns.rpt
report_tns > $reports/groute_tns.rpt
report_worst_slack -min > $reports/groute_hold_wns.rpt
report_design_area > $reports/groute_area.rpt

save_stage groute
write_def $results/groute.def

# congestion map from the guides, against the tracks the router may use
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] lowest highest
set capacities {}
set counting 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $lowest} {
    set counting 1
  }
  if {$counting} {
    set adjustment [expr {[dict exists $layer_adjustment [$layer getName]] ? [dict get $layer_adjustment [$layer getName]] : 0.0}]
    lappend capacities "[$layer getName]:[expr {[$layer getPitch] / double([$block getDbUnitsPerMicron])}]:$adjustment"
  }
  if {[$layer getName] eq $highest} {
    set counting 0
  }
}
puts [exec python3 $::env(FLOW_DIR)/congestion_map.py $results/groute.guide $results/groute.def \
  $results/groute_congestion.rpt $results/groute_congestion.png {*}$capacities]
