# Parasitics of the routed database per corner, scaled as sign-off scales them
#
# The kit's rules hold one model. The corners scale its capacitance by
# 1.12 (slow, max RC), 1 (typical) and 0.88 (fast, min RC) through the
# file's capacitance unit, and each file is read back for its corner.

# Cut resistances of the technology LEF, written back into the database.
# The platform's wire settings (set_layer_rc -via) store 2 ohm a cut for
# Via1 to Via4 where the kit gives 20, and extraction takes the database's
# value, so without this every SPEF and timing view was faster than
# sign-off's.
proc use_kit_cut_resistance {} {
  set tech [ord::get_db_tech]
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set is_cut 0
  set kit [dict create]
  while {[gets $lef line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
      set is_cut 0
    } elseif {$layer ne "" && [regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;$} $line]} {
      set is_cut 1
    } elseif {$layer ne "" && $is_cut && [regexp {^RESISTANCE\s+(\S+)\s*;$} $line -> ohms]} {
      dict set kit $layer $ohms
    }
  }
  close $lef

  # every cut layer of the database must get the kit's value
  foreach cut [$tech getLayers] {
    if {[$cut getType] ne "CUT"} {
      continue
    }
    set name [$cut getName]
    if {![dict exists $kit $name]} {
      error "use_kit_cut_resistance: no resistance for $name in $::env(TECH_LEF)"
    }
    $cut setResistance [dict get $kit $name]
    puts "use_kit_cut_resistance: $name [dict get $kit $name] ohm a cut"
  }
}

proc write_corner_spef {directory} {
  set capacitance_unit {slow 1.12 typ 1 fast 0.88}
  file mkdir $directory
  use_kit_cut_resistance
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $directory/${::level}_nominal.spef
  foreach corner $::corners {
    set nominal [open $directory/${::level}_nominal.spef]
    set scaled [open $directory/${::level}_$corner.spef w]
    set header 1
    while {[gets $nominal line] >= 0} {
      if {$header && [string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT [dict get $capacitance_unit $corner] PF"
        set header 0
      }
      puts $scaled $line
    }
    close $nominal
    close $scaled
  }
  file delete $directory/${::level}_nominal.spef
  if {[llength $::corners] == 1} {
    read_spef $directory/${::level}_$::corners.spef
    return
  }
  foreach corner $::corners {
    read_spef -corner $corner $directory/${::level}_$corner.spef
  }
}
