# Outline geometry

# Return the notch at the north-east corner as {x0 y0 x1 y1} in database units
# The corner is snapped to the rows and sites of the core, so rows end on it exactly.
proc notch_box {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set share 0.4
  set x0 [expr {[$die xMax] - $share * [$die dx]}]
  set y0 [expr {[$die yMax] - $share * [$die dy]}]
  set x0 [expr {[$core xMin] + round(($x0 - [$core xMin]) / $site_width) * $site_width}]
  set y0 [expr {[$core yMin] + round(($y0 - [$core yMin]) / $row_height) * $row_height}]
  return [list $x0 $y0 [$die xMax] [$die yMax]]
}

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
