# Holds a placed level to its floorplan and scan targets
#
# Reads build/LEVEL/place.odb (or the database in CHECK_DB) with the flow's
# settings, prints one line for each rule and exits with 1 if any fails.

set level $::env(LEVEL)
set results $::env(RESULTS)
source flow/settings_$level.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/place.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc rule {name ok detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]

# area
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
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# outline and notch
if {$outline_shape eq "L"} {
  # the notch is the blockage in the north-east corner, within a row and a
  # site of its share of the box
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
  rule outline_ratio [expr {abs($die_width / $die_height - 2.0) < 0.02}] \
    [format "box %.0f x %.0f um" $die_width $die_height]
  set width_share [expr {1.0 - $notch_x / $die_width}]
  set height_share [expr {1.0 - $notch_y / $die_height}]
  rule notch_size [expr {abs($width_share - $notch_width_share) < 0.01 && abs($height_share - $notch_height_share) < 0.01}] \
    [format "%.1f%% of the width and %.1f%% of the height" [expr {100 * $width_share}] [expr {100 * $height_share}]]

  set inside 0
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}[lmap value $notch_box {expr {round($value * $dbu)}}]]} {
      incr inside
    }
  }
  rule notch_free_of_cells [expr {$inside == 0}] "$inside instances in the notch"

  rule notch_placement_blockage [expr {$notch_x < $die_width}] "placement blockage over the notch"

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
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set blocked [expr {[lsearch -exact $layers $name] >= 0}]
    if {$name eq "TopMetal2" && $blocked} {
      lappend faults "$name blocked"
    } elseif {$name ne "TopMetal2" && !$blocked} {
      lappend faults "$name open"
    }
  }
  rule notch_routing_blockage [expr {[llength $faults] == 0}] \
    "[llength [lsort -unique $layers]] layers blocked, TopMetal2 left to the chip[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"

  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box {*}[lmap value $notch_box {expr {round($value * $dbu) + 1}}]]} {
          incr wires
        }
      }
    }
  }
  rule notch_free_of_supply [expr {$wires == 0}] "$wires supply shapes in the notch"
} else {
  set usable $core_area
}
set used [expr {($cell_area + $macro_area) / $usable}]
rule utilization [expr {$used >= $utilization - 0.08 && $used <= $utilization + 0.08}] \
  [format "%.1f%% of the usable core (cells %.0f um2, macros %.0f um2), target %.0f%%" \
    [expr {100 * $used}] $cell_area $macro_area [expr {100 * $utilization}]]

# groups and the switched region
if {[info exists group_master]} {
  set switched [$block findInst $group_switched]
  set always_on [$block findInst $group_always_on]
  set sw_box [$switched getBBox]
  set aon_box [$always_on getBBox]
  rule group_orientation [expr {[$switched getOrient] eq "R0" && [$always_on getOrient] eq "MX"}] \
    "$group_switched [$switched getOrient], $group_always_on [$always_on getOrient]"
  set channel [microns [expr {[$sw_box yMin] - [$aon_box yMax]}]]
  rule group_channel [expr {$channel >= $group_channel}] [format "%.1f um between the pin edges" $channel]
  rule group_positions [expr {[microns [$sw_box xMin]] < 50 && [microns [$sw_box yMax]] > $die_height - 50
      && [microns [$aon_box xMax]] > $die_width - 50 && [microns [$aon_box yMin]] < 50
      && [microns [$sw_box xMax]] <= $notch_x + 1 && [microns [$aon_box yMax]] <= $notch_y + 1}] \
    "$group_switched north-west, $group_always_on south-east under the notch"
  set intruders 0
  foreach inst [$block getInsts] {
    if {$inst ne $switched && [overlaps [$inst getBBox] [$sw_box xMin] [$sw_box yMin] [$sw_box xMax] [$sw_box yMax]]} {
      incr intruders
    }
  }
  rule region_free_of_always_on [expr {$intruders == 0}] "$intruders instances inside $group_switched"
}

# macros: pin edges face the core, no macro on a pin edge, facing rows apart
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
rule bank_pins_face_core [expr {[llength $wrong] == 0}] "[llength $banks] banks[expr {[llength $wrong] ? ": $wrong" : ""}]"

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
rule bank_channels [expr {[llength $narrow] == 0}] "facing rows at least 40 um apart[expr {[llength $narrow] ? ": $narrow" : ""}]"

# pins by edge
set misplaced {}
set edge_of [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  if {$layer eq "TopMetal2"} {
    lappend misplaced "$name on TopMetal2"
  }
  if {$x < 2.0} {
    set edge left
  } elseif {$y < 2.0} {
    set edge bottom
  } elseif {$outline_shape eq "L" && abs($y - $notch_y) < 2.0 && $x >= $notch_x} {
    set edge notch
  } else {
    set edge other
  }
  dict lappend edge_of $edge $name
  foreach entry $pin_plan {
    lassign $entry patterns wanted
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {$hit} {
      if {$edge ne $wanted} {
        lappend misplaced "$name on $edge, not $wanted"
      }
      break
    }
  }
  if {$outline_shape eq "L"} {
    if {$edge eq "notch" && $x - $notch_x > 200.0} {
      lappend misplaced [format "%s %.0f um from the inner corner" $name [expr {$x - $notch_x}]]
    }
    if {$edge eq "bottom" && $x > [microns [[[$block findInst $group_always_on] getBBox] xMin]]} {
      lappend misplaced "$name under $group_always_on"
    }
  } elseif {$edge eq "bottom" && $x > $die_width / 2} {
    lappend misplaced "$name east of the middle"
  }
}
set counts {}
dict for {edge names} $edge_of {
  lappend counts "$edge [llength $names]"
}
rule pin_sides [expr {[llength $misplaced] == 0}] \
  "[join $counts {, }][expr {[llength $misplaced] ? "; [lrange $misplaced 0 9]" : ""}]"

