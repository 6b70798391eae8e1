# gatesyn synthesis with inner stages for eqcheck

# Run the flow's own synthesis script with -stages added to its synthesize call.
# The stages do not change the netlist, which the equivalence job checks byte for byte.
# An ECO's netlist was synthesized under an earlier run's choices (SYNTH_LIKE), and so is
# its reference, so that the hints fit it.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend args -like $::env(SYNTH_LIKE)
  }
  synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
}
source tools/synth.tcl
