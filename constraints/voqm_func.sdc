# Juazeiro-VOQM functional constraints

set voqm_constraints [file dirname [file normalize [info script]]]

# Clocks at speed
set tm_period 870
set fab_period 1250
source [file join $voqm_constraints clocks.sdc]

# Hold scan_en low
# Functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
# The mean arrival depends on the clocks, the case analysis and the port loads, so these
# come first.
source /opt/signoff/sdc.tcl
source [file join $voqm_constraints tm_clk_ports.sdc]
source [file join $voqm_constraints fab_clk_ports.sdc]
source [file join $voqm_constraints scan_ports.sdc]

# Variation and crossings
source [file join $voqm_constraints variation.sdc]
source [file join $voqm_constraints crossings.sdc]
