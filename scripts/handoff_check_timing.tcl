# Worst slack of one mode and corner, timed from the hand-off folder alone

set handoff [file normalize $::env(HANDOFF)]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set summary [file normalize $::env(CHECK_SUMMARY)]
file delete -force $summary

proc stop {message} {
  puts "handoff_timing: $::mode $::corner: $message"
  exit 1
}

set top_netlist $handoff/qsic/qsic.v
set group_netlist $handoff/qsic_lane_group/qsic_lane_group.v
set top_spef $handoff/qsic/qsic_$corner.spef
set group_spef $handoff/qsic_lane_group/qsic_lane_group_$corner.spef
set sdc $handoff/qsic/qsic_${mode}_$corner.sdc
foreach file [list {*}$::env(CHECK_LIBERTY) $top_netlist $group_netlist $top_spef $group_spef $sdc] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}

# kit libraries of this corner only, then both netlists
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $group_netlist
with_output_to_variable text {link_design qsic}
if {[regexp -nocase {not found|black box} $text]} {
  stop "the hand-off netlists do not link from the kit's libraries: [lindex [split [string trim $text] \n] 0]"
}
foreach instance {u_lanes_aon u_lanes_sw} {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    stop "$instance is empty, the group's netlist did not link into it"
  }
}

# The mode's constraints at this corner name the register that the port
# budgets count from, as sign-off found it with the groups as views. Loaded
# flat, the mode files would find another one among the groups' registers.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "$sdc does not read: $message"
}
set_propagated_clock [all_clocks]

# Parasitics after the constraints, whose output loads only count once the
# SPEF is read after them. Each file is read once, since a second read
# under -path adds to the first.
read_spef $top_spef
foreach instance {u_lanes_aon u_lanes_sw} {
  read_spef -path $instance $group_spef
}

# Every loaded driver must have its wires. Open outputs and clamps on region
# outputs that the top does not read have none and are only counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "no parasitic annotation count"
}
set bare {}
set open_outputs 0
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
if {[llength $bare] > 0 || $partial > 0} {
  stop "drivers without parasitics: $partial partial, [llength $bare] bare [lrange $bare 0 4]"
}

# worst slack of each side, over every path group
set line [list $mode $corner]
foreach side {max min} label {setup hold} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      stop "$label slack '$slack' is no number"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    stop "no $label path"
  }
  puts [format "handoff_timing: %s %s worst %-5s %8.4f ns  %s -> %s" $mode $corner $label {*}$worst]
  lappend line $label [format %.4f [lindex $worst 0]]
}
puts "handoff_timing: $mode $corner: $open_outputs open outputs without parasitics"

set file [open $summary w]
puts $file $line
close $file
exit 0
