# After the clock tree

# Read the constraints again against the built tree
# The port budgets count from the mean clock arrival at the registers, which exists only
# once the tree is built, and the flow has dropped the path of its own SDC by now.
set ::clock_tree_built 1
read_sdc $::env(VOQM_SDC)
estimate_parasitics -placement

# Repair setup, then hold with a small margin for the macro inputs
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10

# Legalize the repair buffers
detailed_placement
check_placement -verbose