# routing layers
set top_layer [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set allowed [lindex [split $signal_layers -] 1]
rule routing_layers [expr {$top_layer eq $allowed}] "signals up to $top_layer, settings $signal_layers"
set chip_layer 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr chip_layer
      }
    }
  }
}
rule chip_layer_free [expr {$chip_layer == 0}] "$chip_layer supply shapes on TopMetal2"

# scan chains
proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# What a net feeds, through buffers and inverters: scan data pins, group
# pins, ports. Setup repair may buffer a flop's output with a pair of
# inverters, so each sink comes with the number of inverters on its way.
proc sinks {net {inverters 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[sinks [[$inst findITerm X] getNet] $inverters]
    } elseif {[string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
      lappend found {*}[sinks [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list $iterm $inverters]
    } elseif {[[$inst getMaster] isBlock] && [info exists ::scan_group_in_pin]
              && [string match "${::scan_group_in_pin}\\\[*" [[$iterm getMTerm] getName]]} {
      lappend found [list $iterm $inverters]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $inverters]
  }
  return $found
}

set twins [dict values $scan_twins]
set chain_lengths {}
set bad_chains {}
set group_chain_found 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "${scan_in_port}\[$chain\]"] getNet]
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    set next {}
    foreach found [sinks $net] {
      lassign $found sink inverters
      if {$inverters % 2} {
        continue
      }
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] eq "${scan_out_port}\[$chain\]"} {
          set end [$sink getName]
        }
      } elseif {[[$sink getMTerm] getName] eq "SCD" || [[[$sink getInst] getMaster] isBlock]} {
        lappend next $sink
      }
    }
    if {$end ne "" || [llength $next] != 1} {
      break
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      incr length $scan_group_chain_length
      incr group_chain_found
      set pin [[$iterm getMTerm] getName]
      set net [[$inst findITerm [string map [list $scan_group_in_pin $scan_group_out_pin] $pin]] getNet]
      set last [$inst getName]
    } else {
      incr length
      set last [$inst getName]
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {$end eq ""} {
    lappend bad_chains "$chain broken after $length flops at $last"
    continue
  }
  foreach pattern $sync_first_stage {
    if {[string match $pattern $last]} {
      lappend bad_chains "$chain ends on $last"
    }
  }
  lappend chain_lengths $length
}
rule scan_chain_count [expr {[llength $chain_lengths] == $scan_chains && [llength $bad_chains] == 0}] \
  "[llength $chain_lengths] of $scan_chains chains traced[expr {[llength $bad_chains] ? ": $bad_chains" : ""}]"
if {[llength $chain_lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  rule scan_balance [expr {$longest - $shortest <= max(2, 0.02 * $longest)}] "$shortest to $longest flops"
}
rule scan_group_chains [expr {$group_chain_found == $scan_group_chains}] \
  "$group_chain_found of $scan_group_chains group chains inside the top chains"

# The switched group's chains stay on their own ports, the outputs through
# one clamp gate each.
if {[info exists scan_region_instance]} {
  set region [$block findInst $scan_region_instance]
  set wrong {}
  for {set chain 0} {$chain < $scan_group_chains} {incr chain} {
    set in_port "${scan_region_in_port}\[$chain\]"
    set out_port "${scan_region_out_port}\[$chain\]"
    set net [[$region findITerm "${scan_group_in_pin}\[$chain\]"] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
          set driver [[$iterm getInst] findITerm A]
        }
      }
      set net [expr {$driver eq "NULL" ? "NULL" : [$driver getNet]}]
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne $in_port} {
      lappend wrong "$in_port"
    }
    # each entry: net, clamps passed, inverters passed
    set reached 0
    set pending [list [list [[$region findITerm "${scan_group_out_pin}\[$chain\]"] getNet] 0 0]]
    while {[llength $pending] > 0 && !$reached} {
      lassign [lindex $pending 0] net clamps inverters
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_port && $clamps == 1 && $inverters % 2 == 0} {
          set reached 1
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set clamp [string match *u_clamp* [$inst getName]]
        set inverter [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
        if {[is_buffer $inst] || $clamp || $inverter} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
              lappend pending [list [$pin getNet] [expr {$clamps + $clamp}] [expr {$inverters + $inverter}]]
            }
          }
        }
      }
    }
    if {!$reached} {
      lappend wrong "$out_port"
    }
  }
  rule scan_region_chains [expr {[llength $wrong] == 0}] \
    "$scan_group_chains chains of $scan_region_instance on $scan_region_in_port and, through a clamp, $scan_region_out_port[expr {[llength $wrong] ? "; wrong: $wrong" : ""}]"
}

set on_chain 0
set open_flops 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $twins [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    incr open_flops
  }
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      incr on_chain
    }
  }
}
rule scan_flops_stitched [expr {$open_flops == 0}] "$open_flops scan flops with open scan data"
rule scan_excluded_off_chains [expr {$on_chain == 0}] "$on_chain scan flops match $scan_exclude"

# scan enable tree: no net over the fanout limit
set worst_fanout 0
set enable_pins 0
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
      lappend pending [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
    } else {
      incr enable_pins
    }
  }
  set worst_fanout [expr {max($worst_fanout, $loads)}]
}
rule scan_enable_tree [expr {$worst_fanout <= $scan_enable_fanout && $enable_pins > 0}] \
  "$enable_pins enable pins, largest fanout $worst_fanout (limit $scan_enable_fanout)"

if {$failures > 0} {
  puts "check_floorplan: $level: $failures rules failed"
  exit 1
}
puts "check_floorplan: $level: all rules hold"
exit 0
