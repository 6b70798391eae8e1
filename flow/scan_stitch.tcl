# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set tm_chains 14
set fab_chains 2

# Return the clock port that reaches a clock pin through buffers and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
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

# Sort the scan flops by clock domain
set domains [dict create tm_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 931 "scan stitch: [$inst getName] is clocked from '$port', not tm_clk or fab_clk"
  }
  dict lappend domains $port $inst
}

# Order a domain's flops into chains by location
# The flops are cut into vertical stripes of equal count, one stripe a chain, and each
# stripe runs from south to north, so neighbours in a chain are neighbours on the die.
proc chains_of {flops count} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lsort -integer -index 2 [lrange $placed $first $last]]
    lappend chains [lmap item $stripe {lindex $item 0}]
  }
  return $chains
}

# Keep a synchronizer stage off the end of a chain
# A chain that ends on a synchronizer's first stage puts a scan output behind a
# metastable flop, so such a flop moves to the chain's start.
proc move_synchronizers_to_start {chain} {
  set moved 0
  while {$moved < [llength $chain]} {
    set name [[lindex $chain end] getName]
    if {![string match {*u_sync*} $name] && ![string match {*reset*} $name]} {
      break
    }
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    incr moved
  }
  return $chain
}

# Find the port of one chain end
proc chain_port {name index} {
  set port [[ord::get_db_block] findBTerm "${name}\[$index\]"]
  if {$port eq "NULL"} {
    utl::error FLW 932 "scan stitch: no port $name\[$index\]"
  }
  return $port
}

# Stitch one chain from scan_in[index] to scan_out[index]
# SDFH has only QN, so every stage inverts; the shift test expects the inverted pattern.
# The scan output is tied low in the RTL. A buffer on the port is kept and moved to the
# chain, and a tie cell on the port is replaced by a new buffer.
proc stitch_chain {chain index} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

  # Buffer the scan input next to its pin, since the chain may start far away
  set port [chain_port scan_in $index]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$input_buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$input_buffer findITerm Y] connect $previous
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$pin yMin]))}]
  $input_buffer setLocation $x $y
  $input_buffer setPlacementStatus PLACED

  # Chain the flops through their scan inputs
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Drive the scan output from the last flop
  set output_net [[chain_port scan_out $index] getNet]
  set driver ""
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
    return
  }
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Remove tie cells that drive nothing any more
proc remove_idle_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

set index 0
foreach {domain count} [list tm_clk $tm_chains fab_clk $fab_chains] {
  set flops [dict get $domains $domain]
  if {[llength $flops] < $count} {
    utl::error FLW 933 "scan stitch: $domain has [llength $flops] flops for $count chains"
  }
  foreach chain [chains_of $flops $count] {
    set chain [move_synchronizers_to_start $chain]
    stitch_chain $chain $index
    puts [format "scan stitch: chain %2d on %-7s %5d flops, ends on %s" $index $domain [llength $chain] [[lindex $chain end] getName]]
    incr index
  }
}

puts "scan stitch: [remove_idle_ties] idle tie cells removed"
