# Synthesis of tools/synth.tcl, with its inner stages kept as proof hints

rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -stages $::env(STAGES_DIR)
}

source [file dirname [info script]]/../synth.tcl
