# Parasitics of the routed database per corner, as sign-off extracts them
#
# The kit's rules hold one model. The corners scale its capacitance by
# 1.12 (slow, max RC) and 0.88 (fast, min RC) through the file's capacitance
# unit, and each file is read back for its corner.

proc write_corner_spef {directory} {
  set capacitance_unit {slow 1.12 fast 0.88}
  file mkdir $directory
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
  foreach corner $::corners {
    read_spef -corner $corner $directory/${::level}_$corner.spef
  }
}
