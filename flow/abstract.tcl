# Views of the level for the one above: abstract LEF and a timing model
#
# Each corner's model is written in a session of its own: with several
# corners loaded, every model takes the slow clock-to-output.

source $::env(FLOW_DIR)/load.tcl

read_db $results/groute.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The model is written from the constraints without their driving cells,
# since it would count the clock port's driver into every arc.
set source [open $::env(SDC)]
set copy [open $results/${level}_views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $results/${level}_views_$corner.sdc

estimate_parasitics -global_routing
set views $results/views
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
