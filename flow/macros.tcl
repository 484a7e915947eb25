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

if {![info exists group_master]} {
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
}

# no rows under the macros, nor in their halos
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
