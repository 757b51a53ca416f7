# synth.tcl with its inner stages kept as hints for the equivalence search;
# they do not change the netlist
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist -stages $::env(SYNTH_STAGES) {*}$args
}
source [file join [file dirname [info script]] .. synth.tcl]
