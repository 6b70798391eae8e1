# Scan chain order by clock leaf

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Return the instance pin that drives a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return whether an instance is a buffer or inverter that repair may have put on a scan net
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Return the clock port that reaches a clock pin through the tree and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return the scan inputs that a net reaches directly or through repeaters
proc scan_inputs_on {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          lappend found $iterm
        } elseif {$pin eq "A" && [is_repeater $inst]} {
          set next [[$inst findITerm Y] getNet]
          if {$next ne "NULL"} {
            lappend following $next
          }
        }
      }
    }
    set frontier $following
  }
  return $found
}

# Return the number of pins and ports that a net drives
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Return the Manhattan distance between two points, in microns
proc distance {ax ay bx by micron} {
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $micron}]
}

# Sort the scan flops by domain and note each one's leaf clock driver
# A flop on a port net without a tree buffer is its own group under the port's name.
set domains [dict create tm_clk {} fab_clk {}]
set leaf_of [dict create]
set place_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set port [clock_port_of $clock]
  if {![dict exists $domains $port]} {
    utl::error FLW 961 "scan order: [$inst getName] is clocked from '$port', not tm_clk or fab_clk"
  }
  dict lappend domains $port $inst
  set driver [driver_of [$clock getNet]]
  if {$driver eq "NULL"} {
    set leaf "port $port"
  } else {
    set leaf [[$driver getInst] getName]
  }
  dict set leaf_of [$inst getName] $leaf
  dict set place_of [$inst getName] [$inst getLocation]
}

# Trace the stitched chains from their ports
# Each chain keeps the net that feeds its first scan input and the pin that carries its last
# flop to scan_out, so that the port buffers and any repeaters on them stay in place.
set chain_count 16
set heads {}
set head_repeaters {}
set tails {}
set tail_repeaters {}
set stitched 0
set changes_before 0
set length_before 0.0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 962 "scan order: no net on scan_in\[$index\]"
  }
  set found [scan_inputs_on [$port getNet]]
  if {[llength $found] != 1} {
    utl::error FLW 963 "scan order: scan_in\[$index\] reaches [llength $found] scan inputs"
  }
  lappend heads [[lindex $found 0] getNet]

  # Note the repeaters between the port's own buffer and the first scan input
  set repeaters {}
  set net [$port getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set load [[lindex $loads 0] getInst]
    if {![is_repeater $load]} {
      break
    }
    lappend repeaters [$load getName]
    set net [[$load findITerm Y] getNet]
  }
  lappend head_repeaters [lrange $repeaters 1 end]

  set previous ""
  while {[llength $found] == 1} {
    set flop [[lindex $found 0] getInst]
    if {$previous ne ""} {
      if {[dict get $leaf_of [$previous getName]] ne [dict get $leaf_of [$flop getName]]} {
        incr changes_before
      }
      set gap [distance {*}[$previous getLocation] {*}[$flop getLocation] $micron]
      set length_before [expr {$length_before + $gap}]
    }
    incr stitched
    set previous $flop
    set found [scan_inputs_on [[$flop findITerm QN] getNet]]
  }
  if {[llength $found] > 1} {
    utl::error FLW 964 "scan order: [$previous getName] on chain $index reaches [llength $found] scan inputs"
  }

  # Walk back from scan_out to the last flop
  # The tail pin is the input of the repeater nearest the flop whose path to the port drives
  # nothing else, so that a repeater shared with the function stays on its flop.
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 965 "scan order: no net on scan_out\[$index\]"
  }
  set net [$port getNet]
  set tail NULL
  set repeaters {}
  set exclusive 1
  set reached 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst getName] eq [$previous getName]} {
      set reached 1
      break
    }
    if {![is_repeater $inst]} {
      break
    }
    if {$exclusive && [load_count $net] == 1} {
      set tail [$inst findITerm A]
      lappend repeaters [$inst getName]
    } else {
      set exclusive 0
    }
    set net [[$inst findITerm A] getNet]
  }
  if {!$reached || $tail eq "NULL"} {
    utl::error FLW 966 "scan order: scan_out\[$index\] is not reached from [$previous getName] through repeaters"
  }
  lappend tails $tail
  lappend tail_repeaters $repeaters
}
set flop_count [expr {[llength [dict get $domains tm_clk]] + [llength [dict get $domains fab_clk]]}]
if {$stitched != $flop_count} {
  utl::error FLW 967 "scan order: the chains hold $stitched of $flop_count scan flops"
}

