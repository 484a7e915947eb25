# Chains of the switched group

# the port behind a group pin, back through buffers
proc port_behind {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set driver [[$iterm getInst] findITerm A]
      }
    }
    set net [expr {$driver eq "NULL" ? "NULL" : [$driver getNet]}]
  }
  return $net
}

# Whether a net reaches the port through exactly one clamp and an even
# number of inverters, breadth first through buffers, clamps and inverters.
proc reaches_through_clamp {start port} {
  # each entry: net, clamps passed, inverters passed
  set pending [list [list $start 0 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net clamps inverters
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port && $clamps == 1 && $inverters % 2 == 0} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set clamp [string match *u_clamp* [$inst getName]]
      set inverter [is_inverter $inst]
      if {[is_buffer $inst] || $clamp || $inverter} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend pending [list [$pin getNet] [expr {$clamps + $clamp}] [expr {$inverters + $inverter}]]
          }
        }
      }
    }
  }
  return 0
}

# The switched group's chains stay on their own ports, the outputs through
# one clamp gate each.
if {[info exists scan_region_instance]} {
  set region [$block findInst $scan_region_instance]
  set wrong {}
  for {set chain 0} {$chain < $scan_group_chains} {incr chain} {
    set in_port "${scan_region_in_port}\[$chain\]"
    set out_port "${scan_region_out_port}\[$chain\]"
    set net [port_behind [[$region findITerm "${scan_group_in_pin}\[$chain\]"] getNet]]
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne $in_port} {
      lappend wrong "$in_port"
    }
    if {![reaches_through_clamp [[$region findITerm "${scan_group_out_pin}\[$chain\]"] getNet] $out_port]} {
      lappend wrong "$out_port"
    }
  }
  rule scan_region_chains [expr {[llength $wrong] == 0}] \
    "$scan_group_chains chains of $scan_region_instance on $scan_region_in_port and, through a clamp, $scan_region_out_port[suffix "; wrong: " $wrong]"
}
