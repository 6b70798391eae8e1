# Before global routing, 1.25 GHz grade

source [file join $::env(FLOW_SCRIPTS) global_route_setup.tcl]

# Remove the congestion reports of earlier routes
# The router writes a report only where it leaves congestion, so an old one would stand for
# this route's, and the report hook counts a missing one as no overflow.
foreach report [glob -nocomplain [file join $::env(REPORTS_DIR) congestion*.rpt]] {
  file delete $report
}
set ::global_route_reports_cleared 1

# Keep 15% of M6 in reserve, not the platform's 25%
# Over the state macros only M5 to M7 carry signals, and the wires from the macros' pin
# channels run across them on M6. With a 25% reserve, two to four gcell edges over the
# east edge of state macro 1 overflowed by one track each, while M6 as a whole was 38% used.
# A region adjustment only takes tracks away, so the layer's own reserve is lowered.
set_global_routing_layer_adjustment M6 0.15
puts "global route setup: M6 reserve 15%"
