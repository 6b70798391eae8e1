# gatesyn synthesis of voqm

set top $::env(SYNTH_TOP)
set kit $::env(KIT_PLATFORM)
set sources $::env(SYNTH_SOURCES)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
set library_dir $kit/lib/NLDM

# Cell libraries at the slow corner, LVT first
# The first library sets the units (ps, fF) and gives the flops and clock buffers, so LVT
# leads. SLVT is offered for late paths only, and its share is counted after the run.
set libraries {}
foreach flavour {LVT SLVT} {
  foreach group {AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz
                 OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib
                 SIMPLE_${flavour}_SS_nldm_211120.lib.gz} {
    lappend libraries $library_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty {*}$libraries

# Macros last, as their views are in ns and pF
read_liberty $library_dir/fakeram_256x64.lib $library_dir/fakeregfile_128x64.lib

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# Design rules
# Registers keep their source names and polarity, so the sign-off RTL check and the
# equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator .
set_thread_count $::env(SYNTH_THREADS)

read_rtl -top $top {*}$sources

# Functional constraints
# The constraints source the sign-off command's clock arrival helper, and the study's
# constraints source the release's files, both outside the folders that an SDC file may
# read by default.
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
read_sdc -read_dir /opt/signoff -read_dir $constraints_dir $::env(SYNTH_SDC)

# Stop on a missing clock
# A constraint file that cannot be read is only a warning here, and synthesis would then
# run without the clocks.
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach {name setup} $::env(SYNTH_SETUP_UNCERTAINTY) {
  if {$name ni $clock_names} {
    error "synthesis: the constraints create no clock $name"
  }
}

# Synthesis margin on each clock's setup uncertainty
# The constraints' own uncertainty cannot be queried here, so the settings give it per clock.
set margin $::env(SYNTH_SETUP_MARGIN)
set uncertainty $::env(SYNTH_SETUP_UNCERTAINTY)
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $uncertainty $name]} {
    error "synthesis: SYNTH_SETUP_UNCERTAINTY gives no setup uncertainty for clock $name"
  }
  set setup [expr {[dict get $uncertainty $name] + $margin}]
  set_clock_uncertainty -setup $setup [get_clocks $name]
  puts "synthesis: $name setup uncertainty $setup ps"
}

synthesize -effort medium

report_results
report_cell_usage > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 5 > $report_dir/synth_timing.rpt
write_netlist -flat $netlist
