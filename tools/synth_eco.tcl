# gatesyn synthesis of an ECO, on the frozen script

# Run the release's own script unchanged, with two additions from the settings:
# SYNTH_LIKE leads operators and register polarities by an earlier run's choices, and
# SYNTH_CHOICES writes this run's choices for a later one.
rename synthesize synthesize_as_released
proc synthesize {args} {
  if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    if {![file exists $::env(SYNTH_LIKE)]} {
      error "synthesis: no choices file $::env(SYNTH_LIKE)"
    }
    lappend args -like $::env(SYNTH_LIKE)
  }
  synthesize_as_released {*}$args
}

source [file join [file dirname [info script]] synth.tcl]

if {[info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne ""} {
  report_choices > $::env(SYNTH_CHOICES)
}
