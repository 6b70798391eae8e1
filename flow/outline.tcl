# Outline from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Sum cell and macro areas
# Each flop counts at the area of its scan twin, which replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    incr macro_count
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin ne "NULL"} {
      set master $twin
    }
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}

# Solve the box for the utilization over the L core
# The box is 1.6 times as wide as high, the notch takes 40% of each side, and the core
# sits inside the die by the margin on every side.
set utilization $::env(L_CORE_UTILIZATION)
set margin $::env(L_CORE_MARGIN)
set aspect 1.6
set share 0.4
set target [expr {($cell_area + $macro_area) / $utilization}]
set low 10.0
set high 5000.0
for {set step 0} {$step < 60} {incr step} {
  set height [expr {($low + $high) / 2}]
  set width [expr {$aspect * $height}]
  set core_l [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($share * $width - $margin) * ($share * $height - $margin)}]
  if {$core_l < $target} { set low $height } else { set high $height }
}

# Snap the box to the row height, rounding up
set row_height 0.27
set height [expr {ceil($high / $row_height) * $row_height}]
set width [expr {ceil($aspect * $height / $row_height) * $row_height}]
puts [format "outline: solved box %.2f x %.2f um" $width $height]

# Hold the frozen box instead
if {[info exists ::env(FROZEN_OUTLINE)] && [llength $::env(FROZEN_OUTLINE)] > 0} {
  if {[llength $::env(FROZEN_OUTLINE)] != 2} {
    utl::error FLW 961 "outline: FROZEN_OUTLINE must be a width and a height, not '$::env(FROZEN_OUTLINE)'"
  }
  lassign $::env(FROZEN_OUTLINE) width height
  puts [format "outline: frozen box %.2f x %.2f um" $width $height]
}
set core_l [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($share * $width - $margin) * ($share * $height - $margin)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# Report the outline
puts [format "outline: %d standard cells (%d flops at scan area) %.1f um2, %d macros %.1f um2" \
  [expr {[llength [$block getInsts]] - $macro_count}] $flop_count $cell_area $macro_count $macro_area]
puts [format "outline: box %.2f x %.2f um, notch %.2f x %.2f um, core margin %.2f um" \
  $width $height [expr {$share * $width}] [expr {$share * $height}] $margin]
puts [format "outline: L core %.1f um2, utilization %.1f%% (target %.1f%%)" \
  $core_l [expr {100 * ($cell_area + $macro_area) / $core_l}] [expr {100 * $utilization}]]
