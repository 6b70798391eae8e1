# After global routing

# Sum the overflow from a congestion report
# The router writes one marker for each gcell edge over its capacity, so the markers are the
# overflow map. Detailed routing is worth starting only when they are few and scattered.
# It writes a report only where it leaves congestion, so a missing report counts as no
# overflow only where the setup hook removed the earlier routes' reports
# (::global_route_reports_cleared). The routed-result check then holds that count to the
# first pass's own congestion table.
proc report_overflow {label report} {
  if {![file exists $report]} {
    if {[info exists ::global_route_reports_cleared] && $::global_route_reports_cleared} {
      puts "global route: $label 0 gcell edges over capacity, 0 tracks of overflow, worst 0 (no congestion report written)"
      return
    }
    utl::error FLW 961 "global route: no congestion report at $report"
  }
  set markers 0
  set overflow 0
  set worst 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage excess]} {
      incr markers
      incr overflow $excess
      set worst [expr {max($worst, $excess)}]
    }
  }
  close $handle
  puts "global route: $label $markers gcell edges over capacity, $overflow tracks of overflow, worst $worst"
}
report_overflow "first pass" $::global_route_congestion_report
report_overflow "after repair" $::env(REPORTS_DIR)/congestion_post_recover_power.rpt

# Report timing on the global routes
report_tns
report_wns
report_worst_slack -min
