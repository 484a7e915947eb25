# Counter clear of release 1.1, as a functional ECO on the routed top of
# release 1.0.1
#
# The AXI slave hands a counter write to the core clock registers like a
# plan commit, and the registers clear the addressed counter in the cycle in
# which they take the write, keeping that cycle's events. We add the gates
# by hand in front of the D pins of the registers whose next state changes,
# place only them and route the nets that they change. Hold is repaired on
# the extracted routes by the next script, one corner at a time. No register
# is added, and no start cell moves.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_steps.tcl

read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $layout_dont_use

take_start

source $::env(FLOW_DIR)/corner_spef.tcl
write_corner_spef $results/eco_spef
report_worst_slack -max > $reports/eco_before_wns.rpt
report_worst_slack -min > $reports/eco_before_hold_wns.rpt
report_tns > $reports/eco_before_tns.rpt
report_checks -path_delay max -to [get_ports sym_ready] -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/eco_before_sym_ready.rpt

# the session of the incremental global route, before the edits
global_route -start_incremental

# registers by their RTL names, without the database's escapes
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    set name [string map {\\ ""} [lindex [split [$inst getName] "\$"] 0]]
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc q {name} {
  return [[[register $name] findITerm Q] getNet]
}

# A signal is taken from the net of its buffer tree that has a pin nearest
# the new gate and drives fewer than eight pins, so that the new wire is a
# short branch of a route that already passes there. Buffers and delay cells
# are followed and inverters are not, so the polarity stays. Where no pin of
# the tree lies near, one new buffer at its nearest pin carries the signal to
# the new gates.
set far 60000
set taps [dict create]
proc tap {net near} {
  lassign [$near getLocation] x y
  set best ""
  set best_distance -1
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set loads 0
    set nearest -1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal]} {
        incr loads
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm X] getNet]
        }
      }
      lassign [$inst getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        set nearest_inst $inst
      }
    }
    if {$loads >= 8 || $nearest < 0} {
      continue
    }
    if {$best_distance < 0 || $nearest < $best_distance} {
      set best $current
      set best_distance $nearest
      set best_inst $nearest_inst
    }
  }
  if {$best eq ""} {
    error "eco: no net of [$net getName] drives fewer than eight pins"
  }
  if {$best_distance <= $::far} {
    return $best
  }
  set name [$best getName]
  if {![dict exists $::taps $name]} {
    set number [dict size $::taps]
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] eco_tap_$number]
    set out [odb::dbNet_create $::block eco_tap_${number}_y]
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $out
    $buffer setLocation {*}[$best_inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend ::added $buffer
    dict set ::taps $name $out
  }
  return [dict get $::taps $name]
}

# A new gate at the place of a cell it feeds. pins holds pin and net pairs.
# Its output drives a new net named after it (netlist readers refuse a net
# and a cell of one name), or the D pin of a register, whose old net then
# becomes the input named by old_d.
set added {}
proc gate {master name pins near {register_d ""} {old_d ""}} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell eco_$name]
  if {$register_d ne ""} {
    set d [[register $register_d] findITerm D]
    set old [$d getNet]
    $d disconnect
    lappend pins $old_d $old
    set out [odb::dbNet_create $::block eco_${name}_d]
    $d connect $out
  } else {
    set out [odb::dbNet_create $::block eco_${name}_y]
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $net eq "NULL" || $net eq ""} {
      error "eco: cannot connect $pin of eco_$name"
    }
    if {$pin ne $old_d} {
      set net [tap $net $near]
    }
    $iterm connect $net
  }
  foreach mterm [$cell getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $out
    }
  }
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $out
}

# slave: a write to a counter that would get OKAY
foreach bit {0 1 4 5 6 7 8 9 10 11 12 13 14 15} {
  set aw($bit) [q "u_axi_slave.aw_addr\[$bit\]"]
}
set near [register u_axi_slave.state\[0\]]
set high_zero [gate sg13g2_nor4_1 slave_high_zero \
  [list A $aw(15) B $aw(14) C $aw(13) D $aw(12)] $near]
set middle_zero [gate sg13g2_nor4_1 slave_middle_zero \
  [list A $aw(11) B $aw(10) C $aw(9) D $aw(8)] $near]
