# Holds a routed level to its power intent: clamps, region and supplies
#
# Reads the database in CHECK_DB (default build/qsic/final.odb), the top's or
# the group's own, prints one line for each rule and exits with 1 if any fails.

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/qsic/final.odb"}]
set upf_file [expr {[info exists ::env(CHECK_UPF)] ? $::env(CHECK_UPF) : "upf/qsic.upf"}]
set clamp_pattern {u_iso_clamp.*}
set failures 0

proc rule {name ok detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc stop {message} {
  puts "check_isolation: $message"
  exit 1
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

proc first {items {count 5}} {
  return [expr {[llength $items] ? ": [lrange $items 0 [expr {$count - 1}]]" : ""}]
}

# power intent
# The UPF is run in an interpreter of its own, where each command records
# its options, so that domains, supplies and the isolation strategy come
# from the file itself.
set upf [interp create -safe]
foreach command {create_power_domain set_domain_supply_net set_isolation use_interface_cell} {
  interp alias $upf $command {} upf_record $command
}
$upf eval {proc unknown {args} {}}
set intent [dict create]
proc upf_record {command name args} {
  dict set ::intent $command $name $args
}
if {![file readable $upf_file]} {
  stop "no power intent $upf_file"
}
set upf_channel [open $upf_file]
$upf eval [read $upf_channel]
close $upf_channel
interp delete $upf

proc option {command name key} {
  if {![dict exists $::intent $command $name]} {
    stop "$::upf_file has no $command $name"
  }
  set options [dict get $::intent $command $name]
  set at [lsearch -exact $options $key]
  if {$at < 0} {
    stop "$::upf_file: $command $name has no $key"
  }
  return [lindex $options [expr {$at + 1}]]
}

set switched_domain ""
set top_domain ""
dict for {name options} [dict get $intent create_power_domain] {
  if {[lsearch -exact $options -elements] >= 0} {
    set switched_domain $name
  } elseif {[lsearch -exact $options -include_scope] >= 0} {
    set top_domain $name
  }
}
if {$switched_domain eq "" || $top_domain eq ""} {
  stop "$upf_file names no top domain and switched domain"
}
set region_name [lindex [option create_power_domain $switched_domain -elements] 0]
set region_power [option set_domain_supply_net $switched_domain -primary_power_net]
set region_ground [option set_domain_supply_net $switched_domain -primary_ground_net]
set top_power [option set_domain_supply_net $top_domain -primary_power_net]
set top_ground [option set_domain_supply_net $top_domain -primary_ground_net]
set strategy [lindex [dict keys [dict get $intent set_isolation]] 0]
set iso_signal [option set_isolation $strategy -isolation_signal]
set iso_sense [option set_isolation $strategy -isolation_sense]
set clamp_value [option set_isolation $strategy -clamp_value]
set clamp_power [option set_isolation $strategy -isolation_power_net]
set clamp_ground [option set_isolation $strategy -isolation_ground_net]
set clamp_master ""
dict for {name options} [dict get $intent use_interface_cell] {
  set clamp_master [lindex [option use_interface_cell $name -lib_cells] 0]
}
if {$clamp_master eq ""} {
  stop "$upf_file names no clamp cell"
}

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

# supply pins of an instance, as {pin net} pairs of one kind
proc supply_pins {inst kind} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq $kind} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $pins
}

# the group on its own
if {[$block findInst $region_name] eq "NULL"} {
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
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend ports "[$bterm getName] on [net_name [$bterm getNet]]"
    }
  }
  rule group_supply_ports [expr {[llength $ports] == 2}] [join $ports {, }]

  if {$failures > 0} {
    puts "check_isolation: [$block getName]: $failures rules failed"
    exit 1
  }
  puts "check_isolation: [$block getName]: all rules hold"
  exit 0
}

# the top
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

# clamps, found by name and by what the region drives
set clamps {}
set misnamed {}
foreach inst [$block getInsts] {
  if {[string match $clamp_pattern [$inst getName]]} {
    lappend clamps $inst
    if {[[$inst getMaster] getName] ne $clamp_master} {
      lappend misnamed "[$inst getName] is [[$inst getMaster] getName]"
    }
  }
}
rule clamp_cells [expr {[llength $clamps] > 0 && [llength $misnamed] == 0}] \
  "[llength $clamps] instances of $clamp_pattern, all $clamp_master[first $misnamed]"

# (a) every output of the region reaches clamp data pins only
# An antenna diode has no gate, so it draws nothing from a floating net and
# may stay on one. A buffer or any other always-on gate may not.
proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]
    || [string match {sg13g2_dlygate*} $master]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a net that the region drives, through buffers, and files what it
