# Scan flops in place of plain ones, by odb, before the power grid
#
# Each flop becomes its scan twin with the same name, place and nets. The
# scan enable goes to the scan_en port at once and the scan data stay open
# until stitching after global placement. The kit's scan insertion crashes
# once the grid is built, and the placer offers none, so it is done here.

source $::env(FLOW_DIR)/load.tcl
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  error "scan: port $scan_enable_port has no net"
}

set swapped 0
set excluded 0
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }

  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  dict incr counts "$master_name -> [$twin getName]"
  incr swapped
}

puts "scan: $swapped flops swapped, $excluded left out by $scan_exclude"
dict for {pair count} $counts {
  puts "scan:   $pair: $count"
}
if {$swapped == 0} {
  error "scan: no flop swapped"
}

save_stage scan
