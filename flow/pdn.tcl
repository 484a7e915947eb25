# Power grid

source $::env(FLOW_DIR)/load.tcl
load_stage scan

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supply pins of cells and macros
# The switched group takes VDD_SW on its supply pin. Its rule comes first,
# since a pin keeps the first rule that joins it.
if {[info exists group_switched]} {
  add_global_connection -net VDD_SW -inst_pattern "^${group_switched}\$" -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

if {![info exists group_switched]} {
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Metal1 and Metal5 both run across, so the rails reach the Metal5 straps
  # through Metal4 straps. Metal4 is blocked over the banks, where the
  # straps stop.
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer Metal4 -width $strap_m4_width -pitch $strap_m4_pitch \
    -offset $strap_m4_offset
  add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset $strap_m5_offset
  add_pdn_connect -grid core -layers {Metal1 Metal4}
  add_pdn_connect -grid core -layers {Metal4 Metal5}

  # The banks' supply pins run upright on Metal4, under the core's Metal5
  # straps.
  define_pdn_grid -macro -name banks -cells $bank_master -voltage_domains CORE -halo 0
  add_pdn_connect -grid banks -layers {Metal4 Metal5}
} else {
  set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

  # top cells: rails joined straight to upright TopMetal1 straps
  # Each join is a stack through Metal2 to Metal5. Across the whole strap it
  # closed a column of Metal2 and Metal4 under every strap, where the global
  # route overflowed, so the stacks keep to six cuts across. Two cuts gave
  # most of the top's IR drop.
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset $strap_tm1_offset -nets {VDD VSS}
  add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
  # Metal5 straps across the TopMetal1 straps, so that current from a tap
  # spreads over every strap, not only the one it sits on. Each lies between
  # two rails, so that no rail loses its stacks up to TopMetal1.
  add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_core_width -pitch $strap_m5_core_pitch \
    -offset $strap_m5_core_offset -spacing $strap_m5_core_spacing -nets {VDD VSS}
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}

  # top SRAMs: Metal5 straps across their Metal4 pins, under TopMetal1
  define_pdn_grid -macro -name banks -cells $bank_master -voltage_domains CORE -halo $bank_grid_halo
  add_pdn_stripe -grid banks -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset $strap_m5_offset
  add_pdn_connect -grid banks -layers {Metal4 Metal5}
  add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

  # groups
  # u_lanes_aon takes the core's straps on its Metal5 supply pins through a
  # grid of vias alone. Over u_lanes_sw the straps are its own, VSS and
  # VDD_SW, set off from the core's so that VDD_SW never lines up with VDD.
  # Its VSS is joined to the core's below it, after pdngen.
  define_pdn_grid -macro -name group_aon -instances "^${group_always_on}\$" -voltage_domains CORE \
    -halo 0
  add_pdn_connect -grid group_aon -layers {Metal5 TopMetal1}

  define_pdn_grid -macro -name group_sw -instances "^${group_switched}\$" -voltage_domains CORE \
    -halo [list 0 $group_sw_join 0 0]
  add_pdn_stripe -grid group_sw -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset [expr {$strap_tm1_offset + $strap_tm1_pitch / 2}] -nets {VSS}
  add_pdn_stripe -grid group_sw -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset [expr {$strap_tm1_offset + $strap_tm1_pitch / 4}] -nets {VDD_SW}
  add_pdn_connect -grid group_sw -layers {Metal5 TopMetal1}
}

pdngen

# VSS over u_lanes_sw is a grid of its own, which pdngen leaves apart from
# the core's. Each of its TopMetal1 straps is joined to the nearest core VSS
# strap that ends under the group, by a TopMetal1 bridge across the gap.
if {[info exists group_switched]} {
  set dbu [$block getDbUnitsPerMicron]
  set group_box [[$block findInst $group_switched] getBBox]
  set vss [$block findNet VSS]
  set inside {}
  set below {}
  foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box yMin] >= [$group_box yMin]} {
        lappend inside $box
      } elseif {[$box yMax] < [$group_box yMin] && [$box xMax] <= [$group_box xMax]} {
        lappend below $box
      }
    }
  }
  set bridge_swire [lindex [$vss getSWires] 0]
  set bridges 0
  foreach upper $inside {
    set middle [expr {([$upper xMin] + [$upper xMax]) / 2}]
    set nearest ""
    foreach lower $below {
      set distance [expr {abs(([$lower xMin] + [$lower xMax]) / 2 - $middle)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $lower
        set nearest_distance $distance
      }
    }
    if {$nearest eq "" || $nearest_distance > $group_sw_join_reach * $dbu} {
      continue
    }
    set x0 [expr {min([$upper xMin], [$nearest xMin])}]
    set x1 [expr {max([$upper xMax], [$nearest xMax])}]
    set y0 [expr {[$nearest yMax] - round($group_sw_join * $dbu)}]
    set y1 [expr {[$upper yMin] + round($group_sw_join * $dbu)}]
    odb::dbSBox_create $bridge_swire [$upper getTechLayer] $x0 $y0 $x1 $y1 STRIPE
    incr bridges
  }
  puts "pdn: $bridges VSS bridges into $group_switched"
}

