# Timing ECO on the routed database

# Check the inputs
foreach name {KIT_PLATFORM ECO_FROM ECO_TO ECO_DEF VOQM_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
if {![file exists $::env(ECO_FROM)]} {
  error "eco: no routed database at $::env(ECO_FROM)"
}
set kit $::env(KIT_PLATFORM)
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

# Read the sign-off parasitics, or extract the routed wires
# Sign-off writes one SPEF for each corner (SS.spef, FF.spef) under parasitics/. A folder
# that is named but lacks them stops the ECO. Without a folder the router's wires are extracted.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  foreach tag {SS FF} {
    if {![file exists $spef_dir/$tag.spef]} {
      error "eco: no $tag.spef in $spef_dir"
    }
  }
  puts "eco: reading the parasitics in $spef_dir"
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
} else {
  puts "eco: extracting the routed wires"
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $::env(ECO_TO).before.spef
  read_spef $::env(ECO_TO).before.spef
}
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note each cell's master and place before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, then setup and hold where they fail
# Hold repair runs only on a miss and with no margin, because the flow's margin already
# padded every end once, and a repair would pad a thousand narrow ends again.
remove_fillers
global_route -start_incremental
repair_design
# Setup repair aims 5 ps past zero, because it times the touched nets on global-route
# estimates and their detailed routes then take back a few picoseconds.
if {[worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap -setup_margin 5
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 0
}

# Legalize only new and changed cells
# The unchanged cells are locked around detailed placement, so that their wires stand.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells added or changed"

# Drop the wires of every net on a changed or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name]}]
  if {!$moved} {
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] now_x now_y
    set moved [expr {$master ne [[$inst getMaster] getName] || $x != $now_x || $y != $now_y}]
  }
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires of [dict size $touched] nets dropped"

# Route the touched nets again
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
if {[info exists ::env(ECO_AFTER_ROUTE)] && $::env(ECO_AFTER_ROUTE) ne ""} {
  source $::env(ECO_AFTER_ROUTE)
}
repair_antennas
check_antennas

# Fill the rows and connect the supplies
# Each threshold needs fillers of its own implant.
set fillers {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

# Write the database and the DEF before extraction, which drops the router's patches
write_db $::env(ECO_TO)
write_def $::env(ECO_DEF)

# Write a DEF without routing obstructions for the GDS, as the stock flow does
if {[info exists ::env(ECO_STREAM_DEF)]} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_def $::env(ECO_STREAM_DEF)
}
if {[info exists ::env(ECO_NETLIST)]} {
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(ECO_NETLIST)
}

# Report timing on the new wires
# Timing sees the extracted wires only once the SPEF is read back.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(ECO_TO).spef
read_spef $::env(ECO_TO).spef
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
