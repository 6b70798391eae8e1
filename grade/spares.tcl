# Spare cells for metal-only ECOs

source [file join $::env(FLOW_SCRIPTS) notch.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Cell kinds of the reserve
# The flop is the design's own scan flop, since the kit's only flop with a reset has
# asynchronous pins and no scan form. A fix that needs a reset builds it from spare gates.
set kinds {
  flop  SDFHx1_ASAP7_75t_L  {D}
  nand2 NAND2x1_ASAP7_75t_L {A B}
  nor2  NOR2x1_ASAP7_75t_L  {A B}
  inv   INVx1_ASAP7_75t_L   {A}
  and2  AND2x2_ASAP7_75t_L  {A B}
  or2   OR2x2_ASAP7_75t_L   {A B}
  aoi21 AOI21x1_ASAP7_75t_L {A1 A2 B}
  oai21 OAI21x1_ASAP7_75t_L {A1 A2 B}
  ao22  AO22x1_ASAP7_75t_L  {A1 A2 B1 B2}
  aoi22 AOI22x1_ASAP7_75t_L {A1 A2 B1 B2}
  ao32  AO32x1_ASAP7_75t_L  {A1 A2 A3 B1 B2}
  xor2  XOR2x1_ASAP7_75t_L  {A B}
  buf   BUFx2_ASAP7_75t_L   {A}
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Mixes, in cells of each kind
# Every general cluster holds 80 cells, so that the reserve comes to about 1% of the
# design's cells. The sketched fixes of the two open departures add 9 cells to the drain
# scanner (a flop, 2 inverters, 4 AND or OR gates and 2 complex gates) and 16 to each
# state bank (4 flops, 6 inverters, an OR gate, an AOI or OAI gate and 4 complex gates of
# the AO32 kind, the forwarded corrected mark and the clear's cancel). The placer spreads
# each bank's pipeline around the state row, not by its own macro, so the four clusters
# along the row together hold twice the eight banks' fixes, beside some general gates.
# The drain scanner's cluster holds twice its fix beside the general reserve.
set reserve {flop 6 nand2 12 nor2 10 inv 12 and2 4 or2 4 aoi21 6 oai21 6 ao22 5 aoi22 5 xor2 4 buf 6}
set pair    {flop 16 nand2 6 nor2 6 inv 24 and2 2 or2 2 aoi21 2 oai21 2 ao22 8 aoi22 3 ao32 8 xor2 3 buf 3}
set drain   {flop 8 nand2 12 nor2 10 inv 16 and2 8 or2 8 aoi21 6 oai21 6 ao22 9 aoi22 5 xor2 4 buf 8}

# Find the bounding box of the macros of one master whose names match, in microns
proc macro_box {master_name pattern} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || ![string match $pattern [$inst getName]]} {
      continue
    }
    set bbox [$inst getBBox]
    set corners [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {to_microns $value}]
    if {$box eq {}} {
      set box $corners
    } else {
      lassign $box x0 y0 x1 y1
      lassign $corners a0 b0 a1 b1
      set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
  if {$box eq {}} {
    utl::error FLW 951 "spares: no $master_name matches $pattern"
  }
  return $box
}

# Return a point a share of the way across a box, with an offset in microns
proc across {box share_x share_y {offset_x 0} {offset_y 0}} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $share_x * ($x1 - $x0) + $offset_x}] [expr {$y0 + $share_y * ($y1 - $y0) + $offset_y}]]
}

set state [macro_box fakeregfile_128x64 *]
set enqueue [macro_box fakeram_256x64 *enq_map*]
set grant [macro_box fakeram_256x64 *grant_map*]
set reverse [macro_box fakeram_256x64 u_drain*]
set notch [lmap value [notch_box] {to_microns $value}]
set band [list [lindex $grant 0] [lindex $grant 3] [lindex $notch 0] [lindex $enqueue 1]]

# Return the centre of two state macros that stand back to back, with a vertical offset
# The macros' pins face the channels between pairs, so a cluster in line with a pair's
# shared edge keeps out of the mouths of those channels.
proc beside_pair {first second side offset} {
  lassign [macro_box fakeregfile_128x64 "g_bank*${first}*.u_bank*"] x0 y0
  lassign [macro_box fakeregfile_128x64 "g_bank*${second}*.u_bank*"] - - x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {$side eq "north" ? $y1 + $offset : $y0 - $offset}]]
}

# Clusters: name, clock domain, mix and centre
# Each stands beside the logic that it could serve, placed from the macro rows and the
# notch: the banks' pipelines north and south of the state row's macro pairs and west of
# the row, the drain
# scanner between the state row and the reverse map, intake and binder under the
# enqueue-map row, grant handler and request generator west of the notch's inner corner,
# registers and AHB slave (fab_clk) and counters in the band between the map rows, and the
# fabric link at the west edge (fab_clk).
set clusters [list \
  state_01s tm_clk $pair    [beside_pair 0 1 south 8] \
  state_23n tm_clk $pair    [beside_pair 2 3 north 8] \
  state_45s tm_clk $pair    [beside_pair 4 5 south 8] \
  state_67n tm_clk $pair    [beside_pair 6 7 north 8] \
  state_w  tm_clk  $reserve    [across $state 0 0 -8 -10] \
  drain    tm_clk  $drain   [list [expr {([lindex $state 0] + [lindex $reverse 0]) / 2}] [expr {([lindex $reverse 1] + [lindex $reverse 3]) / 2}]] \
  intake   tm_clk  $reserve [across $notch 0 0 -30 [expr {[lindex $enqueue 1] - [lindex $notch 1] - 18}]] \
  binder   tm_clk  $reserve [across $enqueue 0.15 0 0 -20] \
  enq_map  tm_clk  $reserve [across $enqueue 0.5 0 0 -10] \
  grant    tm_clk  $reserve [across $notch 0 0 -55 -15] \
  grant_map tm_clk $reserve [across $grant 0.5 1 0 6] \
  counters tm_clk  $reserve [across $band 0.2 0.5] \
  regs     fab_clk $reserve [across $band 0.65 0.3] \
  link     fab_clk $reserve [across $band 0 0.35 12 0] \
]

