# Constraints of one mode, as the timer applies them to the routed block

foreach name {KIT_PLATFORM VIEW_DB VIEW_SDC VIEW_OUT VIEW_WORK VIEW_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "view_sdc: $name is not set"
  }
}
set kit $::env(KIT_PLATFORM)
set mode $::env(VIEW_MODE)
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Read the slow corner, the macros and the layout
set libraries [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]
if {[llength $libraries] != 10} {
  error "view_sdc: [llength $libraries] SS libraries found, 10 expected"
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(VIEW_DB)

# Extract the routed wires before the constraints, as sign-off does
# The port budgets count from the mean clock arrival, which the wires move.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set spef $::env(VIEW_WORK)/view_sdc_$mode.spef
write_spef $spef
read_spef $spef

# Read the constraints and write them back resolved
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_OUT)
file delete $spef
puts "view_sdc: $mode constraints written to $::env(VIEW_OUT)"
