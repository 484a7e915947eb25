# Flat timing of the routed top with both routed groups inside, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

proc stop {message} {
  puts "flat_timing: $::mode $::corner: $message"
  exit 1
}

foreach name {FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_GROUP_NETLIST FLAT_TOP_SPEF FLAT_GROUP_SPEF FLAT_SDC FLAT_ALLOW} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    stop "$name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      stop "no file $file ($name)"
    }
  }
}

# Endpoints that may miss, one a line with its reason after the name. Names
# are exact, so that a pattern never hides a miss elsewhere.
set allowed [dict create]
set allow_file [open $::env(FLAT_ALLOW)]
set line_number 0
foreach line [split [read $allow_file] "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set reason [string trim [string range $line [string length [lindex $line 0]] end]]
  if {$reason eq ""} {
    stop "$::env(FLAT_ALLOW):$line_number: [lindex $line 0] has no reason"
  }
  dict set allowed [lindex $line 0] $reason
}
close $allow_file

# libraries of the corner and both netlists
# Only this corner's libraries are read, since with several corners in one
# session a generated clock's latency mixes them.
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_GROUP_NETLIST)
if {![link_design -no_black_boxes qsic]} {
  stop "the netlists do not link from the libraries alone"
}
foreach instance {u_lanes_aon u_lanes_sw} {
  set cells [llength [get_cells -quiet $instance/*]]
  if {$cells == 0} {
    stop "$instance holds no cells: the group's netlist did not link into it"
  }
  puts "flat_timing: $instance holds $cells cells and modules at its first level"
}

# parasitics, the group's once for each copy
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance {u_lanes_aon u_lanes_sw} {
    read_spef -path $instance $::env(FLAT_GROUP_SPEF)
  }
}
read_parasitics

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Sign-off derates cells and nets by 5% both ways. The modes set this in
# their environment file already, and it is set again here so that no mode
# is timed without it.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The output loads of the SDC are timed right only once the SPEF is read
# after them, so the files are read again.
read_parasitics

# Every driver with a load must have its wires. A cell whose output is left
# open (such as a rebuffer that repair orphaned) or drives a net with no load
# (a clamp on a region output that the top does not read) has none, and is
# only counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "no parasitic annotation count"
}
set open_outputs 0
set bare {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && ($net eq "" || ([llength [get_pins -quiet -of_objects $net]] == 1
                                    && [llength [get_ports -quiet -of_objects $net]] == 0))} {
    incr open_outputs
  } else {
    lappend bare $name
  }
}
puts "flat_timing: parasitics on every driver but $open_outputs open or unloaded outputs, [llength $bare] bare and $partial partial"
if {[llength $bare] > 0 || $partial > 0} {
  stop "drivers without parasitics: [lrange $bare 0 9]"
}

# slack by side
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/hold.rpt
report_check_types -violators -max_delay -min_delay -recovery -removal \
  -clock_gating_setup -clock_gating_hold > $reports/violators.rpt

# path ends as {slack startpoint endpoint}, worst first over all path groups
proc ends_by_slack {ends} {
  set rows {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      stop "slack '$slack' at [get_full_name [get_property $end endpoint]] is no number"
    }
    lappend rows [list $slack [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  return [lsort -real -index 0 $rows]
}

set failures 0
set summary [list $mode $corner]
foreach side {max min} label {setup hold} {
  set worst [ends_by_slack [find_timing_paths -path_delay $side -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]]
  if {[llength $worst] == 0} {
    stop "no $label path found"
  }
  foreach row [lrange $worst 0 4] {
    puts [format "flat_timing: worst %-5s %8.3f  %s -> %s" $label {*}$row]
  }

  # one path for each failing endpoint, over every path group
  set failing [dict create]
  foreach row [ends_by_slack [find_timing_paths -path_delay $side -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]] {
    lassign $row slack startpoint endpoint
    if {$slack < 0 && ![dict exists $failing $endpoint]} {
      dict set failing $endpoint [list $slack $startpoint]
    }
  }
  set excused 0
  set shown 0
  dict for {endpoint found} $failing {
    lassign $found slack startpoint
    if {[dict exists $allowed $endpoint]} {
      incr excused
      set note "allowed: [dict get $allowed $endpoint]"
    } else {
      incr failures
      set note ""
    }
    if {$shown < 5} {
      puts [format "flat_timing: miss  %-5s %8.3f  %s -> %s  %s" $label $slack $startpoint $endpoint $note]
      incr shown
    }
  }
  lappend summary [format "%s %.3f ns, %d failing, %d allowed" $label [lindex $worst 0 0] \
    [dict size $failing] $excused]
}

# Reset clears across domains
# Each reset synchronizer asserts just after a clock edge of its own domain.
# What another reset domain takes from the registers that it clears must
# then settle inside that cycle and after the hold time: the registers of
# the AXI slave and the BIST fail bits for the core reset, the core's
# registers for the AXI reset, and the output ports for both. We time those
# paths through the flops' clear arcs like any data path. Where a reset
# itself gates a receiver as data, that gate path, without the clear arcs,
# must meet setup and hold in their place, and the last
# context access before the reset must hold its address and data. The
# residual is taken with res_valid, which is timed. In shift the tester
# holds every reset released.
proc cleared_cells {pin} {
  set cells [dict create]
  foreach end [get_fanout -from $pin -flat -endpoints_only] {
    if {[get_property $end lib_pin_name] in {RESET_B SET_B}} {
      dict set cells [get_full_name [get_cells -of_objects $end]] 1
    }
  }
  return $cells
}

if {$mode ne "shift"} {
  # synchronizer flop, the endpoints that take its clear, and those timed
  # for hold alone
  set sources {
    *u_core_rst_sync*stretched* {*u_axi_slave.* *u_bist_ctrl.bist_fail*} {*u_ctx_mgr.u_banks.g_bank*u_macro/A_*}
    *u_axi_rst_sync.released* {*} {}
  }
  set checks {}
  foreach {pattern receivers hold_receivers} $sources {
    set cell [get_cells -quiet -hierarchical $pattern]
    if {[llength $cell] != 1} {
      stop "[llength $cell] reset synchronizer flops match $pattern"
    }
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    lappend checks $cell [list $receivers [concat $receivers $hold_receivers]] [cleared_cells $pin]
  }

  # receivers that a reset gates as data: the context memory enables,
  # sym_ready and the fail bits' update by the core reset, res_valid by the
  # always-on group's synchronizer beside the combiner
  set gates [list \
    *u_core_rst_sync*stretched* [concat \
      [get_pins -quiet -hierarchical *u_ctx_mgr.u_banks.g_bank*u_macro/A_MEN] \
      [get_ports -quiet sym_ready] [get_pins -quiet -hierarchical *u_bist_ctrl.bist_fail*/D]] \
    *u_group_rst_sync*stretched* [get_ports -quiet res_valid]]
  set gated_names {}
  foreach {pattern gated} $gates {
    set gate_cell [get_cells -quiet -hierarchical $pattern]
    if {[llength $gate_cell] != 1 || [llength $gated] == 0} {
      stop "[llength $gate_cell] flops match $pattern, with [llength $gated] gated receivers"
    }
    lappend gated_names {*}[lmap object $gated {get_full_name $object}]
    foreach side {max min} label {setup hold} {
      set ends [ends_by_slack [find_timing_paths -from $gate_cell -to $gated -path_delay $side \
        -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]]
      if {[llength $ends] != [llength $gated]} {
        stop "[llength $ends] of [llength $gated] receivers gated by $pattern are reached ($label)"
      }
      lassign [lindex $ends 0] slack startpoint endpoint
      puts [format "flat_timing: gate  %-5s %8.3f  %s -> %s" $label $slack $startpoint $endpoint]
      if {$slack < 0} {
        incr failures
      }
      lappend summary [format "gate %s %.3f ns" $label $slack]
    }
  }
  set ::sta_preset_clear_arcs_enabled 1
  foreach {cell side_receivers cleared} $checks {
    set name [get_full_name $cell]
    foreach side {max min} label {setup hold} receivers $side_receivers {
      set ends {}
      foreach row [ends_by_slack [find_timing_paths -from $cell -path_delay $side \
          -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]] {
        # An output port is outside every reset of the block. The scan
        # outputs are read by the tester in shift alone.
        if {[lindex $row 2] in $gated_names} {
          continue
        }
        set end_port [get_ports -quiet [lindex $row 2]]
        if {$end_port ne ""} {
          if {![string match scan* [get_full_name $end_port]] && ![string match res_\[iq\]* [get_full_name $end_port]]} {
            lappend ends $row
          }
          continue
        }
        set end_pin [get_pins -quiet [lindex $row 2]]
        if {$end_pin eq ""} {
          continue
        }
        # a scan flop's scan input takes nothing while scan_en is low
        set end_cell [get_full_name [get_cells -of_objects $end_pin]]
        if {[dict exists $cleared $end_cell] || [get_property $end_pin lib_pin_name] eq "SCD"} {
          continue
        }
        foreach receiver $receivers {
          if {[string match $receiver [lindex $row 2]]} {
            lappend ends $row
            break
          }
        }
      }
      if {[llength $ends] == 0} {
        stop "no $label path from $name through the clear arcs to a register or pin that takes it"
      }
      lassign [lindex $ends 0] slack startpoint endpoint
      set misses 0
      foreach row $ends {
        if {[lindex $row 0] < 0} {
          incr misses
          if {$misses <= 5} {
            puts [format "flat_timing: clear miss %-5s %8.3f  %s" $label [lindex $row 0] [lindex $row 2]]
          }
        }
      }
      report_checks -from $cell -to $endpoint -path_delay $side -format full_clock_expanded \
        > $reports/clear_[string map {/ _ . _ $ _} $name]_$label.rpt
      puts [format "flat_timing: clear %-5s %8.3f  %s -> %s, %d endpoints, %d miss" \
        $label $slack $startpoint $endpoint [llength $ends] $misses]
      incr failures $misses
      lappend summary [format "clear %s %.3f ns" $label $slack]
    }
  }
  set ::sta_preset_clear_arcs_enabled 0

  # AXI port reset
  # axi_rst_n clears the AXI ready and valid outputs between edges through
  # u_port_rst_sync, so that clear must reach those output registers alone,
  # and they the ports alone. A scan input takes nothing while scan_en is
  # low.
  set bypass [get_cells -quiet -hierarchical *u_port_rst_sync*u_bypass*]
  if {[llength $bypass] != 1} {
    stop "[llength $bypass] cells match the AXI port reset's multiplexer"
  }
  set port_cleared {}
  foreach end [get_fanout -from [get_pins -of_objects $bypass -filter "direction == output"] -flat -endpoints_only] {
    if {[get_property $end lib_pin_name] ne "RESET_B"} {
      stop "the AXI port reset reaches [get_full_name $end], which is no clear"
    }
    lappend port_cleared [get_cells -of_objects $end]
  }
  if {[llength $port_cleared] != 5} {
    stop "the AXI port reset clears [llength $port_cleared] registers, not the five ready and valid outputs"
  }
  foreach cell $port_cleared {
    foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat -endpoints_only] {
      if {[get_ports -quiet [get_full_name $end]] ne ""} {
        continue
      }
      if {[get_property $end lib_pin_name] ne "SCD"} {
        stop "[get_full_name $cell], which the AXI port reset clears, reaches [get_full_name $end]"
      }
    }
  }
  puts "flat_timing: AXI port reset clears [llength $port_cleared] registers, which reach output ports alone"
  lappend summary "port reset [llength $port_cleared] outputs"
}

set unused [lmap endpoint [dict keys $allowed] {
  expr {[llength [get_pins -quiet $endpoint]] + [llength [get_ports -quiet $endpoint]] ? [continue] : $endpoint}
}]
if {[llength $unused] > 0} {
  stop "allowed endpoints that name nothing: [lrange $unused 0 9]"
}

set line "[lindex $summary 0] [lindex $summary 1]: [join [lrange $summary 2 end] {; }]"
set file [open $reports/summary.txt w]
puts $file $line
close $file
puts "flat_timing: $line"
if {$failures > 0} {
  stop "$failures endpoints miss and are not allowed"
}
puts "flat_timing: $mode $corner: no endpoint misses"
exit 0
