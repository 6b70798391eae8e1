# Scan enable during layout

# Release scan_en where the layout settings leave it free
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE) eq "1"} {
  unset_case_analysis [get_ports scan_en]
  puts "scan enable: scan_en left free"
}
