# Clamps on the region's outputs

# clamps, found by name and by what the region drives
set clamps {}
set misnamed {}
foreach inst [$block getInsts] {
  if {[string match $clamp_pattern [$inst getName]]} {
    lappend clamps $inst
    if {[[$inst getMaster] getName] ne $clamp_master} {
      lappend misnamed "[$inst getName] is [[$inst getMaster] getName]"
    }
  }
}
rule clamp_cells [expr {[llength $clamps] > 0 && [llength $misnamed] == 0}] \
  "[llength $clamps] instances of $clamp_pattern, all $clamp_master[first $misnamed]"

# Every output of the region reaches clamp data pins only. An antenna diode
# has no gate, so it draws nothing from a floating net and may stay on one.
# A buffer or any other always-on gate may not.
proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Follows a net that the region drives, through buffers, and files what it
# reaches: clamp data pins, diodes, buffers on the way and anything else.
proc follow {net pin driver} {
  foreach bterm [$net getBTerms] {
    lappend ::leaks "$pin reaches port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {[is_supply $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      if {$iterm ne $driver} {
        lappend ::leaks "$pin shares [$net getName] with driver $name"
      }
    } elseif {[lsearch -exact $::clamps $inst] >= 0} {
      dict lappend ::data_pins $iterm $pin
      incr ::reached
    } elseif {[is_diode $inst]} {
      incr ::diodes
    } elseif {[is_repeater $inst]} {
      lappend ::buffers "$pin through [$inst getName] ([[$inst getMaster] getName])"
      set out [output_of $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        follow [$out getNet] $pin $out
      }
    } else {
      lappend ::leaks "$pin reaches $name"
    }
  }
}

set outputs 0
set unclamped {}
set clamped 0
set diodes 0
set leaks {}
set buffers {}
set data_pins [dict create]
foreach iterm [$region getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT"} {
    continue
  }
  incr outputs
  set net [$iterm getNet]
  set reached 0
  if {$net ne "NULL"} {
    follow $net "$region_name/[$mterm getName]" $iterm
  }
  if {$reached == 0} {
    lappend unclamped [$mterm getName]
  } else {
    incr clamped
  }
}
set buffered [llength [lsort -unique [lmap entry $buffers {lindex $entry 0}]]]
rule region_outputs_reach_clamps [expr {[llength $leaks] == 0}] \
  "$outputs outputs of $region_name reach $clamped clamps, $diodes antenna diodes and [llength $leaks] other pins[first $leaks]"

# The integration guide asks for a clamp on every output, also where the
# top reads nothing behind it.
rule every_output_clamped [expr {[llength $unclamped] == 0}] \
  "[llength $unclamped] outputs of $region_name without a clamp[first $unclamped 8]"
rule region_outputs_unbuffered [expr {[llength $buffers] == 0}] \
  "$buffered outputs pass [llength $buffers] always-on buffers before their clamps[first $buffers 3]"

# each clamp: one input from the region, the other the isolation enable
set enable_pins {}
set wrong {}
foreach clamp $clamps {
  set data {}
  set other {}
  foreach iterm [$clamp getITerms] {
    if {[is_supply $iterm] || [$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $data_pins $iterm]} {
      lappend data {*}[dict get $data_pins $iterm]
    } else {
      lappend other $iterm
    }
  }
  if {[llength $data] != 1 || [llength $other] != 1} {
    lappend wrong "[$clamp getName] has [llength $data] inputs from $region_name"
  } else {
    lappend enable_pins $other
  }
}
rule clamp_data_from_region [expr {[llength $wrong] == 0}] \
  "[llength $clamps] clamps each read one output of $region_name[first $wrong]"
