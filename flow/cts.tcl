# After the clock tree

# Order the scan chains by leaf clock driver
source [file join $::env(FLOW_SCRIPTS) scan_order.tcl]

# Drop the placement's port delays
# A delay with a reference pin is added beside an older one without and does not replace
# it. Left in, the old delays launch every input at the ideal edge, about 200 ps before the
# registers' clock, so that hold repair pads every input, scan_en among them, with thousands
# of buffers and sizes cells on the way, which costs setup.
set clock_ports [get_ports {tm_clk fab_clk}]
suppress_message STA 3442
foreach port [all_inputs] {
  if {$port in $clock_ports} {
    continue
  }
  foreach clock {tm_clk fab_clk} {
    unset_input_delay -clock $clock $port
  }
}
foreach port [all_outputs] {
  foreach clock {tm_clk fab_clk} {
    unset_output_delay -clock $clock $port
  }
}
unsuppress_message STA 3442

# Read the constraints against the built tree
# The port budgets count from the mean clock arrival at the registers, which exists only
# once the tree is built, and the flow has dropped the path of its own SDC by now.
set ::clock_tree_built 1
read_sdc $::env(VOQM_SDC)
source [file join $::env(FLOW_SCRIPTS) scan_enable.tcl]
estimate_parasitics -placement

# Hang the macros on the register tree, earlier than the registers
source [file join $::env(FLOW_SCRIPTS) macro_taps.tcl]

# Keep the tree for the analysis of the repair
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Repair setup at the slow corner, then hold at both
report_tns
report_wns
repair_timing_helper
report_tns
report_wns

# Legalize the repair buffers and the taps
detailed_placement
check_placement -verbose
