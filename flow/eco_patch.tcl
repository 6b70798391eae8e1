# Functional ECO on the routed database

# Check the inputs
foreach name {KIT_PLATFORM ECO_FROM ECO_TO ECO_DEF ECO_PATCH ECO_LOG_DIR ECO_SPEF VOQM_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_patch: $name is not set"
  }
}
foreach name {ECO_FROM ECO_PATCH} {
  if {![file exists $::env($name)]} {
    error "eco_patch: no file $::env($name)"
  }
}
set kit $::env(KIT_PLATFORM)
set log_dir $::env(ECO_LOG_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read both corners, the macros in each
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach library [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib*] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(ECO_FROM)
set ::clock_tree_built 1
read_sdc $::env(VOQM_SDC)
source [file join [file dirname [info script]] scan_enable.tcl]
source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set db [ord::get_db]
set block [ord::get_db_block]

# Note each cell's master and place, and each net's wire, before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

# Resolve a net reference of the patch
# n:NAME is a net of the patch, t:INSTANCE/PIN the net on an output pin that the database
# already has, d:INSTANCE/PIN the net on an input pin before the patch rewires it, and
# p:PORT the net of an input port.
proc patch_net {reference} {
  set block [ord::get_db_block]
  set kind [string index $reference 0]
  set name [string range $reference 2 end]
  switch -- $kind {
    n {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    t -
    d {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco_patch: no instance [string range $name 0 [expr {$slash - 1}]] in the database"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_patch: no net on $name"
      }
      return [$iterm getNet]
    }
    p {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco_patch: no port $name"
      }
      return [$bterm getNet]
    }
    default {
      error "eco_patch: cannot resolve $reference"
    }
  }
}

# Add the new cells and rewire the changed register pins
set added {}
set rewired {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    cell {
      lassign $line - name master_name terms
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco_patch: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "eco_patch: cannot create $name"
      }
      foreach term $terms {
        lassign $term pin reference
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "eco_patch: $master_name has no pin $pin"
        }
        $iterm connect [patch_net $reference]
      }
      lappend added $inst
    }
    connect {
      lassign $line - name pin reference
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco_patch: no register $name in the database"
      }
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net $reference]
      if {$old_net ne "NULL"} {
        lappend rewired $old_net
      }
    }
    default {
      error "eco_patch: cannot read '$line'"
    }
  }
}
close $patch
puts "eco_patch: [llength $added] cells added, [llength $rewired] register pins rewired"

# Remove the logic left without readers
# Only combinational cells and buffers are removed, from the nets that the rewired pins
# left, back towards the registers. Nets that keep a reader are rerouted instead.
set removed [open $log_dir/removed.txt w]
set removed_count [dict create]
set thinned [dict create]
set queue $rewired
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}]} {
    continue
  }
  set driver NULL
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr readers
    }
  }
  if {$readers > 0 || [llength [$net getBTerms]] > 0} {
    dict set thinned [$net getName] 1
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP)} [$master getName]]} {
    dict set thinned [$net getName] 1
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL" && ![$input_net isSpecial]} {
      lappend inputs $input_net
    }
  }
  set kind [regsub {x[0-9]+[a-z0-9]*_ASAP7_75t_[A-Z]+$} [$master getName] {}]
  dict incr removed_count $kind
  puts $removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}
close $removed
set removed_total 0
dict for {kind count} $removed_count {
  incr removed_total $count
}
puts "eco_patch: $removed_total cells removed ([join [lsort -stride 2 -index 1 -integer -decreasing $removed_count] {, }])"

# Place each new cell at the centre of the cells that it connects to
# A cell that joins only new cells takes its place in a later pass, from theirs. Nets of
# more than ten pins, such as resets, say little about the place and count only in the last
# pass, for a cell that has nothing else.
set unplaced $added
for {set pass 0} {$pass < 21 && [llength $unplaced] > 0} {incr pass} {
  set fanout_limit [expr {$pass < 20 ? 10 : 1000000}]
  set still {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "eco_patch: [llength $unplaced] new cells connect to nothing placed"
}

# Legalize the new cells with every other cell held in place
# Repair can shift a neighbour by a site as it places a buffer, so every held cell is put
# back where it stood first, and its nets are routed again.
set ::restored_nets [dict create]
proc legalize_new {before} {
  set block [ord::get_db_block]
  set locked {}
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $before $name] master x y orient
      lassign [$inst getLocation] now_x now_y
      if {$x != $now_x || $y != $now_y} {
        $inst setLocation $x $y
        $inst setOrient $orient
        incr restored
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::restored_nets [$net getName] 1
          }
        }
      }
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  puts "eco_patch: $restored held cells put back in place before legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $before

