# Juazeiro-VOQM functional constraints, 1.25 GHz grade

set voqm_constraints [file normalize [file join [file dirname [file normalize [info script]]] .. constraints]]

# Clocks at the grade's speed
set tm_period 800
set fab_period 1250
source [file join $voqm_constraints clocks.sdc]

# Hold scan_en low
# Functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
# The budgets are absolute times, as in the release, since the neighbours' budgets do not
# shrink with the grade.
source /opt/signoff/sdc.tcl
source [file join $voqm_constraints tm_clk_ports.sdc]
source [file join $voqm_constraints fab_clk_ports.sdc]
source [file join $voqm_constraints scan_ports.sdc]

# Variation and crossings
# The crossing bounds follow tm_period and fab_period, so the held buses, FIFO storage and
# synchronizer inputs into tm_clk are bounded at 800 ps here.
source [file join $voqm_constraints variation.sdc]
source [file join $voqm_constraints crossings.sdc]

# Gray pointers at the grade's tm_clk period less the release's 70 ps of skew margin
# This replaces the 800 ps bound that the shared crossing file takes from the 870 ps period.
set_max_delay 730 -ignore_clock_latency -from $gray_pointers -to $synchronizers
