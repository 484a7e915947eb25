# Power intent of a routed level: clamps, region and supplies

set parts [file join [file dirname [info script]] isolation]
source $parts/common.tcl

# The top's final database by default. CHECK_DB names the group's or a
# copy, CHECK_UPF another power intent, for example the hand-off's.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/qsic/final.odb"}]
set upf_file [expr {[info exists ::env(CHECK_UPF)] ? $::env(CHECK_UPF) : "upf/qsic.upf"}]
set clamp_pattern {u_iso_clamp.*}
set failures 0

source $parts/upf.tcl

# The top's clamps are judged by their function, so the cells' Liberty is
# read first. The group's check needs none.
foreach name {LIB_SLOW SRAM_LIB_SLOW} {
  if {[info exists ::env($name)]} {
    read_liberty $::env($name)
  }
}
if {![file readable $database]} {
  stop "no database $database"
}
read_db $database
set block [ord::get_db_block]

# the group on its own
if {[$block findInst $region_name] eq "NULL"} {
  source $parts/group.tcl
  verdict
}

# the top, with the switched group and its clamps
if {![info exists ::env(LIB_SLOW)]} {
  stop "the top's check needs the cells' Liberty in LIB_SLOW"
}
set dbu [$block getDbUnitsPerMicron]
set region [$block findInst $region_name]
set group_master [$region getMaster]
set always_on {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $group_master && $inst ne $region} {
    lappend always_on $inst
  }
}

source $parts/clamps.tcl
source $parts/enable.tcl
source $parts/region.tcl
source $parts/supplies.tcl
verdict
