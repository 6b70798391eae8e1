# Timing views of the routed block at one corner

foreach name {KIT_PLATFORM VIEW_DB VIEW_SDC VIEW_CORNER VIEW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
foreach path [list $::env(VIEW_DB) $::env(VIEW_SDC)] {
  if {![file exists $path]} {
    error "views: $path does not exist"
  }
}
set kit $::env(KIT_PLATFORM)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Read one corner alone
# With several corners loaded, the fast view takes the slow clock-to-output.
set libraries [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]
if {[llength $libraries] != 10} {
  error "views: [llength $libraries] $corner libraries found, 10 expected"
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(VIEW_DB)

# Extract the routed wires
# ASAP7 has one set of extraction rules, so the SPEF is the same at every corner. Timing
# sees the extracted wires only once the SPEF is read back.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/voqm_$corner.spef
read_spef $out/voqm_$corner.spef

# Read the constraints without port drivers
# A driving cell on the clock port is counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write the timing model
write_timing_model -library_name voqm_$corner $out/voqm_$corner.lib
puts "views: $corner written to $out"
