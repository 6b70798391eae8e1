# Early macro clock taps

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Collect the ungated tm_clk tree: every net reached from the port through buffers
# Nets behind clock gates are left out, because the macros are not gated.
set root [$block findNet tm_clk]
if {$root eq "NULL"} {
  utl::error FLW 951 "macro taps: no net tm_clk"
}
set tree_nets [list $root]
set drivers [dict create [$root getName] ""]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set next [$output getNet]
    if {$next ne "NULL" && ![dict exists $drivers [$next getName]]} {
      lappend tree_nets $next
      dict set drivers [$next getName] $output
    }
  }
}
puts "macro taps: [llength $tree_nets] nets on the tm_clk tree"

# Return the timing pin of an instance by pin name
proc pin_of {inst_name pin_name} {
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin name] eq $pin_name} {
      return $pin
    }
  }
  utl::error FLW 954 "macro taps: no pin $pin_name on $inst_name"
}

# Note the place and clock arrival of every pin on the tree nets
# A tap may join a net at any of its pins, so the buffer inputs along a trunk serve as well
# as its driver.
set sources {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set arrival [get_property [pin_of [$inst getName] [[$iterm getMTerm] getName]] arrival_max_rise]
    lappend sources [list $net $x $y $arrival]
  }
}
puts "macro taps: [llength $sources] places to join the tree"

# Find the mean arrival at the rising-edge registers of tm_clk
# Clock gates and macros are left out.
set total 0.0
set count 0
foreach pin [all_registers -clock tm_clk -rise_clock tm_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  utl::error FLW 952 "macro taps: no registers on tm_clk"
}
set mean [expr {$total / $count}]
set target [expr {$mean - $::env(MACRO_CLOCK_LEAD)}]
puts [format "macro taps: %d registers, mean arrival %.1f ps, macro target %.1f ps" $count $mean $target]

# Group the taken-off pins by macro
set pins_of [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$net_name ne "tm_clk"} {
    utl::error FLW 953 "macro taps: $inst_name/$pin_name was on $net_name, not tm_clk"
  }
  dict lappend pins_of $inst_name $pin_name
}

# Hang each macro on its own buffer from a tree pin
# The buffer stands in the first free row beside the macro row, over or under the clock pin,
# because a long wire after it would carry the macro's clock pin load. The eight tree nets
# within 150 um whose estimate (a fixed buffer delay and an RC term for the wire) lands
# nearest the target are each tried, and the one whose measured arrival lands nearest is kept.
set tap_master BUFx12f_ASAP7_75t_L
set tap_delay 20.0
set wire_delay_per_um2 0.00166
set reach 150.0
set tries 8
set core [$block getCoreArea]
set taps [dict create]
foreach inst_name [dict keys $pins_of] {
  set inst [$block findInst $inst_name]
  set pin_names [dict get $pins_of $inst_name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set macro_box [$inst getBBox]
  set tap_y [expr {[$macro_box yMax] + round(1.5 * $micron)}]
  if {$tap_y > [$core yMax] - $micron} {
    set tap_y [expr {[$macro_box yMin] - round(1.5 * $micron)}]
  }

  set ranked {}
  foreach source $sources {
    lassign $source net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $tap_y)) / double($micron)}]
    if {$distance > $reach} {
      continue
    }
    set estimate [expr {$arrival + $tap_delay + $wire_delay_per_um2 * $distance * $distance}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net]
  }
  if {![llength $ranked]} {
    utl::error FLW 956 "macro taps: no tree pin within $reach um of $inst_name"
  }
  set nets {}
  foreach entry [lsort -real -index 0 $ranked] {
    if {[lindex $entry 1] ni $nets} {
      lappend nets [lindex $entry 1]
    }
  }
  set nets [lrange $nets 0 [expr {$tries - 1}]]

  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect [lindex $nets 0]
  }
  set loads [lmap pin_name $pin_names {pin_of $inst_name $pin_name}]
  insert_buffer -buffer_cell $tap_master -load_pins $loads \
    -location [list [expr {double($pin_x) / $micron}] [expr {double($tap_y) / $micron}]] \
    -buffer_name macro_clock_tap -net_name macro_clock_tap
  set tap ""
  foreach iterm [[[$inst findITerm [lindex $pin_names 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  if {$tap eq ""} {
    utl::error FLW 955 "macro taps: no tap buffer drives $inst_name"
  }

  set clock_pin [pin_of $inst_name [lindex $pin_names 0]]
  set input [$tap findITerm A]
  set best ""
  set best_error 1e9
  foreach net $nets {
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    set error [expr {abs([get_property $clock_pin arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {[$input getNet] ne $best} {
    $input disconnect
    $input connect $best
  }
  dict set taps $inst_name [list $tap $best]
}
puts "macro taps: [dict size $taps] macros hung on early taps"

# Mark the tap nets as clock nets and keep the taps through repair
dict for {inst_name tap} $taps {
  set tap_inst [lindex $tap 0]
  [[$tap_inst findITerm Y] getNet] setSigType CLOCK
  set_dont_touch [get_cells [$tap_inst getName]]
}

# Report the arrival at each macro against its target
estimate_parasitics -placement
set worst 0.0
dict for {inst_name tap} $taps {
  set net_name [[lindex $tap 1] getName]
  foreach pin_name [dict get $pins_of $inst_name] {
    set arrival [get_property [pin_of $inst_name $pin_name] arrival_max_rise]
    set worst [expr {max($worst, abs($arrival - $target))}]
    puts [format "macro taps: %-45s %-5s %7.1f ps (target %.1f) from %s" $inst_name $pin_name $arrival $target $net_name]
  }
}
puts [format "macro taps: largest distance from the target %.1f ps" $worst]
