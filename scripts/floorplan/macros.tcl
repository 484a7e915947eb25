# Bank macros: pin edges face the core, facing rows apart

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  }
}

# In front of each bank's pin edge, a strip of 40 um across its width must
# lie in the core and clear of other macros.
set depth [expr {round(40.0 * $dbu)}]
set wrong {}
foreach bank $banks {
  set box [$bank getBBox]
  set orient [$bank getOrient]
  # pins lie on the bottom edge in R0 and MY, on the top edge in MX and R180
  if {$orient eq "R0" || $orient eq "MY"} {
    set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  } elseif {$orient eq "MX" || $orient eq "R180"} {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  } else {
    lappend wrong "[$bank getName] turned $orient"
    continue
  }
  lassign $strip x0 y0 x1 y1
  if {$y0 < [$core yMin] || $y1 > [$core yMax]} {
    lappend wrong "[$bank getName] faces the die edge"
    continue
  }
  foreach other [$block getInsts] {
    if {$other ne $bank && [[$other getMaster] isBlock] && [overlaps [$other getBBox] {*}$strip]} {
      lappend wrong "[$bank getName] faces [$other getName]"
    }
  }
}
rule bank_pins_face_core [expr {[llength $wrong] == 0}] "[llength $banks] banks[suffix ": " $wrong]"

# facing rows
set narrow {}
foreach first $banks {
  foreach second $banks {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] > [$b yMin]} {
      continue
    }
    # a lies under b: their facing edges hold pins if a is MX or b is R0
    set gap [microns [expr {[$b yMin] - [$a yMax]}]]
    if {([$first getOrient] eq "MX" || [$second getOrient] eq "R0") && $gap < 40.0} {
      lappend narrow [format "%s/%s %.1f" [$first getName] [$second getName] $gap]
    }
  }
}
rule bank_channels [expr {[llength $narrow] == 0}] "facing rows at least 40 um apart[suffix ": " $narrow]"
