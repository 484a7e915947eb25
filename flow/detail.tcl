# Filler cells and detailed route

source $::env(FLOW_DIR)/load.tcl
load_stage global propagated

set block [ord::get_db_block]

# The router starts only from a global route that fits the real tracks.
# Its overflow counts against the capacity left after the layer
# adjustments, which hold tracks back for the router. An edge over that
# capacity by fewer tracks than were held back on it still has free tracks
# (at least the smallest adjustment of its direction, over all its layers),
# and the router takes those. The top's routes ended with a track over on a
# few such edges, beside the supply straps' via stacks at the notch's inner
# corner, in places that moved with each placement.
set tech [ord::get_db_tech]
set smallest [dict create HORIZONTAL 1.0 VERTICAL 1.0]
foreach {name adjustment} $layer_adjustment {
  set direction [[$tech findLayer $name] getDirection]
  dict set smallest $direction [expr {min([dict get $smallest $direction], $adjustment)}]
}
set within 0
set over 0
if {[file exists $results/global_congestion.rpt]} {
  set congestion [open $results/global_congestion.rpt]
  set direction ""
  foreach line [split [read $congestion] "\n"] {
    if {[regexp {violation type: (Horizontal|Vertical) congestion} $line -> kind]} {
      set direction [string toupper $kind]
    } elseif {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      if {$direction eq ""} {
        error "detail: congestion entry without a direction: $line"
      }
      set share [dict get $smallest $direction]
      set held_back [expr {$share >= 1.0 ? 0 : int(floor($capacity * $share / (1.0 - $share)))}]
      if {$usage - $capacity <= $held_back} {
        incr within
      } else {
        incr over
      }
      set direction ""
    }
  }
  close $congestion
}
puts "detail: $within gcell edges over the adjusted capacity within the tracks held back, $over beyond"
if {$over > 0} {
  error "detail: the global route has $over gcell edges over the real tracks"
}

# Filler cells go in before the router, which then keeps clear of them.
# Decap cells are left out, since they break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/detail_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
check_antennas -report_file $reports/detail_antenna.rpt

save_stage detail
