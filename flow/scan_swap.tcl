# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan swap: no net scan_en"
}

# Replace each DFFHQN by the SDFH of the same drive and threshold
# The two masters differ in pins, so swapMaster refuses them: the flop is rebuilt in place
# under its own name, with SE on scan_en and SI on its own output until chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "scan swap: no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_loop"]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Every flop must now be a scan flop
set left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF|^DHL|^DLL} $master_name]} {
    incr left
    puts "scan swap: [$inst getName] ($master_name) has no scan twin"
  }
}
if {$left} {
  utl::error FLW 903 "scan swap: $left flops left without scan"
}
puts "scan swap: $swapped flops swapped to scan flops"

# Read the constraints again
# Rebuilding a flop drops every exception that named it, such as the Gray-pointer bounds.
read_sdc $::env(VOQM_SDC)
source [file join $::env(FLOW_SCRIPTS) scan_enable.tcl]
