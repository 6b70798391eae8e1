# After global placement

# Drop the partial blockages that thinned the map rows' centres
set dropped 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "global place: $dropped partial blockages dropped"

# Stitch the scan chains
source [file join $::env(FLOW_SCRIPTS) scan_stitch.tcl]
