# The flow's synthesis with the inner stages written for the equivalence check

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(SYNTH_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