# Return the distance between the centres of two leaf groups of the caller
proc apart {first second} {
  upvar 1 centre_x centre_x centre_y centre_y
  return [expr {abs($centre_x($first) - $centre_x($second)) + abs($centre_y($first) - $centre_y($second))}]
}

# Order a domain's flops into chains
# The leaf groups are ordered along a short path over their centres, by nearest neighbour and
# then by reversing stretches (2-opt) while that shortens it. Within a group the flops follow
# by nearest neighbour from where the path enters it. The path is then cut into chains of equal
# length, so only a leaf change on the path or at a cut leaves consecutive flops on two leaves.
proc chains_of {flops count start_x start_y leaf_of place_of} {
  set members [dict create]
  foreach inst $flops {
    dict lappend members [dict get $leaf_of [$inst getName]] $inst
  }
  set groups [dict keys $members]
  set group_count [llength $groups]
  for {set group 0} {$group < $group_count} {incr group} {
    set sum_x 0
    set sum_y 0
    set group_flops [dict get $members [lindex $groups $group]]
    foreach inst $group_flops {
      lassign [dict get $place_of [$inst getName]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x($group) [expr {$sum_x / [llength $group_flops]}]
    set centre_y($group) [expr {$sum_y / [llength $group_flops]}]
  }

  # Walk to the nearest group not yet visited
  set left {}
  for {set group 0} {$group < $group_count} {incr group} {
    lappend left $group
  }
  set path {}
  set x $start_x
  set y $start_y
  while {[llength $left]} {
    set best 0
    set best_distance inf
    for {set position 0} {$position < [llength $left]} {incr position} {
      set group [lindex $left $position]
      set gap [expr {abs($centre_x($group) - $x) + abs($centre_y($group) - $y)}]
      if {$gap < $best_distance} {
        set best $position
        set best_distance $gap
      }
    }
    set group [lindex $left $best]
    lappend path $group
    set left [lreplace $left $best $best]
    set x $centre_x($group)
    set y $centre_y($group)
  }

  # Reverse stretches of the path while that shortens it; the first group stays first
  for {set pass 0} {$pass < 200} {incr pass} {
    set improved 0
    for {set first 1} {$first < $group_count - 1} {incr first} {
      set before [lindex $path [expr {$first - 1}]]
      set head [lindex $path $first]
      set cut [apart $before $head]
      for {set last [expr {$first + 1}]} {$last < $group_count} {incr last} {
        set tail [lindex $path $last]
        set change [expr {[apart $before $tail] - $cut}]
        if {$last < $group_count - 1} {
          set after [lindex $path [expr {$last + 1}]]
          set change [expr {$change + [apart $head $after] - [apart $tail $after]}]
        }
        if {$change < 0} {
          set path [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $last]] \
                      [lrange $path [expr {$last + 1}] end]]
          set head [lindex $path $first]
          set cut [apart $before $head]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }

  # Lay out each group's flops by nearest neighbour from the path's last point
  set sequence {}
  set x $start_x
  set y $start_y
  foreach group $path {
    set left [dict get $members [lindex $groups $group]]
    while {[llength $left]} {
      set best 0
      set best_distance inf
      for {set position 0} {$position < [llength $left]} {incr position} {
        lassign [dict get $place_of [[lindex $left $position] getName]] flop_x flop_y
        set gap [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$gap < $best_distance} {
          set best $position
          set best_distance $gap
        }
      }
      set inst [lindex $left $best]
      lappend sequence $inst
      set left [lreplace $left $best $best]
      lassign [dict get $place_of [$inst getName]] x y
    }
  }

  # Cut the sequence into chains of equal length
  set total [llength $sequence]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $sequence $first $last]
  }
  return [list $group_count $chains]
}

# Keep a synchronizer stage off the end of a chain
# A chain that ends on a synchronizer or reset stage puts a scan output behind a flop that
# may go metastable. The chain is reversed when its first flop is safe, which keeps every
# pair of neighbours, and otherwise such flops move to its start.
proc synchronizer_stage {inst} {
  set name [$inst getName]
  return [expr {[string match {*u_sync*} $name] || [string match {*reset*} $name]}]
}

# Return a chain that does not end on such a stage
proc keep_synchronizers_off_end {chain} {
  if {![synchronizer_stage [lindex $chain end]]} {
    return $chain
  }
  if {![synchronizer_stage [lindex $chain 0]]} {
    return [lreverse $chain]
  }
  set moved 0
  while {$moved < [llength $chain] && [synchronizer_stage [lindex $chain end]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    incr moved
  }
  return $chain
}

# Order both domains: chains 0 to 13 on tm_clk, 14 and 15 on fab_clk
# Each domain's path starts at the middle of its own scan_in pins.
set chains {}
foreach {domain first count} {tm_clk 0 14 fab_clk 14 2} {
  set sum_x 0
  set sum_y 0
  for {set index $first} {$index < $first + $count} {incr index} {
    set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
    incr sum_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr sum_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set flops [dict get $domains $domain]
  if {[llength $flops] < $count} {
    utl::error FLW 968 "scan order: $domain has [llength $flops] flops for $count chains"
  }
  lassign [chains_of $flops $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf_of $place_of] \
    group_count domain_chains
  puts "scan order: $domain has [llength $flops] flops on $group_count leaf clock drivers"
  foreach chain $domain_chains {
    lappend chains [keep_synchronizers_off_end $chain]
  }
}

# Note the repeaters that feed scan inputs now, since some may be left without a load
set feeders {}
foreach chain $chains {
  foreach inst $chain {
    set driver [driver_of [[$inst findITerm SI] getNet]]
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      lappend feeders [[$driver getInst] getName]
    }
  }
}

# Rewire every chain from its head net through the scan inputs to its tail pin
set changes_after 0
set length_after 0.0
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set previous [lindex $heads $index]
  set previous_inst ""
  set changes 0
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    if {$previous_inst ne ""} {
      if {[dict get $leaf_of [$previous_inst getName]] ne [dict get $leaf_of [$inst getName]]} {
        incr changes
      }
      set gap [distance {*}[$previous_inst getLocation] {*}[$inst getLocation] $micron]
      set length_after [expr {$length_after + $gap}]
    }
    set previous [[$inst findITerm QN] getNet]
    set previous_inst $inst
  }
  set tail [lindex $tails $index]
  $tail disconnect
  $tail connect $previous

  # Move the chain's own repeaters to its ends, so that no wire runs to where the old ends were
  # The port's first buffer stays at the pin. Legalization after repair places them.
  set ends [list [lindex $head_repeaters $index] [lindex $chain 0] [lindex $tail_repeaters $index] $previous_inst]
  foreach {names inst} $ends {
    lassign [$inst getLocation] x y
    foreach name $names {
      [$block findInst $name] setLocation $x $y
    }
  }
  incr changes_after $changes
  set domain [expr {$index < 14 ? "tm_clk" : "fab_clk"}]
  puts [format "scan order: chain %2d on %-7s %5d flops, %3d leaf changes, ends on %s" \
          $index $domain [llength $chain] $changes [[lindex $chain end] getName]]
}

# Remove repeaters that drive nothing any more, and those behind them
set removed 0
while {[llength $feeders]} {
  set name [lindex $feeders 0]
  set feeders [lrange $feeders 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_repeater $inst]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [load_count $output] > 0} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
  incr removed
  if {$input ne "NULL"} {
    set driver [driver_of $input]
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      lappend feeders [[$driver getInst] getName]
    }
  }
}

puts [format "scan order: %d of %d links change leaf (%d before), %.0f um between flops (%.0f before)" \
        $changes_after [expr {$flop_count - $chain_count}] $changes_before $length_after $length_before]
puts "scan order: $removed idle repeaters removed"
