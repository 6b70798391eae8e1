# Pin placement

source [file join $::env(FLOW_SCRIPTS) notch.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [lmap value [notch_box] {to_microns $value}] notch_x0 notch_y0
set die_x1 [to_microns [$die xMax]]
set die_y1 [to_microns [$die yMax]]
set core_y1 [to_microns [$core yMax]]
set map_height 42.0

# Return the ports that match any of the patterns, in the order given and by bit
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] && $name ni $found} {
        lappend group $name
      }
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# Spread pins evenly over a stretch of one edge, on the layer's tracks
# An edge of the box or of the notch runs along x (south, notch south) or along y
# (west, notch west); the pin lies inside the core, against the edge.
proc spread_pins {names layer along edge from to inward} {
  set count [llength $names]
  set step [expr {($to - $from) / ($count + 1)}]
  set pitch 0.048
  set offset 0.012
  set length 0.2
  set width 0.024
  set index 1
  foreach name $names {
    set position [expr {$from + $index * $step}]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    set depth [expr {$edge + $inward * $length / 2}]
    if {$along eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $position $depth] -pin_size [list $width $length]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $depth $position] -pin_size [list $length $width]
    }
    incr index
  }
  puts [format "pins: %3d on %s from %.2f to %.2f um" $count $layer $from $to]
}

# Packet buffer ports and tm_clk on the notch's west edge
# The clock and reset sit next to the inner corner, and the pins stay below the
# enqueue map row, whose M4 blockage reaches the notch line. They start 3 um above the
# corner, where the notch's obstruction already takes part of each gcell's tracks.
set notch_west [ports_matching {tm_clk tm_rst_n desc_valid desc_ready desc_data* enq_valid enq_ready enq_data*}]
spread_pins $notch_west M4 y $notch_x0 [expr {$notch_y0 + 3.0}] [expr {$core_y1 - $map_height - 2.0}] -1

# Dequeue commands on the notch's south edge
set notch_south [ports_matching {deq_valid deq_ready deq_data*}]
spread_pins $notch_south M5 x $notch_y0 [expr {$notch_x0 + 10.0}] [expr {$die_x1 - 10.0}] -1

# Fabric credit link and fab_clk on the west edge, between the two map rows
set west [ports_matching {fab_grant_valid fab_grant_data* fab_grant_credit fab_clk fab_rst_n fab_req_valid fab_req_data* fab_req_credit}]
spread_pins $west M4 y 0 [expr {$map_height + 4.0}] [expr {$notch_y0 - 2.0}] 1

# Scan on the south edge, then AHB-Lite, clear of the reverse map in the south-east corner
set scan [ports_matching {scan_en scan_in* scan_out*}]
set ahb [ports_matching {ahb_*}]
set map_width [to_microns [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set south_from [expr {$notch_x0 + 8.0}]
set south_to [expr {$die_x1 - $map_width - 2.0}]
set south_split [expr {$south_from + ($south_to - $south_from) * [llength $scan] / ([llength $scan] + [llength $ahb])}]
spread_pins $scan M5 x 0 $south_from $south_split 1
spread_pins $ahb M5 x 0 $south_split $south_to 1

# Every port must have its place
set placed [concat $notch_west $notch_south $west $scan $ahb]
set missing {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getName] ni $placed} {
    lappend missing [$term getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 921 "pins: no place for [join $missing {, }]"
}
puts "pins: [llength $placed] ports placed"