# reaches: clamp data pins, diodes, buffers on the way and anything else.
proc follow {net pin driver} {
  foreach bterm [$net getBTerms] {
    lappend ::leaks "$pin reaches port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      if {$iterm ne $driver} {
        lappend ::leaks "$pin shares [$net getName] with driver $name"
      }
    } elseif {[lsearch -exact $::clamps $inst] >= 0} {
      dict lappend ::data_pins $iterm $pin
      incr ::reached
    } elseif {[is_diode $inst]} {
      incr ::diodes
    } elseif {[is_repeater $inst]} {
      lappend ::buffers "$pin through [$inst getName] ([[$inst getMaster] getName])"
      set out [output_of $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        follow [$out getNet] $pin $out
      }
    } else {
      lappend ::leaks "$pin reaches $name"
    }
  }
}

set outputs 0
set unclamped {}
set clamped 0
set diodes 0
set leaks {}
set buffers {}
set data_pins [dict create]
foreach iterm [$region getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT"} {
    continue
  }
  incr outputs
  set net [$iterm getNet]
  set reached 0
  if {$net ne "NULL"} {
    follow $net "$region_name/[$mterm getName]" $iterm
  }
  if {$reached == 0} {
    lappend unclamped [$mterm getName]
  } else {
    incr clamped
  }
}
set buffered [llength [lsort -unique [lmap entry $buffers {lindex $entry 0}]]]
rule region_outputs_reach_clamps [expr {[llength $leaks] == 0}] \
  "$outputs outputs of $region_name reach $clamped clamps, $diodes antenna diodes and [llength $leaks] other pins[first $leaks]"

# The integration guide asks for a clamp on every output, also where the
# top reads nothing behind it.
rule every_output_clamped [expr {[llength $unclamped] == 0}] \
  "[llength $unclamped] outputs of $region_name without a clamp[first $unclamped 8]"
rule region_outputs_unbuffered [expr {[llength $buffers] == 0}] \
  "$buffered outputs pass [llength $buffers] always-on buffers before their clamps[first $buffers 3]"

# each clamp: one input from the region, the other the isolation enable
set enable_pins {}
set wrong {}
foreach clamp $clamps {
  set data {}
  set other {}
  foreach iterm [$clamp getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $data_pins $iterm]} {
      lappend data {*}[dict get $data_pins $iterm]
    } else {
      lappend other $iterm
    }
  }
  if {[llength $data] != 1 || [llength $other] != 1} {
    lappend wrong "[$clamp getName] has [llength $data] inputs from $region_name"
  } else {
    lappend enable_pins $other
  }
}
rule clamp_data_from_region [expr {[llength $wrong] == 0}] \
  "[llength $clamps] clamps each read one output of $region_name[first $wrong]"

# non-repeater input pins that a net reaches, each with its inversion count
proc sinks {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set out [output_of $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set flip [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
        lappend found {*}[sinks [$out getNet] [expr {$inverted ^ $flip}]]
      }
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}

# The isolation enable is registered at its port, so the register is found
# from the port through buffers and inverters.
set port [$block findBTerm $iso_signal]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop "no port $iso_signal"
}
set registers {}
foreach found [sinks [$port getNet]] {
  lassign $found iterm inverted
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm Q] ne "NULL"} {
    lappend registers [list $inst $inverted]
  }
}
rule enable_register [expr {[llength $registers] >= 1}] \
  "$iso_signal registered in [lmap found $registers {[lindex $found 0] getName}]"

# Each clamp must give the clamp value while the register that drives the
# clamps is active and test mode is off, and pass its data otherwise. The
# cells' functions decide, by constant propagation. The port may feed other
# registers too (the region reset's), so the clamps' own register is the one
# register of the port under which every case holds.
proc clamp_cases {register inverted} {
  set q_pin [sta::db_to_sta_pin [$register findITerm Q]]
  set active [expr {($::iso_sense eq "high") ^ $inverted}]
  set test_mode [get_ports -quiet test_mode]
  set wrong {}
  if {$test_mode eq ""} {
    return [list "no port test_mode"]
  }
  foreach {enable test expected} [list $active 0 $::clamp_value [expr {!$active}] 0 X $active 1 X [expr {!$active}] 1 X] {
    set_case_analysis $enable $q_pin
    set_case_analysis $test $test_mode
    set values [dict create]
    foreach clamp $::clamps {
      set out [sta::db_to_sta_pin [output_of $clamp]]
      set value [sta::pin_sim_logic_value $out]
      dict incr values $value
      if {$value ne $expected && [llength $wrong] < 5} {
        lappend wrong "[$clamp getName] gives $value for enable $enable test $test"
      }
    }
    puts "     [$register getName] $enable, test_mode $test: clamp outputs $values, expected $expected"
    if {[dict size $values] != 1 || ![dict exists $values $expected]} {
      lappend wrong "register $enable test_mode $test"
    }
    unset_case_analysis $q_pin
    unset_case_analysis $test_mode
  }
  return $wrong
}

