# Macro placement by query, sourced by floorplan.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

proc find_macros {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[$::block findInst $name] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Places a macro by its lower-left corner after the orientation, on the
# manufacturing grid, and fixes it.
proc put_macro {name x y orient} {
  set grid 0.005
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$::block findInst $name] setPlacementStatus FIRM
  puts [format "macro: %-40s %-4s at %9.2f %9.2f" $name $orient $x $y]
}

# Banks of one row, from the west (direction 1) or the east (-1), on the
# row that starts at y.
proc put_row {names x_start direction y orient gap} {
  set x $x_start
  foreach name $names {
    lassign [macro_size $name] width height
    if {$direction > 0} {
      put_macro $name $x $y $orient
      set x [expr {$x + $width + $gap}]
    } else {
      set x [expr {$x - $width}]
      put_macro $name $x $y $orient
      set x [expr {$x - $gap}]
    }
  }
  return $x
}

if {![info exists group_master] && [info exists bank_layout] && $bank_layout eq "lane_columns"} {
  # group: one column for each lane along the north edge, its banks stacked
  # with pins down, the columns spread evenly across the core
  set columns [dict create]
  foreach name [find_macros $bank_pattern] {
    if {![regexp $bank_lane_pattern $name -> lane]} {
      error "macros: $name has no lane index"
    }
    dict lappend columns $lane $name
  }
  if {[dict size $columns] == 0} {
    error "macros: no bank matches $bank_pattern"
  }
  set lanes [lsort -integer [dict keys $columns]]
  lassign [macro_size [lindex [dict get $columns [lindex $lanes 0]] 0]] bank_width bank_height
  set column_gap [expr {($core_x1 - $core_x0 - [llength $lanes] * $bank_width) / [llength $lanes]}]
  if {$column_gap < 2 * $bank_halo} {
    error [format "macros: %d columns leave %.1f um between them" [llength $lanes] $column_gap]
  }
  set x [expr {$core_x0 + $column_gap / 2.0}]
  foreach lane $lanes {
    set y [expr {$core_y1 - $bank_height}]
    foreach name [dict get $columns $lane] {
      put_macro $name $x $y R0
      set y [expr {$y - $bank_height - $bank_row_gap}]
    }
    set x [expr {$x + $bank_width + $column_gap}]
  }
} elseif {![info exists group_master]} {
  # group: banks along the north edge, pins down, then along the south edge
  # from the east, pins up, leaving the west of the south edge to the pins
  set banks [find_macros $bank_pattern]
  if {[llength $banks] == 0} {
    error "macros: no bank matches $bank_pattern"
  }
  lassign [macro_size [lindex $banks 0]] bank_width bank_height
  set per_row [expr {int(floor(($core_x1 - $core_x0 + $bank_gap) / ($bank_width + $bank_gap)))}]
  set north [lrange $banks 0 [expr {$per_row - 1}]]
  set south [lrange $banks $per_row end]
  set row_width [expr {[llength $north] * ($bank_width + $bank_gap) - $bank_gap}]
  set x_start [expr {$core_x0 + ($core_x1 - $core_x0 - $row_width) / 2.0}]
  put_row $north $x_start 1 [expr {$core_y1 - $bank_height}] R0 $bank_gap
  set south_west [put_row $south $core_x1 -1 $core_y0 MX $bank_gap]

  set pin_count [llength [$block getBTerms]]
  set pin_span [expr {$pin_offset + $pin_count * $pin_pitch + $pin_span_margin}]
  if {[llength $south] > 0 && $south_west + $bank_gap < $pin_span} {
    error [format "macros: south banks reach x = %.1f, into the pin span up to %.1f" \
      [expr {$south_west + $bank_gap}] $pin_span]
  }
} else {
  # top: u_lanes_sw in the north-west, u_lanes_aon mirrored in the
  # south-east under the notch, so that both pin edges face the channel
  lassign [macro_size $group_switched] group_width group_height
  put_macro $group_switched $core_x0 [expr {$core_y1 - $group_height}] R0
  put_macro $group_always_on [expr {$core_x1 - $group_width}] $core_y0 MX
  set aon_x [expr {$core_x1 - $group_width}]
  set band_y [expr {$core_y0 + $group_height}]

  # SRAM rows between the west logic and u_lanes_aon, in facing pairs.
  # Where the height allows, the delay-line pair stands at the south and the
  # context pair under the band, nearest the groups' pins. Else the pairs
  # stand side by side from the south, the context pair to the east next to
  # u_lanes_aon's pin edge and the delay-line pair west of it.
  set delay [find_macros $delay_pattern]
  set context [find_macros $context_pattern]
  lassign [macro_size [lindex $delay 0]] bank_width bank_height
  set x_east [expr {$aon_x - $bank_east_gap}]
  set rows {}
  set pair_width 0
  foreach names [list $delay $context] {
    set half [expr {([llength $names] + 1) / 2}]
    lappend rows [lrange $names 0 [expr {$half - 1}]] [lrange $names $half end]
    set pair_width [expr {max($pair_width, $half * ($bank_width + $bank_gap) - $bank_gap)}]
  }
  set y_top [expr {$band_y - $band_margin}]
  set pair_height [expr {2 * $bank_height + $bank_channel}]
  set y [expr {$core_y0 + $bank_south_margin}]
  set y_context [expr {$y_top - $pair_height}]
  if {$y_context >= $y + $pair_height + $bank_pair_gap} {
    set bases [list [list $x_east $y] [list $x_east $y_context]]
  } elseif {$y + $pair_height <= $y_top
            && $x_east - 2 * $pair_width - $bank_east_gap >= $core_x0 + $bank_west_margin} {
    puts "macros: too low for stacked pairs, placed side by side"
    set bases [list [list [expr {$x_east - $pair_width - $bank_east_gap}] $y] [list $x_east $y]]
  } else {
    error [format "macros: the SRAM pairs fit neither stacked (%.1f um of height, %.1f given) nor side by side" \
      [expr {2 * $pair_height + $bank_pair_gap}] [expr {$y_top - $y}]]
  }
  foreach {lower upper} $rows base $bases {
    lassign $base x_base y_base
    put_row $lower $x_base -1 $y_base MX $bank_gap
    put_row $upper $x_base -1 [expr {$y_base + $bank_height + $bank_channel}] R0 $bank_gap
  }

  # thin placement at the groups' pin edges
  # The wires from 320 pins a group leave on Metal2 to Metal4 and must climb
  # through the first rows of cells in front of the edge, which overflowed
  # there when the placer filled them as densely as the rest.
  foreach name [list $group_switched $group_always_on] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set pin_x0 ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [microns [$pin_box xMin]]
      set pin_y [microns [$pin_box yMin]]
      if {$pin_x0 eq ""} {
        set pin_x0 $x
        set pin_x1 $x
      }
      set pin_x0 [expr {min($pin_x0, $x)}]
      set pin_x1 [expr {max($pin_x1, $x)}]
    }
    # The wires that leave westward turn round the group's corner, so the
    # thin strip reaches past the corner too.
    set x0 [expr {max($core_x0, min($pin_x0, [microns [$box xMin]]) - $pin_edge_margin)}]
    set x1 [expr {min($core_x1, $pin_x1 + $pin_edge_margin)}]
    # pin_edge_steps gives the density by depth, in steps away from the edge
    set edge [expr {abs($pin_y - [microns [$box yMin]]) < abs($pin_y - [microns [$box yMax]]) ? [microns [$box yMin]] : [microns [$box yMax]]}]
    set direction [expr {$edge == [microns [$box yMin]] ? -1 : 1}]
    set from 0.0
    foreach {depth density} $pin_edge_steps {
      set y0 [expr {$edge + $direction * $from}]
      set y1 [expr {$edge + $direction * $depth}]
      create_blockage -region [list $x0 [expr {min($y0, $y1)}] $x1 [expr {max($y0, $y1)}]] -max_density $density
      puts [format "macros: cells at most %d%% dense from %.1f to %.1f um off the pins of %s" \
        $density $from $depth $name]
      set from $depth
    }
  }

  # thin placement in the channel east of the notch's inner corner, which
  # carries the group's partial sum and little else
  if {[info exists channel_east_density]} {
    set x0 [expr {$die_width * (1.0 - $notch_width_share) + $channel_east_open}]
    set y0 [expr {$band_y + $channel_east_margin}]
    set y1 [expr {$die_height * (1.0 - $notch_height_share)}]
    create_blockage -region [list $x0 $y0 $core_x1 $y1] -max_density $channel_east_density
    puts [format "macros: cells at most %d%% dense in the channel east of x = %.1f um, above y = %.1f um" \
      $channel_east_density $x0 $y0]
  }

  # The row right under the notch has its upper rail in common with the row
  # above, which ends at the notch's west edge, and so does the rail. East
  # of the corner that row keeps no cells, which would have no rail there.
  if {[info exists notch_row_keepout] && $notch_row_keepout} {
    create_blockage -region [list $notch_x [expr {$notch_y - $row_height}] $core_x1 $notch_y]
    puts [format "macros: no cells in the row under the notch, from x = %.1f um" $notch_x]
  }

  # no cells in the corner of the strip east of u_lanes_sw at the notch's
  # inner corner, where the wires between the channel and the strip turn
  if {[info exists notch_corner_keepout]} {
    lassign $notch_corner_keepout keepout_width keepout_height keepout_depth
    if {$keepout_depth eq ""} {
      set keepout_depth 0.0
    }
    set x1 [expr {$die_width * (1.0 - $notch_width_share)}]
    set y0 [expr {$die_height * (1.0 - $notch_height_share)}]
    create_blockage -region [list [expr {$x1 - $keepout_width}] [expr {$y0 - $keepout_depth}] \
      $x1 [expr {$y0 + $keepout_height}]]
    puts [format "macros: no cells in %.1f x %.1f um west of the notch's inner corner, %.1f um of it below" \
      $keepout_width [expr {$keepout_height + $keepout_depth}] $keepout_depth]
  }

  # thin placement in the gaps of the SRAM stack and in the gap to
  # u_lanes_aon, from the foot of each pair to its top, channel included:
  # wires that cross the stack from south to north meet the channel's own
  # there
  set bank_boxes {}
  foreach name [concat $delay $context] {
    set inst [$block findInst $name]
    if {[$inst getOrient] ne "MX"} {
      continue
    }
    set box [$inst getBBox]
    lappend bank_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]]]
  }
  set bank_boxes [lsort -real -index 0 $bank_boxes]
  foreach box $bank_boxes {
    lassign $box x0 y0 x1
    set next_x $aon_x
    foreach other $bank_boxes {
      if {[lindex $other 1] == $y0 && [lindex $other 0] > $x1} {
        set next_x [expr {min($next_x, [lindex $other 0])}]
      }
    }
    if {$next_x - $x1 > 2 * $bank_halo} {
      set y1 [expr {$y0 + 2 * $bank_height + $bank_channel}]
      create_blockage -region [list [expr {$x1 + $bank_halo}] $y0 [expr {$next_x - $bank_halo}] $y1] \
        -max_density $bank_gap_density
    }
  }
}

# no rows under the macros, nor in their halos
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
