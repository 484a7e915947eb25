# Common start of every layout stage

set level $::env(LEVEL)
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/settings_$level.tcl

# Libraries of the slow corner, or of the corner of a timing view, whose
# file names view_corners maps from the slow ones.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
foreach lib [list $::env(LIB_SLOW) {*}$::env(MACRO_LIBS_SLOW)] {
  if {$corner ne "slow"} {
    set lib [string map [dict get $view_corners $corner] $lib]
  }
  if {![file exists $lib]} {
    error "load: no library $lib for the $corner corner"
  }
  read_liberty $lib
}

# Opens the database of the stage before, with constraints and wire values.
proc load_stage {stage} {
  read_db $::results/$stage.odb
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
}
