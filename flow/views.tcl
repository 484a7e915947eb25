# Hand-off views of the routed level: abstract, timing model of one corner

source $::env(FLOW_DIR)/load.tcl

read_db $results/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The model is written from the constraints without their driving cells,
# since it would count the clock port's driver into every arc.
set source [open $::env(SDC)]
set copy [open $results/${level}_final_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $results/${level}_final_$corner.sdc
set_propagated_clock [all_clocks]

# wires of this corner, with the kit's via resistance
source $::env(FLOW_DIR)/corner_spef.tcl
write_corner_spef $results/views_spef_$corner
set views $results/final
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
file delete -force $results/views_spef_$corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  file copy -force $results/final.gds $views/$level.gds
}
