# After global routing, 1.25 GHz grade

# Count the overflow in a congestion report written by this route
# The router writes a report only where it leaves congestion, so the setup hook removes the
# reports of earlier routes, and a report that is still missing means that this route left
# no gcell edge over capacity. The first pass's own congestion table, which the flow keeps
# in global_route.txt, must then show no overflow either.
proc report_overflow {label report} {
  if {![file exists $report]} {
    puts "global route: $label 0 gcell edges over capacity, 0 tracks of overflow, worst 0 (no congestion report written)"
    return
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
