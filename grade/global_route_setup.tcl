# Before global routing, 1.25 GHz grade

source [file join $::env(FLOW_SCRIPTS) global_route_setup.tcl]

# Remove the congestion reports of earlier routes
# The router writes a report only where it leaves congestion, so an old one would stand for
# this route's, and the report hook counts a missing one as no overflow.
foreach report [glob -nocomplain [file join $::env(REPORTS_DIR) congestion*.rpt]] {
  file delete $report
}
set ::global_route_reports_cleared 1

# Keep 10% of M6 in reserve, not the platform's 25%
# Over the state macros only M5 to M7 carry signals, and the wires from the macros' pin
# channels run across them on M6. With a 25% reserve, two to four gcell edges over the
# east edge of state macro 1 overflowed by one track each, while M6 as a whole was 38% used.
# With 15%, release 2.3's netlist left nine single-track overflows scattered over the die,
# twelve of the first pass's thirteen on M6, with M6 34% used.
# A region adjustment only takes tracks away, so the layer's own reserve is lowered.
set_global_routing_layer_adjustment M6 0.10
puts "global route setup: M6 reserve 10%"

# Keep 20% of M2 in reserve, not 25%
# With M6 at 10%, the one edge left over capacity after the timing repair was on M2, at a
# gcell below the enqueue-map row that three short M2 wires cross, one of them a tm_clk leaf.
# The M1 and M2 rails already take M2 tracks there, so the reserve is eased.
set_global_routing_layer_adjustment M2 0.20
puts "global route setup: M2 reserve 20%"
