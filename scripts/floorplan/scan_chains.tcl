# Scan chains from scan_in to scan_out, through the group's chains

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
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst]} {
      lappend found {*}[sinks [[$inst findITerm X] getNet] $inverters]
    } elseif {[is_inverter $inst]} {
      lappend found {*}[sinks [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
    } elseif {$pin eq "SCD"} {
      lappend found [list $iterm $inverters]
    } elseif {[[$inst getMaster] isBlock] && [info exists ::scan_group_in_pin]
              && [string match "${::scan_group_in_pin}\\\[*" $pin]} {
      lappend found [list $iterm $inverters]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $inverters]
  }
  return $found
}

set chain_lengths {}
set bad_chains {}
set group_chain_found 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set out_port "${scan_out_port}\[$chain\]"
  set net [[$block findBTerm "${scan_in_port}\[$chain\]"] getNet]
  set length 0
  set last ""
  set end ""

  # one step for each flop or group chain, on sinks of even inversion
  while {$net ne "NULL" && $length < 100000} {
    set next {}
    foreach found [sinks $net] {
      lassign $found sink inverters
      if {$inverters % 2} {
        continue
      }
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] eq $out_port} {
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
    set last [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      incr length $scan_group_chain_length
      incr group_chain_found
      set out_pin [string map [list $scan_group_in_pin $scan_group_out_pin] [[$iterm getMTerm] getName]]
      set net [[$inst findITerm $out_pin] getNet]
    } else {
      incr length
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
  "[llength $chain_lengths] of $scan_chains chains traced[suffix ": " $bad_chains]"
if {[llength $chain_lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  rule scan_balance [expr {$longest - $shortest <= max(2, 0.02 * $longest)}] "$shortest to $longest flops"
}
rule scan_group_chains [expr {$group_chain_found == $scan_group_chains}] \
  "$group_chain_found of $scan_group_chains group chains inside the top chains"
