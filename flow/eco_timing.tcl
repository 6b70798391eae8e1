# Timing of a spare-cell patch before it is routed

foreach name {KIT_PLATFORM ECO_TIMING_DB ECO_TIMING_CORNER ECO_TIMING_SPEF ECO_PATCH VOQM_SDC PYTHON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_timing: $name is not set"
  }
}
set kit $::env(KIT_PLATFORM)
set corner $::env(ECO_TIMING_CORNER)
set work [expr {[info exists ::env(ECO_TIMING_WORK)] ? $::env(ECO_TIMING_WORK) : "."}]

# One corner a session, as sign-off times them
foreach library [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ECO_TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(VOQM_SDC)
source [file join [file dirname [info script]] scan_enable.tcl]
source $kit/setRC.tcl
set block [ord::get_db_block]

# Worst setup or hold slack over the register data pins and outputs, with its endpoint
proc worst_slack {side} {
  set worst 1e30
  set where ""
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin [expr {$side eq "setup" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  return [format "%.1f ps at %s" $worst $where]
}

# Slack of the path that sign-off found worst, as the check of this set-up
proc reference_slack {side} {
  if {![info exists ::env(ECO_TIMING_REFERENCE)] || $::env(ECO_TIMING_REFERENCE) eq ""} {
    return
  }
  set pin [get_pins $::env(ECO_TIMING_REFERENCE)]
  set slack [get_property $pin [expr {$side eq "setup" ? "slack_max" : "slack_min"}]]
  puts [format "eco_timing: %s reference endpoint %s: %.1f ps" $side $::env(ECO_TIMING_REFERENCE) $slack]
}

set side [expr {$corner eq "FF" ? "hold" : "setup"}]
set delay [expr {$side eq "setup" ? "max" : "min"}]

# Release's own wiring: the sign-off parasitics on every net
read_spef $::env(ECO_TIMING_SPEF)
puts "eco_timing: $corner $side before the patch, sign-off parasitics: worst [worst_slack $side]"
reference_slack $side
report_checks -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} > $work/before_$corner.rpt

# Apply the patch to the netlist, with every cell where it stands
source [file join [file dirname [info script]] eco_apply.tcl]
set touched [eco_apply $::env(ECO_PATCH)]
puts "eco_timing: [llength $touched] nets touched by the patch"

# Touched nets get wires estimated from where their pins stand, and every other net keeps
# its sign-off parasitics
estimate_parasitics -placement -spef_file $work/estimate_$corner.spef
read_spef $::env(ECO_TIMING_SPEF)
# Tie nets, which the spares' inputs leave, carry no timing
set names [open $work/touched_nets.txt w]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    puts $names $name
  }
}
close $names
exec $::env(PYTHON) [file join [file dirname [info script]] spef_subset.py] $work/estimate_$corner.spef \
  $work/touched_nets.txt $work/touched_$corner.spef
read_spef $work/touched_$corner.spef

puts "eco_timing: $corner $side after the patch: worst [worst_slack $side]"
reference_slack $side
report_checks -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} > $work/after_$corner.rpt

# Each pin that the patch rewired, and each spare that it takes, with the worst path through it
set lines {}
foreach pin [eco_endpoints $::env(ECO_PATCH)] {
  set slack [get_property [get_pins $pin] [expr {$side eq "setup" ? "slack_max" : "slack_min"}]]
  lappend lines [list $slack $pin]
}
set report [open $work/endpoints_$corner.rpt w]
foreach line [lsort -real -index 0 $lines] {
  puts $report [format "%10.1f  %s" {*}$line]
}
close $report
set first [lindex [lsort -real -index 0 $lines] 0]
puts [format "eco_timing: %s %s worst patched endpoint %.1f ps at %s" $corner $side {*}$first]
report_checks -path_delay $delay -through [get_pins [lindex $first 1]] -format full_clock_expanded \
  -fields {fanout cap slew} > $work/worst_patched_$corner.rpt
