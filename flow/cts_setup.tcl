# Before the clock tree

# Price clock wires on M5
# The platform's clock wire value has 2.7 times the resistance of M5, where the trunks run.
set_wire_rc -clock -layer M5

# Take the macro clock pins off the tree
# The tree is balanced over the registers alone, and the macros join it afterwards on
# taps that are earlier than the registers.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts setup: [llength $::macro_clock_pins] macro clock pins taken off the tree"
if {[llength $::macro_clock_pins] == 0} {
  utl::error FLW 941 "cts setup: no macro clock pins found"
}