# Take each new input from the nearest branch of its net's buffer tree
# The patch names the net on the driver's own pin. Where the layout has buffered that net,
# the new cell is joined to the branch whose driver lies nearest, through release 1.0's
# buffers or pairs of inverters, so that the root keeps its load. New buffers are not
# branches, or a new buffer could be joined to its own output.
proc branches {net before} {
  set found [list $net]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)} $master] || ![dict exists $before [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
          if {!$flip} {
            lappend found [$output getNet]
          }
          lappend queue [list [$output getNet] $flip]
        }
      }
    }
  }
  return $found
}

set retapped 0
set tree_cache [dict create]
foreach inst $added {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $start_nets [$net getName]]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $tree_cache $name]} {
      dict set tree_cache $name [branches $net $before]
    }
    set best $net
    set best_distance -1
    foreach branch [dict get $tree_cache $name] {
      foreach other [$branch getITerms] {
        if {[$other isOutputSignal]} {
          lassign [[$other getInst] getLocation] bx by
          set distance [expr {abs($bx - $x) + abs($by - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $branch
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
puts "eco_patch: $retapped new inputs joined to a nearer branch of a buffered net"

# Drop the wires of every net on a new cell and of every net that lost a reader
proc drop_wires {before start_nets thinned} {
  set block [ord::get_db_block]
  set touched [dict merge $thinned $::restored_nets]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y orient
      lassign [$inst getLocation] now_x now_y
      if {$master eq [[$inst getMaster] getName] && $x == $now_x && $y == $now_y} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set dropped 0
  set listing [open $::env(ECO_LOG_DIR)/touched_[clock clicks].txt w]
  puts $listing [join [dict keys $touched] \n]
  close $listing
  dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  return [list [dict size $touched] $dropped]
}
lassign [drop_wires $before $start_nets $thinned] touched dropped
puts "eco_patch: $touched nets to route, wires of $dropped dropped"

# Route the touched nets
proc route_touched {} {
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1
  if {[info exists ::env(ECO_AFTER_ROUTE)] && $::env(ECO_AFTER_ROUTE) ne ""} {
    source $::env(ECO_AFTER_ROUTE)
  }
  repair_antennas
  check_antennas
}
route_touched

# Time the routed change with extracted wires
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::env(KIT_PLATFORM)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}
# Keep the routed patch for study before extraction
write_db $log_dir/patched.odb
time_extracted $log_dir/patched.spef
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# Repair timing only where the change made it fail
# Hold repair takes no margin, as in the timing ECO, because release 1.0's margin already
# padded every other end. The routing round below runs with or without a repair, because
# extraction drops the router's patches and the router puts them back.
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "eco_patch: after the patch, worst setup slack $setup, worst hold slack $hold"
set repaired [dict create]
foreach inst [$block getInsts] {
  dict set repaired [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
if {$setup < 0 || $hold < 0} {

  # New cells take any size and buffers; release 1.0's cells keep their size and place,
  # and the clock tree stays as it is.
  set frozen {}
  set placed_frozen {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      lappend frozen $inst
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend placed_frozen $inst
      }
    }
  }
  set_dont_touch $frozen
  if {$setup < 0} {
    repair_timing -setup -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_gate_cloning
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin 0 -skip_cell_moves -skip_placing_again
  }
  unset_dont_touch $frozen
  foreach inst $placed_frozen {
    $inst setPlacementStatus PLACED
  }

  # Then only threshold swaps on release 1.0's cells, which keep their footprint
  if {[worst_slack -max] < 0} {
    repair_timing -setup -match_cell_footprint -skip_buffering -skip_cell_moves -skip_placing_again -skip_last_gasp \
      -skip_gate_cloning -skip_pin_swap -skip_size_down
  }
  legalize_new $repaired
}
lassign [drop_wires $repaired $start_nets [dict create]] touched dropped
puts "eco_patch: repair touched $touched nets"
route_touched

# Fill the rows and connect the supplies
set fillers {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

# Count the change against release 1.0
set new_cells 0
set moved 0
set resized 0
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr new_cells
    continue
  }
  dict set kept $name 1
  lassign [dict get $before $name] old_master x y orient
  lassign [$inst getLocation] now_x now_y
  if {$x != $now_x || $y != $now_y} {
    incr moved
    puts "eco_patch: $name moved from ($x, $y) to ($now_x, $now_y)"
  }
  if {$old_master ne $master} {
    incr resized
  }
}
puts "eco_patch: cells added $new_cells, removed $removed_total, resized $resized, moved $moved"

# Write the database and the DEF before extraction, which drops the router's patches
write_db $::env(ECO_TO)
write_def $::env(ECO_DEF)

# Write a DEF without routing obstructions for the GDS, as the stock flow does
if {[info exists ::env(ECO_STREAM_DEF)]} {
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_def $::env(ECO_STREAM_DEF)
}
if {[info exists ::env(ECO_NETLIST)]} {
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(ECO_NETLIST)
}

# Write the parasitics and report timing on the final wires
time_extracted $::env(ECO_SPEF)
