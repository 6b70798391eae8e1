# gatesyn synthesis with inner stages for eqcheck

# Run the flow's own synthesis script with -stages added to its synthesize call.
# The stages do not change the netlist, which the equivalence job checks byte for byte.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
}
source tools/synth.tcl
