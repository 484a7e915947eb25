# Filler cells and detailed route

source $::env(FLOW_DIR)/load.tcl
load_stage global propagated

set block [ord::get_db_block]

# The router starts only from a global route without overflow. The global
# router writes its report only where there is some.
set overflow 0
if {[file exists $results/global_congestion.rpt]} {
  set congestion [open $results/global_congestion.rpt]
  set overflow [regexp -all {violation type} [read $congestion]]
  close $congestion
}
if {$overflow > 0} {
  error "detail: the global route has $overflow gcells over capacity"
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
