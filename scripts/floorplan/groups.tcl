# Lane groups and the switched region

if {[info exists group_master]} {
  set switched [$block findInst $group_switched]
  set always_on [$block findInst $group_always_on]
  set sw_box [$switched getBBox]
  set aon_box [$always_on getBBox]

  # placement
  rule group_orientation [expr {[$switched getOrient] eq "R0" && [$always_on getOrient] eq "MX"}] \
    "$group_switched [$switched getOrient], $group_always_on [$always_on getOrient]"
  set channel [microns [expr {[$sw_box yMin] - [$aon_box yMax]}]]
  rule group_channel [expr {$channel >= $group_channel}] [format "%.1f um between the pin edges" $channel]
  set switched_ok [expr {[microns [$sw_box xMin]] < 50 && [microns [$sw_box yMax]] > $die_height - 50
    && [microns [$sw_box xMax]] <= $notch_x + 1}]
  set always_on_ok [expr {[microns [$aon_box xMax]] > $die_width - 50 && [microns [$aon_box yMin]] < 50
    && [microns [$aon_box yMax]] <= $notch_y + 1}]
  rule group_positions [expr {$switched_ok && $always_on_ok}] \
    "$group_switched north-west, $group_always_on south-east under the notch"

  # other instances inside the switched group
  set intruders 0
  foreach inst [$block getInsts] {
    if {$inst ne $switched && [overlaps [$inst getBBox] [$sw_box xMin] [$sw_box yMin] [$sw_box xMax] [$sw_box yMax]]} {
      incr intruders
    }
  }
  rule region_free_of_always_on [expr {$intruders == 0}] "$intruders instances inside $group_switched"
}
