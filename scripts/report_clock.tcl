# Clock latency at the port registers

# Check the inputs
foreach name {KIT_PLATFORM CLOCK_DB VOQM_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "report_clock: FAIL: $name is not set"
    exit 2
  }
}
foreach path [list $::env(CLOCK_DB) $::env(VOQM_SDC) $::env(KIT_PLATFORM)/setRC.tcl] {
  if {![file exists $path]} {
    puts "report_clock: FAIL: $path does not exist"
    exit 2
  }
}
set kit $::env(KIT_PLATFORM)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]

# Read the corner's cells, the macros and the layout
set libraries [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]
if {[llength $libraries] != 10} {
  puts "report_clock: FAIL: [llength $libraries] $corner libraries found, 10 expected"
  exit 2
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
puts "report_clock: reading $::env(CLOCK_DB) at $corner"
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(VOQM_SDC)
source [file join [file dirname [info script]] .. flow scan_enable.tcl]
source $kit/setRC.tcl

# Estimate or extract the wires
if {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT) eq "1"} {
  puts "report_clock: extracting the routed wires"
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  set spef [file join [file dirname $::env(CLOCK_DB)] clock_report.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Return the middle of the early and late rising arrival at a clock pin
proc middle_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Find the registers on port paths
# Clock ports and scan_en are left out, since scan_en reaches every flop.
set skipped [get_ports {tm_clk fab_clk scan_en}]
set inputs {}
foreach port [all_inputs] {
  if {$port ni $skipped} {
    lappend inputs $port
  }
}
set port_clock_pins {}
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $clock_pin is_register_clock]} {
      lappend port_clock_pins $clock_pin
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    lappend port_clock_pins $pin
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]
puts "report_clock: [llength $port_clock_pins] register clock pins on port paths"

# Report each clock's registers and its port registers
set failures 0
foreach clock {tm_clk fab_clk} {
  set all_times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    lappend all_times [middle_arrival $pin]
  }
  if {![llength $all_times]} {
    puts "report_clock: FAIL: no registers on $clock"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
  puts [format "report_clock: %-7s %6d registers, insertion %.1f to %.1f ps, mean %.1f ps" $clock \
    [llength $all_times] [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times] $mean]

  set port_times {}
  foreach pin $port_clock_pins {
    if {$clock in [lmap item [get_property $pin clocks] {get_property $item name}]} {
      lappend port_times [middle_arrival $pin]
    }
  }
  if {![llength $port_times]} {
    puts "report_clock: FAIL: no port registers on $clock"
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$port_times]
  set high [tcl::mathfunc::max {*}$port_times]
  set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
  set farthest [expr {max($high - $mean, $mean - $low)}]
  puts [format "report_clock: %-7s %6d port registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, farthest from the register mean %.1f ps" \
    $clock [llength $port_times] $low $high $port_mean [expr {$high - $low}] $farthest]
}

# Report each macro's clock lead over the tm_clk registers that feed it, and its input hold
# Fab_clk registers that reach a macro through the grant FIFO's read mux are left out.
set macros 0
set leads {}
set hold_slacks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  incr macros
  set clock_pins {}
  set data_pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend data_pins $pin
    }
  }
  set feeding {}
  foreach start [get_fanin -to $data_pins -flat -startpoints_only] {
    if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
      continue
    }
    if {"tm_clk" ni [lmap item [get_property $start clocks] {get_property $item name}]} {
      continue
    }
    lappend feeding [middle_arrival $start]
  }
  if {![llength $clock_pins] || ![llength $feeding]} {
    puts "report_clock: FAIL: macro [get_full_name $cell] has no clock pin or no feeding register"
    incr failures
    continue
  }
  set feeding_mean [expr {[tcl::mathop::+ {*}$feeding] / [llength $feeding]}]
  set hold_slack [tcl::mathfunc::min {*}[lmap pin $data_pins {get_property $pin slack_min}]]
  lappend hold_slacks $hold_slack
  foreach pin $clock_pins {
    set lead [expr {$feeding_mean - [middle_arrival $pin]}]
    lappend leads $lead
    puts [format "report_clock: macro %-48s %-5s %6.1f ps, %4d feeding registers at %6.1f ps, lead %5.1f ps, input hold slack %6.1f ps" \
      [get_full_name $cell] [get_property $pin lib_pin_name] [middle_arrival $pin] [llength $feeding] $feeding_mean $lead $hold_slack]
  }
}
if {$macros == 0} {
  puts "report_clock: FAIL: no macros found"
  incr failures
} else {
  puts [format "report_clock: macro clock lead over the feeding registers %.1f to %.1f ps at %d pins of %d macros" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads] $macros]
  puts [format "report_clock: macro input hold slack %.1f to %.1f ps at %s" \
    [tcl::mathfunc::min {*}$hold_slacks] [tcl::mathfunc::max {*}$hold_slacks] $corner]
}

report_clock_skew
if {$failures} {
  puts "report_clock: FAIL: $failures clock or macro report(s) incomplete"
  exit 1
}
puts "report_clock: done"
