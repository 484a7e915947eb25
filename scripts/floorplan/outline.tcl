# Outline and the notch's keep-outs

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set usable $core_area

if {$outline_shape eq "L"} {
  # The notch is the blockage in the north-east corner, within a row and a
  # site of its share of the box.
  set notch_x $die_width
  set notch_y $die_height
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[microns [$box xMax]] >= $die_width - 1 && [microns [$box yMax]] >= $die_height - 1} {
      set notch_x [microns [$box xMin]]
      set notch_y [microns [$box yMin]]
    }
  }
  set notch_box [list $notch_x $notch_y $die_width $die_height]
  set notch_area [expr {($die_width - $notch_x) * ($die_height - $notch_y)}]
  set usable [expr {$core_area - $notch_area}]

  # box and notch size
  rule outline_ratio [expr {abs($die_width / $die_height - 2.0) < 0.02}] \
    [format "box %.0f x %.0f um" $die_width $die_height]
  set width_share [expr {1.0 - $notch_x / $die_width}]
  set height_share [expr {1.0 - $notch_y / $die_height}]
  set width_ok [expr {abs($width_share - $notch_width_share) < 0.01}]
  set height_ok [expr {abs($height_share - $notch_height_share) < 0.01}]
  rule notch_size [expr {$width_ok && $height_ok}] \
    [format "%.1f%% of the width and %.1f%% of the height" [expr {100 * $width_share}] [expr {100 * $height_share}]]

  # cells
  set notch_area_box [to_dbu $notch_box]
  set inside 0
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$notch_area_box]} {
      incr inside
    }
  }
  rule notch_free_of_cells [expr {$inside == 0}] "$inside instances in the notch"
  rule notch_placement_blockage [expr {$notch_x < $die_width}] "placement blockage over the notch"

  # routing blockages
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[microns [$box xMin]] <= $notch_x + 1 && [microns [$box yMin]] <= $notch_y + 1} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  # TopMetal2 belongs to the chip and must stay open over the notch too.
  set faults {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    set blocked [expr {[lsearch -exact $layers $name] >= 0}]
    if {$name eq "TopMetal2" && $blocked} {
      lappend faults "$name blocked"
    } elseif {$name ne "TopMetal2" && !$blocked} {
      lappend faults "$name open"
    }
  }
  rule notch_routing_blockage [expr {[llength $faults] == 0}] \
    "[llength [lsort -unique $layers]] layers blocked, TopMetal2 left to the chip[suffix ": " [join $faults {, }]]"

  # supply shapes
  set supply_box [to_dbu $notch_box 1]
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box {*}$supply_box]} {
          incr wires
        }
      }
    }
  }
  rule notch_free_of_supply [expr {$wires == 0}] "$wires supply shapes in the notch"
}