set controlling {}
set wrong_cases {}
if {[llength $enable_pins] > 0} {
  foreach found $registers {
    lassign $found register inverted
    set wrong [clamp_cases $register $inverted]
    if {[llength $wrong] == 0} {
      lappend controlling [$register getName]
    } else {
      lappend wrong_cases {*}$wrong
    }
  }
}
rule clamp_enable [expr {[llength $controlling] == 1}] \
  "every clamp holds $clamp_value while $controlling holds $iso_signal $iso_sense outside test mode[expr {[llength $controlling] == 1 ? "" : [first $wrong_cases]}]"

# (b) the region: the group's box, its halo and the extent of its supply
set box [$region getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
set halo [$region getHalo]
if {$halo ne "NULL"} {
  set x0 [expr {$x0 - [$halo xMin]}]
  set y0 [expr {$y0 - [$halo yMin]}]
  set x1 [expr {$x1 + [$halo xMax]}]
  set y1 [expr {$y1 + [$halo yMax]}]
}
set switched_net [$block findNet $region_power]
if {$switched_net eq "NULL"} {
  stop "no net $region_power"
}
foreach swire [$switched_net getSWires] {
  foreach shape [$swire getWires] {
    set x0 [expr {min($x0, [$shape xMin])}]
    set y0 [expr {min($y0, [$shape yMin])}]
    set x1 [expr {max($x1, [$shape xMax])}]
    set y1 [expr {max($y1, [$shape yMax])}]
  }
}
foreach dbregion [$block getRegions] {
  foreach region_box [$dbregion getBoundaries] {
    if {[$region_box xMin] < $x1 && [$region_box xMax] > $x0 && [$region_box yMin] < $y1 && [$region_box yMax] > $y0} {
      set x0 [expr {min($x0, [$region_box xMin])}]
      set y0 [expr {min($y0, [$region_box yMin])}]
      set x1 [expr {max($x1, [$region_box xMax])}]
      set y1 [expr {max($y1, [$region_box yMax])}]
    }
  }
}
set inside {}
set cells 0
foreach inst [$block getInsts] {
  if {$inst eq $region} {
    continue
  }
  incr cells
  set inst_box [$inst getBBox]
  if {[$inst_box xMin] < $x1 && [$inst_box xMax] > $x0 && [$inst_box yMin] < $y1 && [$inst_box yMax] > $y0} {
    lappend inside [$inst getName]
  }
}
rule region_free_of_always_on [expr {[llength $inside] == 0}] \
  [format "%d of %d instances inside %.2f %.2f %.2f %.2f um%s" [llength $inside] $cells \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($y1) / $dbu}] [first $inside]]

# supplies: the region on its own, everything else and the clamps always on
set power_pins [expr {[llength [supply_pins $region POWER]] / 2}]
set ground_pins [expr {[llength [supply_pins $region GROUND]] / 2}]
rule group_single_supply [expr {$power_pins == 1 && $ground_pins == 1}] \
  "[$group_master getName] has $power_pins power and $ground_pins ground pins"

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

set wrong [on_nets $region $region_power $region_ground]
rule region_on_switched_supply [expr {[llength $wrong] == 0}] \
  "$region_name on $region_power and $region_ground[first $wrong]"

set wrong {}
foreach inst $always_on {
  lappend wrong {*}[on_nets $inst $top_power $top_ground]
}
rule groups_on_always_on [expr {[llength $always_on] > 0 && [llength $wrong] == 0}] \
  "[lmap inst $always_on {$inst getName}] on $top_power and $top_ground[first $wrong]"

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

set users {}
foreach iterm [$switched_net getITerms] {
  if {[$iterm getInst] ne $region} {
    lappend users "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
rule switched_supply_private [expr {[llength $users] == 0}] \
  "$region_power reaches [llength [$switched_net getITerms]] pins[first $users]"

if {$failures > 0} {
  puts "check_isolation: [$block getName]: $failures rules failed"
  exit 1
}
puts "check_isolation: [$block getName]: all rules hold"
exit 0
