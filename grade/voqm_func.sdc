# Juazeiro-VOQM functional constraints at tm_clk 1.25 GHz

set voqm_constraints [file normalize [file join [file dirname [file normalize [info script]]] .. constraints]]

# Clocks, tm_clk at the faster grade
set tm_period 800
set fab_period 1250
source [file join $voqm_constraints clocks.sdc]

# Hold scan_en low
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
# The budgets stay in absolute time, as in the release's constraints.
source /opt/signoff/sdc.tcl
source [file join $voqm_constraints tm_clk_ports.sdc]
source [file join $voqm_constraints fab_clk_ports.sdc]
source [file join $voqm_constraints scan_ports.sdc]

# Variation and crossings
source [file join $voqm_constraints variation.sdc]
source [file join $voqm_constraints crossings.sdc]

# Gray pointers at the faster tm_clk period less the same 70 ps of skew margin
# This replaces the release's 800 ps bound, which was taken from the 870 ps period.
set_max_delay 730 -ignore_clock_latency -from $gray_pointers -to $synchronizers
