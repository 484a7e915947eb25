# Procs of the floorplan rules

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc rule {name ok detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# the faults of a rule for its detail, after a separator, or nothing
proc suffix {separator items} {
  return [expr {$items eq "" ? "" : "$separator$items"}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# a box in microns as database units, every coordinate plus offset
proc to_dbu {box {offset 0}} {
  return [lmap value $box {expr {round($value * $::dbu) + $offset}}]
}

# A hold delay cell passes its input as a buffer does.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}

proc is_inverter {inst} {
  return [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
