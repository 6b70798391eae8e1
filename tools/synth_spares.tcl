# gatesyn mapping of an ECO's added logic onto the spare cells' kinds

set kit $::env(KIT_PLATFORM)
set library_dir $kit/lib/NLDM

# The spares are LVT cells of the slow corner
set libraries {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz} {
  lappend libraries $library_dir/asap7sc7p5t_$group
}
read_liberty {*}$libraries

# Bar every cell but the spare kinds
set barred {}
set file [open $::env(SPARE_DONT_USE)]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    lappend barred $line
  }
}
close $file
set_dont_use $barred

set_design_rules -same_polarity
read_rtl -top $::env(SPARE_TOP) $::env(SPARE_CONE)
synthesize -effort high -goal area
report_cell_usage
write_netlist -noattr $::env(SPARE_NETLIST)
