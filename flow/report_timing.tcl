# Timing by clock at the slow corner

set kit $::env(KIT_PLATFORM)
foreach library [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(TIMING_DB)

# Propagate the clocks once the tree is built
if {[info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VOQM_SDC)
source [file join [file dirname [info script]] scan_enable.tcl]
source $kit/setRC.tcl

# Estimate the wires, or extract the routed ones
# Timing sees the extracted wires only once the SPEF is read back.
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $::env(TIMING_SPEF)
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -placement
}

# Worst and total negative setup slack, by capturing clock and at the outputs
proc slack_summary {label pins} {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "timing: %-8s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $label $worst $total $failing]
}
# Worst hold slack over every register data pin and output
proc hold_summary {pins} {
  set worst 1e30
  set failing 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  puts [format "timing: %-8s WNS %8.1f ps  %d failing endpoints" hold $worst $failing]
}

slack_summary tm_clk [all_registers -clock tm_clk -data_pins]
slack_summary fab_clk [all_registers -clock fab_clk -data_pins]
slack_summary outputs [all_outputs]
hold_summary [concat [all_registers -data_pins] [all_outputs]]

report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 1
