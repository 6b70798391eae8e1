# Pin order table

foreach name {TABLE_DB TABLE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "pin_order: $name is not set"
  }
}
read_db $::env(TABLE_DB)
source flow/notch.tcl
set block [ord::get_db_block]
lassign [lmap value [notch_box] {to_microns $value}] notch_x0 notch_y0

# Interfaces by port name, first match wins
set interfaces {
  desc_*      {descriptor in}
  enq_*       {enqueue command out}
  deq_*       {dequeue command out}
  fab_grant_* {fabric credit link}
  fab_req_*   {fabric credit link}
  ahb_*       {AHB-Lite}
  scan_*      {scan}
  tm_clk      {tm_clk clock and reset}
  tm_rst_n    {tm_clk clock and reset}
  fab_clk     {fab_clk clock and reset}
  fab_rst_n   {fab_clk clock and reset}
}

# Place each signal port on its edge
# Edges are taken counter-clockwise from the south-west corner, and so is the order along each.
set rows {}
set tolerance 0.001
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set interface ""
  foreach {pattern label} $interfaces {
    if {[string match $pattern $name]} {
      set interface $label
      break
    }
  }
  if {$interface eq ""} {
    error "pin_order: no interface for port $name"
  }
  set pins [$term getBPins]
  set boxes [expr {[llength $pins] == 1 ? [[lindex $pins 0] getBoxes] : {}}]
  if {[llength $boxes] != 1} {
    error "pin_order: port $name has [llength $pins] pins and [llength $boxes] shapes, one of each expected"
  }
  set box [lindex $boxes 0]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {to_microns $value}] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {abs($y0) < $tolerance} {
    lappend rows [list 0 $x south]
  } elseif {abs($y1 - $notch_y0) < $tolerance && $x0 >= $notch_x0} {
    lappend rows [list 1 [expr {-$x}] {notch south}]
  } elseif {abs($x1 - $notch_x0) < $tolerance && $y0 >= $notch_y0} {
    lappend rows [list 2 $y {notch west}]
  } elseif {abs($x0) < $tolerance} {
    lappend rows [list 3 [expr {-$y}] west]
  } else {
    error "pin_order: port $name at ($x, $y) lies on no edge"
  }
  lset rows end [concat [lindex $rows end] [list $name [string tolower [$term getIoType]] $interface \
    [[$box getTechLayer] getName] [format %.3f $x] [format %.3f $y]]]
}

# Write the table
set output [open $::env(TABLE_OUT) w]
puts $output "# Pin order of voqm, written by scripts/pin_order.tcl from the ECO database (make handoff)"
puts $output "name,direction,interface,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 3 $rows]]] {
  lassign $row side position edge name direction interface layer x y
  puts $output [join [list $name $direction $interface $edge $layer $x $y] ,]
}
close $output
puts "pin_order: [llength $rows] ports written to $::env(TABLE_OUT)"
