# Juazeiro-VOQM scan shift constraints

set voqm_constraints [file dirname [file normalize [info script]]]

# Both clocks at the shift rate
set tm_period 10000
set fab_period 10000
source [file join $voqm_constraints clocks.sdc]

# Hold scan_en high
# Shift mode holds the scan muxes on their scan inputs and the clock gates open.
set_case_analysis 1 [get_ports scan_en]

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
