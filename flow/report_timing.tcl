# Placed timing by clock

set kit $::env(KIT_PLATFORM)
foreach library [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*] {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(TIMING_DB)
read_sdc $::env(VOQM_SDC)
source $kit/setRC.tcl
estimate_parasitics -placement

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
slack_summary tm_clk [all_registers -clock tm_clk -data_pins]
slack_summary fab_clk [all_registers -clock fab_clk -data_pins]
slack_summary outputs [all_outputs]

report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 1
