# Steps that the ECO's layout scripts share

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}

# Pins of every net, places and sizes of every cell, as a script takes the
# database over. The steps below hold these cells in place.
proc take_start {} {
  set ::start_pins [dict create]
  foreach net [$::block getNets] {
    dict set ::start_pins [$net getName] [net_pins $net]
  }
  set ::start_cells [dict create]
  set ::start_masters [dict create]
  foreach inst [$::block getInsts] {
    dict set ::start_cells [$inst getName] [$inst getLocation]
    dict set ::start_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# The fillers near new cells are taken out to give them sites.
proc remove_fillers_near {cells} {
  set window 20000
  set near_cells [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    dict set near_cells "[expr {$x / $window}],[expr {$y / $window}]" 1
  }
  set removed 0
  foreach filler [$::block getInsts] {
    if {[[$filler getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [$filler getLocation] x y
    set column [expr {$x / $window}]
    set row [expr {$y / $window}]
    foreach {dx dy} {-1 -1 -1 0 -1 1 0 -1 0 0 0 1 1 -1 1 0 1 1} {
      if {[dict exists $near_cells "[expr {$column + $dx}],[expr {$row + $dy}]"]} {
        odb::dbInst_destroy $filler
        incr removed
        break
      }
    }
  }
  puts "eco: $removed fillers removed"
}

# Every start cell of its start size is locked, so that the detailed placer
# moves only new and resized cells.
proc place_new_cells {} {
  set locked {}
  set resized 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict get $::start_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: $resized start cells resized"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Repairs may add cells but change none that is there: the start's cells
# keep their sizes, since a port's buffer of another size changes the
# abstract, and the frozen placement and clock tree allow no move. The
# ECO's own gates (eco_*) stay free. Returns the cells that were there.
proc hold_start_cells {} {
  set cells {}
  set ::held {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    lappend cells [$inst getName]
    if {![string match "eco_*" [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend ::held [$inst getName]
    }
  }
  set_dont_touch [get_cells $::held]
  return $cells
}

proc release_start_cells {} {
  unset_dont_touch [get_cells $::held]
}

# Routes the nets whose pins changed or moved since take_start, within the
# session that global_route -start_incremental opened. The changed nets keep
# below Metal5, where the straps and the long nets of the ports run, so that
# the router need not move those to make way.
proc route_changes {filler_prefix} {
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] ne [$inst getLocation]} {
      puts "eco: moved $name from [dict get $::start_cells $name] to [$inst getLocation]"
      incr moved
    }
  }
  puts "eco: $moved start cells moved"

  set changed 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $::start_pins $name] && [dict get $::start_pins $name] eq [net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "eco: $changed nets changed"

  set_routing_layers -signal Metal2-Metal4 -clock $::clock_layers
  global_route -end_incremental

  filler_placement -prefix $filler_prefix $::fill_cells
  global_connect
  check_placement -verbose

  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer $::bottom_routing_layer \
    -top_routing_layer $::top_routing_layer -verbose 1
  check_antennas -report_file $::reports/eco_antenna.rpt
}
