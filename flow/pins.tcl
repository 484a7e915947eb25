# Pin placement by edge, sourced by floorplan.tcl after the macros
#
# Each entry of pin_plan gives the ports by pattern, the edge, the span
# along it in microns (expressions of the floorplan's sizes) and the
# layers, which alternate pin by pin. The first entry that matches a port
# takes it. Ports stay in name order, so
# that each bus is placed together and bit by bit.

set pin_length 1.0
set placed_ports {}

foreach entry $pin_plan {
  lassign $entry patterns edge span_start span_end layers
  set span_start [expr $span_start]
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $placed_ports $name] >= 0} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend ports $name
        break
      }
    }
  }
  set ports [lsort -dictionary $ports]
  if {[llength $ports] == 0} {
    error "pins: no port matches $patterns"
  }

  # Spans are given in microns or as the word auto, which packs the pins
  # at pin_pitch from the start.
  if {$span_end eq "auto"} {
    set span_end [expr {$span_start + [llength $ports] * $pin_pitch}]
  } else {
    set span_end [expr $span_end]
  }
  set pitch [expr {($span_end - $span_start) / [llength $ports]}]
  if {$pitch < $pin_pitch_min} {
    error [format "pins: %d ports on %.1f um of the %s edge, %.2f um apart, under %.2f" \
      [llength $ports] [expr {$span_end - $span_start}] $edge $pitch $pin_pitch_min]
  }
  puts [format "pins: %d ports on the %s edge from %.1f to %.1f um, %.2f um apart" \
    [llength $ports] $edge $span_start $span_end $pitch]

  set index 0
  foreach name $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$span_start + ($index + 0.5) * $pitch}]
    switch $edge {
      bottom {
        set along [expr {round($along / $track_pitch_x) * $track_pitch_x}]
        set location [list $along [expr {$pin_length / 2}]]
        set size [list 0.2 $pin_length]
      }
      left {
        set along [expr {round($along / $track_pitch_y) * $track_pitch_y}]
        set location [list [expr {$pin_length / 2}] $along]
        set size [list $pin_length 0.2]
      }
      notch {
        # the south edge of the notch, inside the die box
        set along [expr {round($along / $track_pitch_x) * $track_pitch_x}]
        set location [list $along [expr {$notch_y - $pin_length / 2}]]
        set size [list 0.2 $pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend placed_ports $name
    incr index
  }
}

set unplaced [expr {[llength [$block getBTerms]] - [llength $placed_ports]}]
if {$unplaced > 0} {
  error "pins: $unplaced ports match no entry of pin_plan"
}