set low_zero [gate sg13g2_nor4_1 slave_low_zero \
  [list A $aw(7) B $aw(6) C $aw(1) D $aw(0)] $near]
set counter_row [gate sg13g2_xor2_1 slave_counter_row [list A $aw(5) B $aw(4)] $near]
set counter_address [gate sg13g2_and4_1 slave_counter_address \
  [list A $high_zero B $middle_zero C $low_zero D $counter_row] $near]

set idle [gate sg13g2_nor3_1 slave_idle [list A [q u_axi_slave.state\[0\]] \
  B [q u_axi_slave.state\[1\]] C [q u_axi_slave.state\[2\]]] $near]
set read_first [gate sg13g2_and2_1 slave_read_first \
  [list A [q u_axi_slave.ar_held] B [q u_axi_slave.last_write]] $near]
set free [gate sg13g2_nor4_1 slave_free [list A [q u_axi_slave.req] B [q u_regs.ack] \
  C [q u_axi_slave.write_failed] D $read_first] $near]
set write_go [gate sg13g2_and4_1 slave_write_go [list A $idle B [q u_axi_slave.aw_held] \
  C [q u_axi_slave.w_held] D $free] $near]
set strobes [gate sg13g2_and4_1 slave_strobes [list A [q u_axi_slave.w_strb\[0\]] \
  B [q u_axi_slave.w_strb\[1\]] C [q u_axi_slave.w_strb\[2\]] D [q u_axi_slave.w_strb\[3\]]] $near]

# three copies, so that none drives more than eight pins
set core_ready [q u_axi_slave.core_ready]
foreach copy {0 1 2} {
  set counter_write($copy) [gate sg13g2_and4_1 slave_counter_write_$copy \
    [list A $write_go B $strobes C $core_ready D $counter_address] $near]
}

# The write goes to CORE with a request, like a plan commit, and raises no
# response yet.
set write $counter_write(0)
gate sg13g2_or2_1 slave_state_0 [list B $write] [register u_axi_slave.state\[0\]] u_axi_slave.state\[0\] A
foreach name {u_axi_slave.state[1] u_axi_slave.state[2] u_axi_slave.s_axi_bvalid u_axi_slave.req_both} {
  set label [string map {u_axi_slave. slave_ [ _ ] {}} $name]
  gate sg13g2_nor2b_1 $label [list A $write] [register $name] $name B_N
}
foreach name {u_axi_slave.req u_axi_slave.req_write} {
  set label [string map {u_axi_slave. slave_} $name]
  gate sg13g2_or2_1 $label [list B $write] [register $name] $name A
}
for {set bit 2} {$bit < 16} {incr bit} {
  set name u_axi_slave.req_addr\[$bit\]
  set write $counter_write([expr {$bit < 9 ? 1 : 2}])
  gate sg13g2_mux2_1 slave_req_addr_$bit [list A1 [q u_axi_slave.aw_addr\[$bit\]] S $write] \
    [register $name] $name A0
}

# registers: the clear of each counter
for {set bit 2} {$bit < 16} {incr bit} {
  set address($bit) [q "u_axi_slave.req_addr\[$bit\]"]
}
set near [register u_regs.state\[0\]]
set word_high_zero [gate sg13g2_nor4_1 regs_word_high_zero \
  [list A $address(15) B $address(14) C $address(13) D $address(12)] $near]
set word_middle_zero [gate sg13g2_nor4_1 regs_word_middle_zero \
  [list A $address(11) B $address(10) C $address(9) D $address(8)] $near]
set word_low_zero [gate sg13g2_nor4_1 regs_word_low_zero [list A $address(7) B $address(6) \
  C [q u_regs.state\[0\]] D [q u_regs.state\[1\]]] $near]
set request [gate sg13g2_nor2b_1 regs_request [list A [q u_regs.ack] B_N [q u_axi_slave.req]] $near]
set clear_access [gate sg13g2_and4_1 regs_clear_access \
  [list A $word_high_zero B $word_middle_zero C $word_low_zero D $request] $near]

