# Clocks

# Each mode file sets tm_period and fab_period before it reads this file.
create_clock -name tm_clk -period $tm_period [get_ports tm_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

# Uncertainty
set_clock_uncertainty -setup 26 [get_clocks tm_clk]
set_clock_uncertainty -setup 38 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {tm_clk fab_clk}]

# Propagate the clocks once the tree is built
# A flow or timer session sets ::clock_tree_built to 1 before it reads the constraints on a
# layout with a clock tree, as the mean clock arrival helper expects.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {tm_clk fab_clk}]
}
