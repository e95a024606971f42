# the synthesis script once more, with its inner stages written as hints for the
# equivalence check, which leaves the netlist as it was
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(STAGES_DIR)
}

source [file join [file dirname [info script]] synth.tcl]
