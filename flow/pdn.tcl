# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 and M6 straps, M7 to M9 mesh
# The M9 straps are the block's supply pins. Routing obstructions over the notch keep
# every layer of the grid out of it.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over the rows
# The rails are 18 nm wide and rows that end in a macro halo are fed from one side only,
# so M5 straps stand 5.4 um apart. A pitch of 2.7 um took 4% more of the M3 and M4 tracks
# for its via stacks, nearly doubled the overflow at global route and lowered no drop.
# M6 is the busiest horizontal layer at global route and keeps its wide pitch.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Mesh
# M8 and M9 carry only power but have 0.4 ohm a square, so their straps stand 10.8 um
# apart and M7 twice as close, to keep each feed between the layers short.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

# Core vias
# Default via arrays break the cut spacing rules between M6 and M7 and between M8 and
# M9, so those two connects get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: M5 and M6 straps over the macros' M4 rails
# The state macros draw the most current for their area, so each gets wide M5 straps and
# its own M6 straps at twice the core's density. Their M6 joins M7 only where M7 crosses,
# so the M7 pitch must stay below the 8.36 um width of the narrowest macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

# M8 and M9 resistance
# The platform gives M8 and M9 no resistance, which stops drop analysis, so they take
# the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