# Occupied spans of each row, from the macros, taps and hard placement blockages already in
# Partial blockages only thin the placement, so spares may stand in them.
# The hook is sourced inside a procedure, so what the procedures share is global.
set ::rows {}
foreach row [$block getRows] {
  lappend ::rows $row
}
set ::occupied [dict create]
proc occupy {row_index x0 x1} {
  global occupied
  dict lappend occupied $row_index [list $x0 $x1]
}
set ::row_boxes {}
foreach row $::rows {
  set box [$row getBBox]
  lappend ::row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc occupy_box {x0 y0 x1 y1} {
  global row_boxes
  set index 0
  foreach box $row_boxes {
    lassign $box rx0 ry0 rx1 ry1
    if {$y0 < $ry1 && $y1 > $ry0 && $x0 < $rx1 && $x1 > $rx0} {
      occupy $index $x0 $x1
    }
    incr index
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    occupy_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  occupy_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Return whether a span of a row is free
proc span_free {row_index x0 x1} {
  global occupied
  if {![dict exists $occupied $row_index]} {
    return 1
  }
  foreach span [dict get $occupied $row_index] {
    lassign $span a0 a1
    if {$x0 < $a1 && $x1 > $a0} {
      return 0
    }
  }
  return 1
}

# Put a cell on the free site nearest a point, rows nearest first
# Returns the cell's distance from the point in microns.
proc place_near {inst x y} {
  global rows row_boxes
  set master [$inst getMaster]
  set width [$master getWidth]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set target_x [expr {round($x * $micron)}]
  set target_y [expr {round($y * $micron)}]
  set order {}
  set index 0
  foreach box $row_boxes {
    lappend order [list $index [expr {abs([lindex $box 1] - $target_y)}]]
    incr index
  }
  set best {}
  foreach item [lsort -integer -index 1 $order] {
    lassign $item row_index dy
    if {$best ne {} && $dy >= [lindex $best 0]} {
      break
    }
    set row [lindex $rows $row_index]
    lassign [lindex $row_boxes $row_index] rx0 ry0 rx1 ry1
    set site [[$row getSite] getWidth]
    set start [expr {$rx0 + round(double($target_x - $rx0) / $site) * $site}]
    for {set step 0} {$step < 600} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site}]
        set right [expr {$left + $width}]
        if {$left < $rx0 || $right > $rx1} {
          continue
        }
        set distance [expr {$dy + abs($left - $target_x)}]
        if {$best ne {} && $distance >= [lindex $best 0]} {
          continue
        }
        if {[span_free $row_index $left $right]} {
          set best [list $distance $row_index $left]
          set found 1
          break
        }
      }
      if {$found || ($best ne {} && $dy + $step * $site >= [lindex $best 0])} {
        break
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 952 "spares: no free site for [$inst getName]"
  }
  lassign $best distance row_index left
  set row [lindex $rows $row_index]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [lindex [lindex $row_boxes $row_index] 1]
  $inst setPlacementStatus FIRM
  occupy $row_index $left [expr {$left + $width}]
  return [expr {double($distance) / $micron}]
}

# Clock nets of the two domains, at their ports
set clock_nets [dict create]
foreach domain {tm_clk fab_clk} {
  set port [$block findBTerm $domain]
  if {$port eq "NULL"} {
    utl::error FLW 953 "spares: no port $domain"
  }
  dict set clock_nets $domain [$port getNet]
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 954 "spares: no net scan_en"
}

# Build each cluster
# Inputs are tied low, six cells to a tie cell, and outputs are left open. The gates and
# ties are kept from repair and buffer removal. A flop's SI is tied until the chains are
# stitched, and its clock is the domain's port net, so the tree reaches it.
set total 0
foreach {cluster domain mix centre} $clusters {
  lassign $centre x y
  set count 0
  set tie_net NULL
  set farthest 0.0
  foreach {kind number} $mix {
    set entry [lsearch -exact $kinds $kind]
    set master [$db findMaster [lindex $kinds [expr {$entry + 1}]]]
    if {$master eq "NULL"} {
      utl::error FLW 955 "spares: no master for $kind"
    }
    set inputs [lindex $kinds [expr {$entry + 2}]]
    for {set index 0} {$index < $number} {incr index} {
      if {$count % 6 == 0} {
        set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie_[expr {$count / 6}]"]
        set tie_net [odb::dbNet_create $block "spare_${cluster}_low_[expr {$count / 6}]"]
        [$tie findITerm L] connect $tie_net
        $tie setDoNotTouch 1
        set farthest [expr {max($farthest, [place_near $tie $x $y])}]
      }
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_$index"]
      foreach pin $inputs {
        [$inst findITerm $pin] connect $tie_net
      }
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect [dict get $clock_nets $domain]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $tie_net
        [$inst findITerm QN] connect [odb::dbNet_create $block "spare_${cluster}_${kind}_${index}_q"]
      } else {
        $inst setDoNotTouch 1
      }
      set farthest [expr {max($farthest, [place_near $inst $x $y])}]
      incr count
    }
  }
  puts [format "spares: %-9s %-7s %3d cells at (%.1f, %.1f) um, all within %.1f um" $cluster $domain $count $x $y $farthest]
  incr total $count
}

# Join the new cells to the supplies
global_connect
puts "spares: $total spare cells in [expr {[llength $clusters] / 4}] clusters"
