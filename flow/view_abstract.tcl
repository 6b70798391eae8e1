# Abstract of the routed block

foreach name {VIEW_DB VIEW_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "abstract: $name is not set"
  }
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Write the abstract with every metal in use blocked over the box
set bloated $::env(VIEW_LEF).bloated
write_abstract_lef -bloat_occupied_layers $bloated

# Find the top layer of the supply pins
# Nothing of the block lies above its M9 supply straps but the notch's obstruction.
set top_level 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$top_level == 0} {
  error "abstract: no supply pins"
}

# Collect the layout's obstructions on the layers that the abstract must not bloat
# The abstract leaves out the cut layers, so the notch would be open to vias, and it blocks
# Pad over the whole box, where the chip's bumps must reach the M9 straps.
set exact [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} continue
  dict lappend exact [$layer getName] [format "     RECT  %g %g %g %g ;" \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}

# Rewrite the obstructions, layer by layer
set input [open $bloated]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output [open $::env(VIEW_LEF) w]
set section ""
set layer ""
foreach line $lines {
  if {$line eq "  OBS"} {
    set section obs
  } elseif {$section eq "obs" && $line eq "  END"} {
    dict for {name rectangles} $exact {
      puts $output "    LAYER $name ;"
      puts $output [join $rectangles \n]
    }
    set section ""
  } elseif {$section eq "obs" && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {[dict exists $exact $layer]} continue
  } elseif {$section eq "obs" && [dict exists $exact $layer]} {
    continue
  }
  puts $output $line
}
close $output
file delete $bloated
puts "abstract: [dict size $exact] layers blocked as the layout has them: [dict keys $exact]"
puts "abstract: written to $::env(VIEW_LEF)"
