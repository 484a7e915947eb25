# Domains, supplies and the isolation strategy, read from the UPF

# The UPF is run in an interpreter of its own, where each command records
# its options, so that domains, supplies and the isolation strategy come
# from the file itself.
set upf [interp create -safe]
foreach command {create_power_domain set_domain_supply_net set_isolation use_interface_cell} {
  interp alias $upf $command {} upf_record $command
}
$upf eval {proc unknown {args} {}}
set intent [dict create]
proc upf_record {command name args} {
  dict set ::intent $command $name $args
}
if {![file readable $upf_file]} {
  stop "no power intent $upf_file"
}
set upf_channel [open $upf_file]
$upf eval [read $upf_channel]
close $upf_channel
interp delete $upf

# the value of one option of a recorded command
proc option {command name key} {
  if {![dict exists $::intent $command $name]} {
    stop "$::upf_file has no $command $name"
  }
  set options [dict get $::intent $command $name]
  set at [lsearch -exact $options $key]
  if {$at < 0} {
    stop "$::upf_file: $command $name has no $key"
  }
  return [lindex $options [expr {$at + 1}]]
}

# domains
set switched_domain ""
set top_domain ""
dict for {name options} [dict get $intent create_power_domain] {
  if {[lsearch -exact $options -elements] >= 0} {
    set switched_domain $name
  } elseif {[lsearch -exact $options -include_scope] >= 0} {
    set top_domain $name
  }
}
if {$switched_domain eq "" || $top_domain eq ""} {
  stop "$upf_file names no top domain and switched domain"
}
set region_name [lindex [option create_power_domain $switched_domain -elements] 0]

# supplies
set region_power [option set_domain_supply_net $switched_domain -primary_power_net]
set region_ground [option set_domain_supply_net $switched_domain -primary_ground_net]
set top_power [option set_domain_supply_net $top_domain -primary_power_net]
set top_ground [option set_domain_supply_net $top_domain -primary_ground_net]

# isolation strategy and clamp cell
set strategy [lindex [dict keys [dict get $intent set_isolation]] 0]
set iso_signal [option set_isolation $strategy -isolation_signal]
set iso_sense [option set_isolation $strategy -isolation_sense]
set clamp_value [option set_isolation $strategy -clamp_value]
set clamp_power [option set_isolation $strategy -isolation_power_net]
set clamp_ground [option set_isolation $strategy -isolation_ground_net]
set clamp_master ""
dict for {name options} [dict get $intent use_interface_cell] {
  set clamp_master [lindex [option use_interface_cell $name -lib_cells] 0]
}
if {$clamp_master eq ""} {
  stop "$upf_file names no clamp cell"
}
