# Memory map table

foreach name {TABLE_DB TABLE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "memory_map: $name is not set"
  }
}
read_db $::env(TABLE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Word layouts, low bit first
set map_word "four 16-bit entries (entry n at bits 16n+15:16n) each with spare 0 epoch 4:1 queue 14:5 valid 15"
set state_word "one queue: bytes 19:0 packets 30:20 balance 46:31 age 48:47 reported 49 bound 50 unsent 51 poison 52 epoch 56:53 check 62:57 parity 63"
set reverse_word "four 16-bit entries (entry n at bits 16n+15:16n) each with zero 1:0 pair 14:2 valid 15"

# Address each macro by its place in the hierarchy
# A map copy takes its macro from pair bits 2:0, its row from 12:5 and its entry from 4:3.
# Each of the eight state banks holds one macro and takes queue bits 2:0. The reverse map
# holds four queues a row.
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_enq_map\.g_macro\[(\d+)\]\.u_sram\.u_macro$} $name -> macro]} {
    set row [list 0 $macro {enqueue map} $macro "pair\[2:0\] = $macro" {pair[12:5]} {pair[4:3]} $map_word]
  } elseif {[regexp {^u_grant_map\.g_macro\[(\d+)\]\.u_sram\.u_macro$} $name -> macro]} {
    set row [list 1 $macro {grant map} $macro "pair\[2:0\] = $macro" {pair[12:5]} {pair[4:3]} $map_word]
  } elseif {[regexp {^g_bank\[(\d+)\]\.u_bank\.g_macro\[(\d+)\]\.u_sram\.u_macro$} $name -> bank macro]} {
    if {$macro != 0} {
      error "memory_map: bank $bank holds more than one macro, which only a build with four banks does"
    }
    set row [list 2 $bank {queue state} $bank "queue\[2:0\] = $bank" {queue[9:3]} none $state_word]
  } elseif {$name eq "u_drain.u_sram.u_macro"} {
    set row [list 3 0 {reverse map} - {every queue} {queue[9:2]} {queue[1:0]} $reverse_word]
  } else {
    error "memory_map: no address for macro $name ($master)"
  }
  set box [$inst getBBox]
  lappend rows [concat $row [list $name $master [format %.3f [expr {double([$box xMin]) / $micron}]] \
    [format %.3f [expr {double([$box yMin]) / $micron}]] [$inst getOrient]]]
}
if {[llength $rows] != 25} {
  error "memory_map: [llength $rows] macros found, 25 expected"
}

# Write the table
set output [open $::env(TABLE_OUT) w]
puts $output "# Memory map of voqm, written by scripts/memory_map.tcl from the ECO database (make handoff)"
puts $output "instance,macro,copy,bank,selected_by,row_bits,entry_bits,word,x_um,y_um,orientation"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row group order copy bank select row_bits entry_bits word name master x y orientation
  puts $output [join [list $name $master $copy $bank $select $row_bits $entry_bits $word $x $y $orientation] ,]
}
close $output
puts "memory_map: [llength $rows] macros written to $::env(TABLE_OUT)"
