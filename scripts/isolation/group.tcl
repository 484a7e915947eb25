# The group on its own: one supply for every cell

set power_nets {}
set ground_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    lappend power_nets [$net getName]
  } elseif {[$net getSigType] eq "GROUND"} {
    lappend ground_nets [$net getName]
  }
}
rule group_one_supply [expr {[llength $power_nets] == 1 && [llength $ground_nets] == 1}] \
  "power $power_nets, ground $ground_nets"
set power [$block findNet [lindex $power_nets 0]]
set ground [$block findNet [lindex $ground_nets 0]]

# cells
set pins 0
set cells 0
set wrong {}
foreach inst [$block getInsts] {
  incr cells
  set found 0
  foreach kind {POWER GROUND} net [list $power $ground] {
    foreach {pin pin_net} [supply_pins $inst $kind] {
      incr pins
      incr found
      if {$pin_net ne $net} {
        lappend wrong "[$inst getName]/$pin on [net_name $pin_net]"
      }
    }
  }
  if {$found < 2} {
    lappend wrong "[$inst getName] with $found supply pins"
  }
}
rule group_cells_on_supply [expr {[llength $wrong] == 0}] \
  "$cells instances, $pins supply pins on [net_name $power] and [net_name $ground][first $wrong]"

# ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend ports "[$bterm getName] on [net_name [$bterm getNet]]"
  }
}
rule group_supply_ports [expr {[llength $ports] == 2}] [join $ports {, }]
