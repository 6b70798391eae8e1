# Setup slack by path class

foreach name {KIT_PLATFORM CLASS_DB VOQM_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "classes: FAIL: $name is not set"
    exit 2
  }
}
set kit $::env(KIT_PLATFORM)

# Read the corner's cells, the macros and the layout
set corner [expr {[info exists ::env(CLASS_CORNER)] ? $::env(CLASS_CORNER) : "SS"}]
set libraries [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]
if {[llength $libraries] != 10} {
  puts "classes: FAIL: [llength $libraries] $corner libraries found, 10 expected"
  exit 2
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
puts "classes: reading $::env(CLASS_DB)"
read_db $::env(CLASS_DB)
if {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VOQM_SDC)
source $kit/setRC.tcl

# Extract the routed wires, or estimate them from the global routes or from placement
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  puts "classes: extracting the routed wires"
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $::env(CLASS_SPEF)
  read_spef $::env(CLASS_SPEF)
} elseif {[info exists ::env(CLASS_GLOBAL_ROUTE)] && $::env(CLASS_GLOBAL_ROUTE) eq "1"} {
  puts "classes: wires from the global routes, routed again as the flow routes them"
  # Give the kit's routing script the layers of the layout settings
  set ::env(MIN_ROUTING_LAYER) M2
  set ::env(MAX_ROUTING_LAYER) M7
  set ::env(MIN_CLK_ROUTING_LAYER) M4
  source $kit/fastroute.tcl
  source [file join [file dirname [info script]] .. flow global_route_setup.tcl]
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Name the class of an endpoint
# Ports and fab_clk go first, then the tm_clk units by instance name. In the state banks the
# register names start with their stage, so u_ is the update stage, whose loop is judged apart.
set class_patterns {
  {map_lookup    {^u_(enq|grant)_map\.}}
  {update_loop   {^g_bank\[[0-9]+\]\.u_bank\.u_}}
  {bank_other    {^g_bank\[}}
  {intake        {^u_intake\.}}
  {binder        {^u_binder\.}}
  {grant         {^u_grant\.}}
  {request       {^u_request\.}}
  {drain         {^u_drain\.}}
  {counters      {^u_counters\.}}
  {command_queue {^u_(enq|deq)_queue\.}}
}
set class_names {map_lookup update_loop bank_other intake binder grant request drain counters command_queue
                 macro_inputs tm_other fab_clk outputs}

proc plain_name {object} {
  string map {\\ ""} [get_full_name $object]
}

proc endpoint_class {pin fab_pins} {
  global class_patterns
  if {[dict exists $fab_pins [get_full_name $pin]]} {
    return fab_clk
  }
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  if {[string match fake* $master]} {
    return macro_inputs
  }
  set name [plain_name $instance]
  foreach entry $class_patterns {
    if {[regexp [lindex $entry 1] $name]} {
      return [lindex $entry 0]
    }
  }
  return tm_other
}

# Collect the endpoints: register and macro data pins, and outputs
set fab_pins [dict create]
foreach pin [all_registers -clock fab_clk -data_pins] {
  dict set fab_pins [get_full_name $pin] 1
}
set endpoints [all_registers -data_pins]
foreach macro [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![string match *clk* [get_name $pin]] && $pin ni $endpoints} {
      lappend endpoints $pin
    }
  }
}

# Worst, total and failing count for each class
foreach class $class_names {
  dict set worst $class 1e30
  dict set total $class 0.0
  dict set failing $class 0
  dict set worst_pin $class ""
}
proc count_endpoint {class pin slack} {
  global worst total failing worst_pin
  if {$slack eq "" || $slack > 1e20} {
    return
  }
  if {$slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set worst_pin $class $pin
  }
  if {$slack < 0} {
    dict set total $class [expr {[dict get $total $class] + $slack}]
    dict incr failing $class
  }
}
foreach pin $endpoints {
  count_endpoint [endpoint_class $pin $fab_pins] $pin [get_property $pin slack_max]
}
foreach port [all_outputs] {
  count_endpoint outputs $port [get_property $port slack_max]
}

foreach class $class_names {
  set pin [dict get $worst_pin $class]
  if {$pin eq ""} {
    puts [format "class: %-14s no timed endpoint" $class]
    continue
  }
  puts [format "class: %-14s WNS %8.1f ps  TNS %9.3f ns  %5d failing  at %s" $class [dict get $worst $class] \
    [expr {[dict get $total $class] / 1000.0}] [dict get $failing $class] [plain_name $pin]]
}

