# Macro rows

source [file join $::env(FLOW_SCRIPTS) notch.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [lmap value [notch_box] {to_microns $value}] notch_x0 notch_y0
set core_x0 [to_microns [$core xMin]]
set core_y0 [to_microns [$core yMin]]
set core_x1 [to_microns [$core xMax]]
set core_y1 [to_microns [$core yMax]]

# Return the macros of one master whose path matches, in bank order
proc find_macros_by {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Place macros left to right in facing pairs
# The fakeram pins are all on the west edge, so each pair is MY then R0 with the pin
# channel between them, and the pairs stand back to back. Returns the row's east edge.
proc place_row {names x y channel gap} {
  set block [ord::get_db_block]
  set index 0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set width [to_microns [$master getWidth]]
    set orientation [expr {$index % 2 ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $width + ($index % 2 ? $gap : $channel)}]
    incr index
  }
  return [expr {$x - ($index % 2 ? $channel : $gap)}]
}

# Block a rectangle for standard cells
proc block_cells {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
}

set enqueue_map [find_macros_by fakeram_256x64 {*enq_map*}]
set grant_map [find_macros_by fakeram_256x64 {*grant_map*}]
set queue_state [find_macros_by fakeregfile_128x64 *]
set reverse_map {}
foreach name [find_macros_by fakeram_256x64 *] {
  if {$name ni $enqueue_map && $name ni $grant_map} {
    lappend reverse_map $name
  }
}
puts "macros: [llength $enqueue_map] enqueue map, [llength $grant_map] grant map,\
  [llength $queue_state] queue state, [llength $reverse_map] reverse map"
if {[llength $enqueue_map] != 8 || [llength $grant_map] != 8 || [llength $reverse_map] != 1
    || [llength $queue_state] ni {4 8}} {
  utl::error FLW 911 "macros: unexpected macro counts"
}

# Size the pin channels to fill the west arm
# Eight map macros and four channels must fit between the west edge and the notch line,
# with a 1 um gap where pairs stand back to back and 2 um kept clear of the notch line.
set map_width [to_microns [[[$block findInst [lindex $enqueue_map 0]] getMaster] getWidth]]
set map_height [to_microns [[[$block findInst [lindex $enqueue_map 0]] getMaster] getHeight]]
set gap 1.0
set arm_width [expr {$notch_x0 - 2.0 - $core_x0}]
set channel [expr {min(8.0, ($arm_width - 8 * $map_width - 3 * $gap) / 4.0)}]
puts [format "macros: map rows with %.2f um pin channels" $channel]
if {$channel < 4.0} {
  utl::error FLW 912 "macros: west arm too narrow for the map rows"
}

# Enqueue map copy along the north edge of the west arm
set enqueue_y [expr {$core_y1 - $map_height}]
set enqueue_x1 [place_row $enqueue_map $core_x0 $enqueue_y $channel $gap]
block_cells $core_x0 [expr {$enqueue_y - 1.0}] [expr {$enqueue_x1 + 1.0}] $core_y1

# Grant map copy along the south edge, west part
set grant_x1 [place_row $grant_map $core_x0 $core_y0 $channel $gap]
block_cells $core_x0 $core_y0 [expr {$grant_x1 + 1.0}] [expr {$core_y0 + $map_height + 1.0}]

# Thin out the cells beside each map row's centre for global placement
# The entry selects of all eight macros and the bank select meet at the row's centre, and
# their wires fill the horizontal layers there at the core's usual density. Partial
# blockages hold the cells there to 40% in global placement, 40 x 30 um below the enqueue
# row and 80 x 40 um above the grant row, where the fabric link and AHB wires also pass.
# The hook after global placement drops them, since detailed placement would take them
# for hard blockages over the tap cells.
proc thin_cells {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]]
  $blockage setMaxDensity 40.0
}
set enqueue_centre [expr {($core_x0 + $enqueue_x1) / 2}]
thin_cells [expr {$enqueue_centre - 20.0}] [expr {$enqueue_y - 31.0}] [expr {$enqueue_centre + 20.0}] [expr {$enqueue_y - 1.0}]
set grant_centre [expr {($core_x0 + $grant_x1) / 2}]
thin_cells [expr {$grant_centre - 40.0}] [expr {$core_y0 + $map_height + 1.0}] [expr {$grant_centre + 40.0}] [expr {$core_y0 + $map_height + 41.0}]

# Reverse map in the south-east corner, pins facing west
# Every path between the west arm and the banks under the state row passes the notch
# line below the state row. The map stands at the far end of that band, where it blocks
# no path, and faces the banks and the scanner's unbind logic.
set reverse_x [expr {$core_x1 - $map_width}]
place_macro -macro_name [lindex $reverse_map 0] -location [list $reverse_x $core_y0] -orientation R0
[$block findInst [lindex $reverse_map 0]] setPlacementStatus FIRM
block_cells [expr {$reverse_x - 1.0}] $core_y0 $core_x1 [expr {$core_y0 + $map_height + 1.0}]

# Queue-state macros under the notch, flush with the east edge
# The bank logic reaches its macros from the west and from the band under the notch, so
# the row opens with an R0 macro whose pins face west into the cells, and its facing
# pairs follow back to back. The last macro is MY, with its pins in a channel along the
# east edge. The row sits above the reverse map's top, with the bank logic above and
# below it.
set state_master [[$block findInst [lindex $queue_state 0]] getMaster]
set state_width [to_microns [$state_master getWidth]]
set state_height [to_microns [$state_master getHeight]]
set count [llength $queue_state]
set state_row_width [expr {$count * $state_width + ($count / 2 - 1) * $channel + ($count / 2) * $gap}]
set state_x [expr {$core_x1 - $channel - $state_row_width}]
set state_y [expr {$core_y0 + $map_height + 4.0}]
if {$state_y + $state_height > $notch_y0 - 10.0} {
  utl::error FLW 913 "macros: no room for the queue-state row under the notch"
}
if {$state_x < $notch_x0 + $channel} {
  utl::error FLW 914 "macros: no room for the queue-state row east of the notch line"
}
set x $state_x
set index 0
foreach name $queue_state {
  set orientation [expr {$index % 2 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $state_y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $state_width + ($index % 2 ? $channel : $gap)}]
  incr index
}
set state_x1 [expr {$x - $channel}]
block_cells [expr {$state_x - 1.0}] [expr {$state_y - 1.0}] [expr {$state_x1 + 1.0}] [expr {$state_y + $state_height + 1.0}]
puts [format "macros: enqueue row to x = %.2f, grant row to x = %.2f, reverse map at x = %.2f, queue state %.2f to %.2f at y = %.2f" \
  $enqueue_x1 $grant_x1 $reverse_x $state_x $state_x1 $state_y]
