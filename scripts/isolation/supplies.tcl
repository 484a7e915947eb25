# Supplies: the region on its own, everything else and the clamps always on

set power_pins [expr {[llength [supply_pins $region POWER]] / 2}]
set ground_pins [expr {[llength [supply_pins $region GROUND]] / 2}]
rule group_single_supply [expr {$power_pins == 1 && $ground_pins == 1}] \
  "[$group_master getName] has $power_pins power and $ground_pins ground pins"

# faults of an instance whose supply pins are not on the given nets
proc on_nets {inst power ground} {
  set wrong {}
  foreach kind {POWER GROUND} net [list $power $ground] {
    set pins [supply_pins $inst $kind]
    if {[llength $pins] == 0} {
      lappend wrong "[$inst getName] has no $kind pin"
    }
    foreach {pin pin_net} $pins {
      if {[net_name $pin_net] ne $net} {
        lappend wrong "[$inst getName]/$pin on [net_name $pin_net]"
      }
    }
  }
  return $wrong
}

# groups
set wrong [on_nets $region $region_power $region_ground]
rule region_on_switched_supply [expr {[llength $wrong] == 0}] \
  "$region_name on $region_power and $region_ground[first $wrong]"

set wrong {}
foreach inst $always_on {
  lappend wrong {*}[on_nets $inst $top_power $top_ground]
}
rule groups_on_always_on [expr {[llength $always_on] > 0 && [llength $wrong] == 0}] \
  "[lmap inst $always_on {$inst getName}] on $top_power and $top_ground[first $wrong]"

# clamps and other cells
set wrong {}
foreach clamp $clamps {
  lappend wrong {*}[on_nets $clamp $clamp_power $clamp_ground]
}
rule clamps_on_always_on [expr {[llength $wrong] == 0}] \
  "[llength $clamps] clamps on $clamp_power and $clamp_ground[first $wrong]"

set wrong {}
set checked 0
foreach inst [$block getInsts] {
  if {$inst eq $region || [lsearch -exact $always_on $inst] >= 0} {
    continue
  }
  incr checked
  lappend wrong {*}[on_nets $inst $top_power $top_ground]
}
rule cells_on_always_on [expr {[llength $wrong] == 0}] \
  "$checked other instances on $top_power and $top_ground[first $wrong]"

# switched supply
set users {}
foreach iterm [$switched_net getITerms] {
  if {[$iterm getInst] ne $region} {
    lappend users "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
rule switched_supply_private [expr {[llength $users] == 0}] \
  "$region_power reaches [llength [$switched_net getITerms]] pins[first $users]"