# Paths from the inputs, which end in the classes above
set input_ports {}
foreach port [all_inputs] {
  if {[get_name $port] ni {tm_clk fab_clk}} {
    lappend input_ports $port
  }
}
set input_paths [find_timing_paths -from $input_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max 0]
set input_worst 1e30
foreach path $input_paths {
  set input_worst [expr {min($input_worst, [get_property $path slack])}]
}
if {[llength $input_paths] == 0} {
  set input_path [find_timing_paths -from $input_ports -path_delay max -group_path_count 1]
  set input_worst [get_property [lindex $input_path 0] slack]
}
puts [format "class: %-14s WNS %8.1f ps  %5d failing endpoints reached from the inputs" inputs $input_worst \
  [llength $input_paths]]

# The update loop alone: from the update stage back into it
set update_registers {}
set update_pins {}
foreach register [all_registers -cells -clock tm_clk] {
  if {[regexp {^g_bank\[[0-9]+\]\.u_bank\.u_} [plain_name $register]]} {
    lappend update_registers $register
  }
}
foreach pin [all_registers -data_pins -clock tm_clk] {
  if {[regexp {^g_bank\[[0-9]+\]\.u_bank\.u_} [plain_name [get_cells -of_objects $pin]]]} {
    lappend update_pins $pin
  }
}
set loop_paths [find_timing_paths -from $update_registers -to $update_pins -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0]
set loop_path [find_timing_paths -from $update_registers -to $update_pins -path_delay max -group_path_count 1]
puts [format "class: %-14s WNS %8.1f ps  %5d failing endpoints from the update stage into itself" loop_proper \
  [get_property [lindex $loop_path 0] slack] [llength $loop_paths]]

# The byte count's own loop: forwarding mux, 20-bit add and threshold compare, from the byte
# count of the update stage back into it
set byte_registers {}
set byte_pins {}
foreach register $update_registers {
  if {[regexp {\.u_state\[([0-9]+)\]} [plain_name $register] -> bit] && $bit < 20} {
    lappend byte_registers $register
    lappend byte_pins [get_pins -of_objects $register -filter "name == D"]
  }
}
set byte_path [find_timing_paths -from $byte_registers -to $byte_pins -path_delay max -group_path_count 1]
puts [format "class: %-14s WNS %8.1f ps  from the byte count of the update stage back into it (%d bits)" byte_loop \
  [get_property [lindex $byte_path 0] slack] [llength $byte_pins]]
set byte_any_path [find_timing_paths -to $byte_pins -path_delay max -group_path_count 1]
puts [format "class: %-14s WNS %8.1f ps  into the byte count of the update stage, from %s" byte_count \
  [get_property [lindex $byte_any_path 0] slack] [plain_name [get_property [lindex $byte_any_path 0] startpoint]]]

# Map reads: from the map macros into the lookup's select registers
foreach map {u_enq_map u_grant_map} {
  set macros [get_cells -filter "ref_name =~ fake*" $map.*]
  set select_pins {}
  foreach pin [all_registers -data_pins -clock tm_clk] {
    if {[string match $map.select* [plain_name [get_cells -of_objects $pin]]]} {
      lappend select_pins $pin
    }
  }
  set map_path [find_timing_paths -from $macros -to $select_pins -path_delay max -group_path_count 1]
  puts [format "class: %-14s WNS %8.1f ps  from the macros into the select registers" ${map}_read \
    [get_property [lindex $map_path 0] slack]]
  lappend map_reads $macros $select_pins
}

# Each class's worst path, stage by stage
foreach class $class_names {
  set pin [dict get $worst_pin $class]
  if {$pin ne ""} {
    puts "\nclasses: worst path of $class"
    report_checks -to $pin -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}
puts "\nclasses: worst path from the inputs"
report_checks -from $input_ports -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
foreach {macros select_pins} $map_reads {
  puts "\nclasses: worst map read into the select registers"
  report_checks -from $macros -to $select_pins -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1
}
puts "\nclasses: worst path of the byte count's own loop"
report_checks -from $byte_registers -to $byte_pins -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1
puts "\nclasses: worst path of the update loop proper"
report_checks -from $update_registers -to $update_pins -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1

# Hold at the same corner
set hold_worst 1e30
set hold_failing 0
foreach pin [concat $endpoints [all_outputs]] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e20} {
    continue
  }
  set hold_worst [expr {min($hold_worst, $slack)}]
  if {$slack < 0} {
    incr hold_failing
  }
}
puts [format "class: %-14s WNS %8.1f ps  %5d failing endpoints (%s)" hold $hold_worst $hold_failing $corner]
