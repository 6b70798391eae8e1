# Juazeiro-VOQM scan shift constraints, 1.25 GHz grade

source [file join [file dirname [file normalize [info script]]] .. constraints voqm_shift.sdc]

# Gray pointers at the grade's functional bound
# Shift mode keeps the functional bound on the pointers, as in the release.
set_max_delay 730 -ignore_clock_latency -from $gray_pointers -to $synchronizers
