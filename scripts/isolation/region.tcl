# The region free of always-on cells

# The region spans the group's box with its halo, the shapes of its supply
# and every placement region that overlaps these.
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc extend {box} {
  set ::x0 [expr {min($::x0, [$box xMin])}]
  set ::y0 [expr {min($::y0, [$box yMin])}]
  set ::x1 [expr {max($::x1, [$box xMax])}]
  set ::y1 [expr {max($::y1, [$box yMax])}]
}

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
    extend $shape
  }
}
foreach dbregion [$block getRegions] {
  foreach region_box [$dbregion getBoundaries] {
    if {[overlaps $region_box $x0 $y0 $x1 $y1]} {
      extend $region_box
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
  if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
    lappend inside [$inst getName]
  }
}
set extent [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
rule region_free_of_always_on [expr {[llength $inside] == 0}] \
  [format "%d of %d instances inside %.2f %.2f %.2f %.2f um%s" [llength $inside] $cells \
    {*}$extent [first $inside]]
