# Metal-only ECO on the routed layout

# Check the inputs
foreach name {KIT_PLATFORM ECO_FROM ECO_PATCH ECO_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_metal: $name is not set"
  }
}
foreach name {ECO_FROM ECO_PATCH} {
  if {![file exists $::env($name)]} {
    error "eco_metal: no file $::env($name)"
  }
}
set kit $::env(KIT_PLATFORM)
set work $::env(ECO_WORK)
if {![info exists ::env(THREADS)]} {
  error "eco_metal: THREADS is not set, and the route repeats only at a fixed thread count"
}
set_thread_count $::env(THREADS)

# Read the layout from its DEF
# The held nets are turned into special nets below, which works on a design read from DEF.
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeregfile_128x64.lef
read_def $::env(ECO_FROM)
set block [ord::get_db_block]

# Check the rules on the start, for the spliced layout to be held to
drt::check_drc -output_file $work/start_drc.rpt

# Note every cell, its master, place and orientation
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Find the clock nets
# A clock net is one that the layout marks as a clock, or one reached from such a net through
# buffers, inverters and clock gates.
set clock_nets [dict create]
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
    lappend queue $net
  }
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $clock_nets [$next getName]]} {
        dict set clock_nets [$next getName] 1
        lappend queue $next
      }
    }
  }
}
puts "eco_metal: [dict size $clock_nets] clock nets"

# Find an instance by the patch's name
# The patch may give a name with or without the layout's escapes before brackets.
proc patch_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco_metal: no instance $name in the layout"
}

proc patch_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_metal: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Resolve a net reference against the layout before the patch
# n:NAME stays a name until the edits, since the patch creates that net.
proc patch_reference {reference} {
  set block [ord::get_db_block]
  set kind [string range $reference 0 1]
  set name [string range $reference 2 end]
  switch -- $kind {
    n: {
      if {$name eq ""} {
        error "eco_metal: empty net name in $reference"
      }
      return [list new $name]
    }
    t: -
    d: {
      set slash [string last / $name]
      if {$slash < 0} {
        error "eco_metal: $reference names no pin"
      }
      set inst [patch_inst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [patch_iterm $inst [string range $name [expr {$slash + 1}] end]]
      if {$kind eq "t:" && ![$iterm isOutputSignal]} {
        error "eco_metal: $reference is not an output pin"
      }
      if {$kind eq "d:" && ![$iterm isInputSignal]} {
        error "eco_metal: $reference is not an input pin"
      }
      if {[$iterm getNet] eq "NULL"} {
        error "eco_metal: no net on $reference"
      }
      return [list net [$iterm getNet]]
    }
    p: {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco_metal: no port $name"
      }
      return [list net [$bterm getNet]]
    }
    default {
      error "eco_metal: cannot resolve $reference"
    }
  }
}

# Read the patch
# Every reference is resolved first, so that d: and t: name the nets of the layout as it was.
set edits {}
set counts [dict create use 0 connect 0 disconnect 0]
set patch [open $::env(ECO_PATCH)]
set line_number 0
while {[gets $patch line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  if {[catch {llength $text}] || [llength $text] < 3} {
    error "eco_metal: cannot read line $line_number of the patch: $line"
  }
  set kind [lindex $text 0]
  switch -- $kind {
    use {
      if {[llength $text] != 3} {
        error "eco_metal: line $line_number: use takes an instance and a list of pins"
      }
      set inst [patch_inst [lindex $text 1]]
      if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} {
        error "eco_metal: line $line_number: [$inst getName] is not a spare cell"
      }
      foreach term [lindex $text 2] {
        if {[llength $term] != 2} {
          error "eco_metal: line $line_number: '$term' is not a pin and a reference"
        }
        lassign $term pin reference
        lappend edits [list $line_number $inst [patch_iterm $inst $pin] [patch_reference $reference]]
      }
    }
    connect {
      if {[llength $text] != 4} {
        error "eco_metal: line $line_number: connect takes an instance, a pin and a reference"
      }
      set inst [patch_inst [lindex $text 1]]
      set iterm [patch_iterm $inst [lindex $text 2]]
      if {![$iterm isInputSignal]} {
        error "eco_metal: line $line_number: [lindex $text 2] of [$inst getName] is not an input"
      }
      lappend edits [list $line_number $inst $iterm [patch_reference [lindex $text 3]]]
    }
    disconnect {
      if {[llength $text] != 3} {
        error "eco_metal: line $line_number: disconnect takes an instance and a pin"
      }
      set inst [patch_inst [lindex $text 1]]
      set iterm [patch_iterm $inst [lindex $text 2]]
      if {![$iterm isOutputSignal]} {
        error "eco_metal: line $line_number: [lindex $text 2] of [$inst getName] is not an output"
      }
      lappend edits [list $line_number $inst $iterm {}]
    }
    default {
      error "eco_metal: line $line_number: unknown change '$kind'"
    }
  }
  dict incr counts $kind
}
close $patch
puts "eco_metal: patch [file tail $::env(ECO_PATCH)]: [dict get $counts use] use, [dict get $counts connect] connect,\
  [dict get $counts disconnect] disconnect lines, [llength $edits] pins named"

