# Utilization of the usable core

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set used [expr {($cell_area + $macro_area) / $usable}]
rule utilization [expr {$used >= $utilization - 0.08 && $used <= $utilization + 0.08}] \
  [format "%.1f%% of the usable core (cells %.0f um2, macros %.0f um2), target %.0f%%" \
    [expr {100 * $used}] $cell_area $macro_area [expr {100 * $utilization}]]
