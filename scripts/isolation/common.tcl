# Procs of the isolation rules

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

proc verdict {} {
  set name [$::block getName]
  if {$::failures > 0} {
    puts "check_isolation: $name: $::failures rules failed"
    exit 1
  }
  puts "check_isolation: $name: all rules hold"
  exit 0
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# the first few faults of a rule for its detail, or nothing
proc first {items {count 5}} {
  return [expr {[llength $items] ? ": [lrange $items 0 [expr {$count - 1}]]" : ""}]
}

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

proc is_supply {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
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
