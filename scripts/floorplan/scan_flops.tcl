# Scan flops and the scan enable tree

set twins [dict values $scan_twins]
set on_chain 0
set open_flops 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $twins [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    incr open_flops
  }
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      incr on_chain
    }
  }
}
rule scan_flops_stitched [expr {$open_flops == 0}] "$open_flops scan flops with open scan data"
rule scan_excluded_off_chains [expr {$on_chain == 0}] "$on_chain scan flops match $scan_exclude"

# enable tree: no net over the fanout limit
set worst_fanout 0
set enable_pins 0
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      lappend pending [[output_of $inst] getNet]
    } else {
      incr enable_pins
    }
  }
  set worst_fanout [expr {max($worst_fanout, $loads)}]
}
rule scan_enable_tree [expr {$worst_fanout <= $scan_enable_fanout && $enable_pins > 0}] \
  "$enable_pins enable pins, largest fanout $worst_fanout (limit $scan_enable_fanout)"
