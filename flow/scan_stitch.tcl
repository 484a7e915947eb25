# Scan chains by location, sourced by place.tcl after global placement
#
# The scan flops are cut into balanced chains by location. At the top, the
# first chains run through the always-on group's own chains first, so their
# share of top flops is smaller by the group's chain length.

set block [ord::get_db_block]

proc port_bit {port index} {
  set bterm [$::block findBTerm "${port}\[$index\]"]
  if {$bterm eq "NULL"} {
    error "scan: no port ${port}\[$index\]"
  }
  return $bterm
}

# Net on a pin, made if the pin has none.
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set name "scan_[$inst getId]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# Removes a net that nothing reads any more, with the tie cell or the
# buffers that drove it.
proc drop_if_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[string match *tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } elseif {[is_buffer $inst]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      drop_if_unread $input
    }
  }
}

# The port that drives a net, through the buffers that placement put in.
proc driving_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} {
    return 0
  }

  # the reset's driver, through the buffers and inverter pairs that
  # placement put in
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match *tie* [[$driver getMaster] getName]]} {
      return 0
    }
    if {![is_buffer $driver] && ![string match {sg13g2_inv_*} [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc is_flop {inst} {
  return [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]
}

# Flops and macros whose outputs reach a flop's data pin through logic.
# Ports and tie cells are not listed.
proc data_sources {inst} {
  set sources {}
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[[$driver getMaster] isBlock]} {
        lappend sources macro
      } elseif {[is_flop $driver]} {
        lappend sources $driver
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return $sources
}

# A chain's last flop drives its scan output in functional mode, so it must
# hold a known value from the reset on. Only input registers are taken: a
# flop with a reset whose data comes from ports and its own output alone. A
# flop further down a datapath can carry an unknown from a memory row that
# was never written, and a synchronizer's first stage is never taken.
proc can_end_chain {inst} {
  set name [$inst getName]
  foreach pattern $::sync_first_stage {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  if {![has_reset $inst]} {
    return 0
  }
  foreach source [data_sources $inst] {
    if {$source ne $inst} {
      return 0
    }
  }
  return 1
}

proc drive_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne $net} {
    drop_if_unread $old
  }
}

# scan flops that are still open
set twins [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $twins [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] == 0} {
  error "scan: no scan flop to stitch"
}

# Chain lengths: chains that run through a group chain first start at that
# chain's length, and the top flops even out the rest.
set bases {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend bases [expr {$chain < $scan_group_chains ? $scan_group_chain_length : 0}]
}
set total [llength $flops]
set level_low 0
set level_high [expr {$total + $scan_group_chain_length}]
while {$level_low < $level_high} {
  set level [expr {($level_low + $level_high) / 2}]
  set room 0
  foreach base $bases {
    incr room [expr {max(0, $level - $base)}]
  }
  if {$room >= $total} {
    set level_high $level
  } else {
    set level_low [expr {$level + 1}]
  }
}
set lengths {}
set left $total
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set share [expr {max(0, $level_low - [lindex $bases $chain])}]
  set share [expr {min($share, $left)}]
  lappend lengths $share
  incr left -$share
}
set lengths [lreplace $lengths end end [expr {[lindex $lengths end] + $left}]]

# order by location
# The flops are cut by x into strips, one a chain, of the lengths above.
# Each chain runs north through the west half of its strip and back south
# through the east half, so that both its ends lie at the south edge, where
# the scan ports are.
set by_x [lsort -integer -index 1 $flops]
set first 0
set chain_members {}
foreach length $lengths {
  set strip [lrange $by_x $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set members {}
  foreach flop [concat $north $south] {
    lappend members [lindex $flop 0]
  }
  lappend chain_members $members
}

# Chain ends: the last input register among a chain's last
# scan_end_search flops, or else the input register nearest its end that
# no other chain ends on, moved over from its own chain.
set scan_end_search 200
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chain_members $chain]
  if {[llength $members] == 0} {
    continue
  }
  set end NULL
  set stop [expr {max(0, [llength $members] - $scan_end_search)}]
  for {set index [expr {[llength $members] - 1}]} {$index >= $stop} {incr index -1} {
    if {[can_end_chain [lindex $members $index]]} {
      set end [lindex $members $index]
      break
    }
  }
  if {$end eq "NULL"} {
    lassign [[lindex $members end] getLocation] end_x end_y
    set by_distance {}
    foreach flop $flops {
      lassign $flop inst x y
      lappend by_distance [list $inst [expr {abs($x - $end_x) + abs($y - $end_y)}]]
    }
    foreach candidate [lsort -integer -index 1 $by_distance] {
      set inst [lindex $candidate 0]
      if {[lsearch -exact $ends $inst] < 0 && [can_end_chain $inst]} {
        set end $inst
        break
      }
    }
  }
  if {$end eq "NULL"} {
    error "scan: chain $chain has no flop that may end it"
  }
  lappend ends $end
  for {set other 0} {$other < $scan_chains} {incr other} {
    set index [lsearch -exact [lindex $chain_members $other] $end]
    if {$index >= 0} {
      lset chain_members $other [lreplace [lindex $chain_members $other] $index $index]
    }
  }
  set members [lindex $chain_members $chain]
  lset chain_members $chain [linsert $members end $end]
}

# stitch
set report [open $reports/scan_chains.rpt w]
puts $report "chain scan_in scan_out group_flops own_flops first last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chain_members $chain]

  set net [port_net [port_bit $scan_in_port $chain]]
  set group_flops 0
  if {$chain < $scan_group_chains} {
    set group [$block findInst $scan_group_instance]
    set group_in [$group findITerm "${scan_group_in_pin}\[$chain\]"]
    set group_out [$group findITerm "${scan_group_out_pin}\[$chain\]"]
    set old [$group_in getNet]
    $group_in disconnect
    $group_in connect $net
    drop_if_unread $old
    set old [$group_out getNet]
    if {$old ne "NULL"} {
      $group_out disconnect
      drop_if_unread $old
    }
    set net [pin_net $group_out]
    set group_flops $scan_group_chain_length
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [pin_net [$inst findITerm Q]]
  }
  drive_port [port_bit $scan_out_port $chain] $net
  puts $report [format "%d %s %s %d %d %s %s" $chain "${scan_in_port}\[$chain\]" \
    "${scan_out_port}\[$chain\]" $group_flops [llength $members] \
    [expr {[llength $members] ? [[lindex $members 0] getName] : "-"}] \
    [expr {[llength $members] ? [[lindex $members end] getName] : "-"}]]
}

# The switched group keeps its own chains, which the RTL wires to their
# ports through the clamps.
if {[info exists scan_region_instance]} {
  set region [$block findInst $scan_region_instance]
  for {set chain 0} {$chain < $scan_group_chains} {incr chain} {
    set net [[$region findITerm "${scan_group_in_pin}\[$chain\]"] getNet]
    set port "${scan_region_in_port}\[$chain\]"
    if {[driving_port $net] ne $port} {
      error "scan: ${scan_region_instance}/${scan_group_in_pin}\[$chain\] is not on $port"
    }
    if {[[$region findITerm "${scan_group_out_pin}\[$chain\]"] getNet] eq "NULL"} {
      error "scan: ${scan_region_instance}/${scan_group_out_pin}\[$chain\] drives nothing"
    }
    puts $report [format "region %d %s %s %d 0 - -" $chain $port \
      "${scan_region_out_port}\[$chain\]" $scan_group_chain_length]
  }
}
close $report
puts "scan: $total flops on $scan_chains chains, [join $lengths { }] own flops a chain"
