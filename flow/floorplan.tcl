# L-shaped floorplan

source [file join $::env(FLOW_SCRIPTS) notch.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1

# Cut the rows back to the notch line
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y0 || [$box xMax] <= $notch_x0} {
    continue
  }
  lassign [$row getOrigin] origin_x origin_y
  set site [$row getSite]
  set spacing [$row getSpacing]
  set sites [expr {($notch_x0 - $origin_x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  incr trimmed
}
puts "floorplan: $trimmed rows cut back to the notch at x = [to_microns $notch_x0] um"

# Keep cells out of the notch
odb::dbBlockage_create $block $notch_x0 $notch_y0 $notch_x1 $notch_y1

# Keep wires and vias out of the notch on every layer
# The obstruction starts 80 nm inside the notch, so the rails on its edges survive and the
# pins on its edges keep the 72 nm that the rules ask between wide and narrow metal.
set inset [expr {round(0.08 * [$block getDbUnitsPerMicron])}]
set blocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [expr {$notch_x0 + $inset}] [expr {$notch_y0 + $inset}] $notch_x1 $notch_y1
    lappend blocked [$layer getName]
  }
}
puts "floorplan: notch [to_microns [expr {$notch_x1 - $notch_x0}]] x [to_microns [expr {$notch_y1 - $notch_y0}]] um blocked on $blocked"

# Swap the flops for scan flops
source [file join $::env(FLOW_SCRIPTS) scan_swap.tcl]

# Report utilization over the L core
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] - double([$core xMax] - $notch_x0) * ([$core yMax] - $notch_y0)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "floorplan: utilization over the L core %.1f%% (%.1f of %.1f um2)" \
  [expr {100 * $used / $core_area}] [expr {$used / $micron / $micron}] [expr {$core_area / $micron / $micron}]]