# Apply the changes
# A spare flop keeps its clock and scan pins. An output that already has a net, such as a
# spare flop's QN in its scan chain, keeps that net, and the patch's new name stands for it.
set changed [dict create]
set new_nets [dict create]
set created 0
set pins_done [dict create]
proc note_net {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
  }
}
set used_spares [dict create]
foreach edit $edits {
  lassign $edit line_number inst iterm reference
  if {[string match spare_* [$inst getName]]} {
    dict set used_spares [$inst getName] 1
  }
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $pins_done $pin_name]} {
    error "eco_metal: line $line_number: $pin_name is changed twice"
  }
  dict set pins_done $pin_name 1
  # A register's scan enable and scan input may carry a correction made through its scan
  # mux, but a spare flop keeps both, so that the chains stay as they are
  set pin_kind [[$iterm getMTerm] getName]
  if {[string match SDF* [[$inst getMaster] getName]]
      && ($pin_kind eq "CLK" || ($pin_kind in {SI SE} && [string match spare_* [$inst getName]]))} {
    error "eco_metal: line $line_number: $pin_name keeps its connection"
  }
  set old_net [$iterm getNet]
  if {$reference eq {}} {
    note_net $old_net
    $iterm disconnect
    continue
  }
  lassign $reference kind value
  if {$kind eq "new"} {
    if {[dict exists $new_nets $value]} {
      set net [dict get $new_nets $value]
    } elseif {[$iterm isOutputSignal] && $old_net ne "NULL"} {
      set net $old_net
      dict set new_nets $value $net
      puts "eco_metal: n:$value is the net [$net getName] that $pin_name already drives"
    } else {
      if {[$block findNet $value] ne "NULL"} {
        error "eco_metal: line $line_number: the layout already has a net $value"
      }
      set net [odb::dbNet_create $block $value]
      dict set new_nets $value $net
      incr created
    }
  } else {
    set net $value
  }
  if {$net eq $old_net} {
    continue
  }
  note_net $old_net
  note_net $net
  if {$old_net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Check the nets that the patch changed
# A net left with readers but no driver is an error of the patch. A net left with no pin
# at all is removed.
set removed {}
set driven_only 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr readers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr readers
    }
  }
  if {[dict exists $clock_nets $name]} {
    error "eco_metal: the patch changes the clock net $name"
  }
  if {$drivers == 0 && $readers > 0} {
    error "eco_metal: net $name keeps $readers readers and no driver"
  }
  if {$drivers > 1} {
    error "eco_metal: net $name has $drivers drivers"
  }
  if {$drivers + $readers == 0} {
    lappend removed $name
    odb::dbNet_destroy $net
  } elseif {$readers == 0} {
    incr driven_only
  }
}
puts "eco_metal: [dict size $used_spares] spare cells used: [join [lsort [dict keys $used_spares]] {, }]"
puts "eco_metal: [dict size $changed] nets changed, $created of them new, [llength $removed] removed, $driven_only left with a driver and no reader"

# Hold every other net
# Each unchanged net becomes special, with its wires and vias as special shapes, so that the
# router routes around it. The router can move neighbouring wires of regular nets to make way,
# whatever their wire type or dont_touch says.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
set clock_halos 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      # Keep the new wires a track clear of the clock trunks and branches, whose delay a
      # wire in the next track changes by coupling
      set layer [$shape getTechLayer]
      if {[dict exists $clock_nets [$net getName]] && [$layer getRoutingLevel] >= 4} {
        set halo [$layer getPitch]
        odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $halo}] [expr {[$shape yMin] - $halo}] \
          [expr {[$shape xMax] + $halo}] [expr {[$shape yMax] + $halo}]
        incr clock_halos
      }
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco_metal: $held nets held, with $held_shapes wire and via shapes, and $clock_halos clock wires kept a track clear on M4 to M7"

# Drop the wires of the changed nets
set to_route {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend to_route $net
  }
}
puts "eco_metal: [llength $to_route] nets to route"

# Route the changed nets on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file delete -force $work/congestion.rpt
global_route -congestion_report_file $work/congestion.rpt -verbose

# Overflow of the ECO's own global route
# The router writes a congestion report only where it leaves congestion, and the earlier
# report was removed above, so a missing report means none. The routed-result check holds
# that to the congestion table that the router prints.
set markers 0
set overflow 0
set worst 0
set note " (no congestion report written)"
if {[file exists $work/congestion.rpt]} {
  set note ""
  set handle [open $work/congestion.rpt]
  while {[gets $handle line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage excess]} {
      incr markers
      incr overflow $excess
      set worst [expr {max($worst, $excess)}]
    }
  }
  close $handle
}
puts "global route: ECO route of the touched nets $markers gcell edges over capacity, $overflow tracks of overflow, worst $worst$note"
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
if {[info exists ::env(ECO_AFTER_ROUTE)] && $::env(ECO_AFTER_ROUTE) ne ""} {
  source $::env(ECO_AFTER_ROUTE)
}

# Check that the routing left every cell as it was and routed every changed net
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "eco_metal: the router added $name"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "eco_metal: $name changed its master, place or orientation"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco_metal: [expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells were removed"
}
set unrouted 0
foreach net $to_route {
  if {[$net getWire] eq "NULL"} {
    puts "eco_metal: [$net getName] is not routed"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco_metal: $unrouted changed nets are not routed"
}

# Write the lists of changed nets and used spare cells, and the routed scratch layout
set listing [open $work/changed_nets.txt w]
puts $listing [join [lsort [dict keys $changed]] \n]
close $listing
set listing [open $work/used_spares.txt w]
puts $listing [join [lsort [dict keys $used_spares]] \n]
close $listing
write_def $work/scratch.def
puts "eco_metal: [llength $to_route] nets routed, cells unchanged"