# counters 0 to 3 sit at words 4 to 7, and 4 to 7 at words 8 to 11
set group(0) [gate sg13g2_nor2b_1 regs_group_0 [list A $address(5) B_N $address(4)] $near]
set group(1) [gate sg13g2_nor2b_1 regs_group_1 [list A $address(4) B_N $address(5)] $near]
set req_write [q u_axi_slave.req_write]
foreach half {0 1} {
  set group_clear($half) [gate sg13g2_and3_1 regs_group_clear_$half \
    [list A $clear_access B $req_write C $group($half)] $near]
}
set word(0) [gate sg13g2_nor2_1 regs_word_0 [list A $address(3) B $address(2)] $near]
set word(1) [gate sg13g2_nor2b_1 regs_word_1 [list A $address(3) B_N $address(2)] $near]
set word(2) [gate sg13g2_nor2b_1 regs_word_2 [list A $address(2) B_N $address(3)] $near]
set word(3) [gate sg13g2_and2_1 regs_word_3 [list A $address(3) B $address(2)] $near]

# Events of the clear's cycle are loaded, so the counter's low bits take
# them through a mux and the bits above the event's width are cleared.
set events {
  0 u_ctx_mgr.event_cancelled 5
  1 u_ctx_mgr.event_window 1
  2 u_ctx_mgr.event_disabled 1
  3 u_ctx_mgr.event_plan 1
  4 u_ctx_mgr.event_region 5
  5 u_ctx_mgr.event_overbook 2
  6 u_ctx_mgr.event_late 5
  7 u_sym_router.event_symbol 1
}
foreach {counter event width} $events {
  foreach copy {0 1} {
    set first "u_regs.counter\[$counter\]\[[expr {8 * $copy}]\]"
    set clear($copy) [gate sg13g2_and2_1 regs_clear_${counter}_$copy \
      [list A $group_clear([expr {$counter / 4}]) B $word([expr {$counter % 4}])] [register $first]]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    set name "u_regs.counter\[$counter\]\[$bit\]"
    set select $clear([expr {$bit / 8}])
    if {$bit < $width} {
      set source [expr {$width == 1 ? [q $event] : [q "$event\[$bit\]"]}]
      gate sg13g2_mux2_1 regs_counter_${counter}_$bit [list A1 $source S $select] [register $name] $name A0
    } else {
      gate sg13g2_nor2b_1 regs_counter_${counter}_$bit [list A $select] [register $name] $name B_N
    }
  }
}
puts "eco: [llength $added] gates added"

# sym_ready margin
# The core reset reaches sym_ready through a chain whose first buffers were
# left small, and the port had the least margin of all. Every buf_2 on its
# worst path becomes a buf_8 in its own place, where the fillers to its
# right give the width.
set wide [$db findMaster sg13g2_buf_8]
set path [lindex [find_timing_paths -path_delay max -to [get_ports sym_ready]] 0]
set upsized 0
foreach point [get_property $path points] {
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_buf_2"} {
    continue
  }
  set box [$inst getBBox]
  set right [expr {[$box xMin] + [$wide getWidth]}]
  set room 1
  set fillers {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != [$box yMin]
        || [$other_box xMin] >= $right || [$other_box xMax] <= [$box xMax]} {
      continue
    }
    if {[[$other getMaster] getType] ne "CORE_SPACER"} {
      set room 0
    }
    lappend fillers $other
  }
  if {!$room} {
    puts "eco: no room to widen [$inst getName]"
    continue
  }
  foreach filler $fillers {
    odb::dbInst_destroy $filler
  }
  $inst swapMaster $wide
  incr upsized
}
puts "eco: $upsized buffers widened on the path to sym_ready"
report_checks -path_delay max -to [get_ports sym_ready] -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/eco_widened_sym_ready.rpt

# room and sites for the gates
remove_fillers_near $added
place_new_cells
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_edit_electrical.rpt
report_worst_slack -max > $reports/eco_edit_wns.rpt
report_worst_slack -min > $reports/eco_edit_hold_wns.rpt

# Setup of the new paths on estimated wires. The repair may add cells but
# changes none of the start's.
hold_start_cells
repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_last_gasp
place_new_cells
route_changes ECOFILL_
release_start_cells

save_stage eco_change