# trunks
# Each tap feeds a horizontal TopMetal1 trunk that joins every strap of its
# net along the trunk, so that the tap's current spreads over many straps
# at once instead of running along the one strap under it. Straps of the
# other nets are cut a spacing short of the trunk. Their pieces stay joined
# through the Metal5 straps and the rails below.
if {[info exists supply_taps]} {
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($trunk_width * $dbu / 2)}]
  set gap [expr {round($trunk_gap * $dbu)}]
  # a tap is a 5 um square, which must lie on its trunk
  set half_tap [expr {round(2.5 * $dbu)}]
  set trunks {}
  foreach {net_name taps} $supply_taps {
    set net [$block findNet $net_name]
    foreach tap $taps {
      lassign $tap x y reach
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set reach [expr {round($reach * $dbu)}]

      # straps of the net that cross the whole band, next to the tap
      set band_low [expr {$y - $half - $gap}]
      set band_high [expr {$y + $half + $gap}]
      set crossing {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
              && [$box yMin] <= $band_low && [$box yMax] >= $band_high
              && abs([$box xCenter] - $x) <= $reach} {
            lappend crossing $box
          }
        }
      }
      if {[llength $crossing] == 0} {
        error "pdn: no $net_name strap crosses the trunk at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
      }
      set x0 [tcl::mathfunc::min {*}[lmap box $crossing {$box xMin}]]
      set x1 [tcl::mathfunc::max {*}[lmap box $crossing {$box xMax}]]
      if {$x < $x0 + $half_tap || $x > $x1 - $half_tap} {
        error "pdn: the $net_name tap at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] lies off its trunk"
      }
      foreach other $trunks {
        lassign $other other_net ox0 oy0 ox1 oy1
        if {$other_net ne $net_name && $x0 < $ox1 + $gap && $ox0 < $x1 + $gap
            && $y - $half < $oy1 + $gap && $oy0 < $y + $half + $gap} {
          error "pdn: trunks of $net_name and $other_net meet near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
        }
      }
      odb::dbSBox_create [lindex [$net getSWires] 0] [$tech findLayer TopMetal1] \
        $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
      lappend trunks [list $net_name $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
    }
  }

  # other nets' straps and vias cut short of each trunk
  set cuts 0
  foreach trunk $trunks {
    lassign $trunk trunk_net x0 y0 x1 y1
    foreach net_name [dict keys $supply_taps] {
      if {$net_name eq $trunk_net} {
        continue
      }
      set net [$block findNet $net_name]
      foreach swire [$net getSWires] {
        set straps {}
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
              && [$box xMax] > $x0 - $gap && [$box xMin] < $x1 + $gap
              && [$box yMax] > $y0 - $gap && [$box yMin] < $y1 + $gap} {
            lappend straps $box
          }
        }
        foreach box $straps {
          set layer [$box getTechLayer]
          set bx0 [$box xMin]
          set bx1 [$box xMax]
          set by0 [$box yMin]
          set by1 [$box yMax]
          set shape [$box getWireShapeType]
          odb::dbSBox_destroy $box
          if {$by0 < $y0 - $gap} {
            odb::dbSBox_create $swire $layer $bx0 $by0 $bx1 [expr {$y0 - $gap}] $shape
          }
          if {$by1 > $y1 + $gap} {
            odb::dbSBox_create $swire $layer $bx0 [expr {$y1 + $gap}] $bx1 $by1 $shape
          }
          incr cuts
        }
        set vias {}
        foreach box [$swire getWires] {
          if {[$box isVia] && [$box xMax] > $x0 - $gap && [$box xMin] < $x1 + $gap
              && [$box yMax] > $y0 - $gap && [$box yMin] < $y1 + $gap} {
            lappend vias $box
          }
        }
        foreach box $vias {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  puts "pdn: [llength $trunks] trunks, $cuts straps cut"

  # supply pins: the TopMetal1 shapes as they now stand
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    $bpin setPlacementStatus FIRM
  }
}

if {[info exists group_switched]} {
  # The straps of a macro grid make no pins, so VDD_SW gets its pins here,
  # on its TopMetal1 straps as the core's nets have them.
  set switched [$block findNet VDD_SW]
  set bterm [odb::dbBTerm_create $switched VDD_SW]
  $bterm setSigType POWER
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$switched getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

foreach net [list VDD VSS {*}[expr {[info exists group_switched] ? "VDD_SW" : ""}]] {
  check_power_grid -net $net
}

# supply taps
# The taps are the chip's feed points, fixed in the settings at the load
# centres of the areas they feed. The drop analysis takes them as its
# sources, so they are written out for the sign-off configuration.
if {[info exists supply_taps]} {
  set sources [open $results/power_sources.toml w]
  foreach {net_name taps} $supply_taps {
    set points {}
    foreach tap $taps {
      lassign $tap x y
      lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
  }
  close $sources
}

save_stage pdn
