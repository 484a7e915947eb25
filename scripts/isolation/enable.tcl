# The isolation enable: its register and the clamps' response

# non-repeater input pins that a net reaches, each with its inversion count
proc sinks {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_supply $iterm]} {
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
  set idle [expr {!$active}]
  set test_mode [get_ports -quiet test_mode]
  set wrong {}
  if {$test_mode eq ""} {
    return [list "no port test_mode"]
  }
  # register, test_mode, expected clamp output
  set cases [list \
    $active 0 $::clamp_value \
    $idle   0 X \
    $active 1 X \
    $idle   1 X]
  foreach {enable test expected} $cases {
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
set faults [expr {[llength $controlling] == 1 ? "" : [first $wrong_cases]}]
rule clamp_enable [expr {[llength $controlling] == 1}] \
  "every clamp holds $clamp_value while $controlling holds $iso_signal $iso_sense outside test mode$faults"
