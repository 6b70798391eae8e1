# Metal-only ECO: check and write the spliced layout

# Check the inputs
foreach name {KIT_PLATFORM ECO_DEF ECO_WORK ECO_TO ECO_NETLIST ECO_STREAM_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_metal: $name is not set"
  }
}
foreach path [list $::env(ECO_DEF) $::env(ECO_WORK)/start_drc.rpt $::env(ECO_WORK)/changed_nets.txt] {
  if {![file exists $path]} {
    error "eco_metal: no file $path"
  }
}
set kit $::env(KIT_PLATFORM)
set work $::env(ECO_WORK)
if {![info exists ::env(THREADS)]} {
  error "eco_metal: THREADS is not set"
}
set_thread_count $::env(THREADS)

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeregfile_128x64.lef
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Return the violations of a check_drc report, one line each
proc violations {path} {
  set found {}
  set handle [open $path]
  set entry {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line] && $entry ne {}} {
      lappend found [join $entry " | "]
      set entry {}
    }
    if {$line ne ""} {
      lappend entry $line
    }
  }
  if {$entry ne {}} {
    lappend found [join $entry " | "]
  }
  close $handle
  return $found
}

# Check the rules on the whole layout against the start's own report
# The start has violations of its own between the supply straps and the notch's
# obstructions, which the router does not count, so only violations new to the ECO count.
drt::check_drc -output_file $work/eco_drc.rpt
set start_violations [violations $work/start_drc.rpt]
set markers 0
foreach violation [violations $work/eco_drc.rpt] {
  if {$violation ni $start_violations} {
    puts "eco_metal: new violation: $violation"
    incr markers
  }
}
puts "eco_metal: check_drc: [llength [violations $work/eco_drc.rpt]] violations, [llength $start_violations] at the start, $markers new"
if {$markers > 0} {
  error "eco_metal: $markers new violations in the spliced layout"
}

# Check the connections and antennas of the spliced layout
if {![design_is_routed -verbose]} {
  error "eco_metal: the spliced layout has unrouted nets"
}
set antenna_nets 0
set handle [open $work/changed_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle
foreach name $changed {
  if {[$block findNet $name] ne "NULL" && [check_antennas -net $name] > 0} {
    incr antenna_nets
  }
}
if {$antenna_nets > 0} {
  error "eco_metal: $antenna_nets changed nets break the antenna rules"
}
puts "eco_metal: every net routed, no antenna violation on the [llength $changed] changed nets"

# Write the database, the netlist and a DEF without routing obstructions for the GDS
write_db $::env(ECO_TO)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(ECO_NETLIST)
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_STREAM_DEF)
puts "eco_metal: wrote [file tail $::env(ECO_TO)], [file tail $::env(ECO_NETLIST)] and [file tail $::env(ECO_STREAM_DEF)]"
