# Crossings between tm_clk and fab_clk

# No hold between the clocks
# The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer,
# a Gray-pointer FIFO or a held bus with a synchronized request and acknowledge, so
# hold between the clocks is meaningless and the setup check is replaced by a bound.
set_false_path -hold -from [get_clocks tm_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks tm_clk]

# Held buses, FIFO storage and synchronizer inputs at the destination period
# A held bus (configuration, counter snapshot) and a FIFO entry are stable for at least
# two destination cycles before they are read, and a synchronizer's first stage has two
# cycles to resolve, so one destination period bounds the skew between the bits.
set_max_delay $tm_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks tm_clk]
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks tm_clk] -to [get_clocks fab_clk]

# Find registers by name
# Pointer registers carry gray in their names and synchronizer instances start with
# u_sync. A synchronizer of a pointer (u_sync_wr_gray) is not a pointer itself.
proc voqm_registers {pattern {except ""}} {
  set found {}
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[string match $pattern $name] && ($except eq "" || ![string match $except $name])} {
      lappend found $register
    }
  }
  return $found
}
set gray_pointers [voqm_registers {*gray*} {*u_sync*}]
set synchronizers [voqm_registers {*u_sync*}]

# Gray pointers at 800 ps in both directions
# A pointer bit that arrives later than one period of the faster clock can be sampled a
# cycle apart from its neighbour, and a tm_clk to fab_clk pointer can then be misread.
# The bound is the functional tm_clk period (870 ps) less 70 ps of skew margin, and shift
# mode keeps it.
set_max_delay 800 -ignore_clock_latency -from $gray_pointers -to $synchronizers
