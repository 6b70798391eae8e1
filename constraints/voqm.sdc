# Juazeiro-VOQM constraints

# Select mode (func or shift)
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set voqm_mode $::env(SIGNOFF_MODE)
} else {
  set voqm_mode func
}
if {$voqm_mode eq "shift"} {
  set tm_period 10000
  set fab_period 10000
} else {
  set tm_period 870
  set fab_period 1250
}

# Clocks
create_clock -name tm_clk -period $tm_period [get_ports tm_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
# Synthesis margin
# Placement came out about 50 ps later than synthesis estimated on the bank update loop,
# where synthesis had built ripple adders, so synthesis alone aims 60 ps short of each period.
if {[info exists ::env(VOQM_SYNTHESIS)] && $::env(VOQM_SYNTHESIS) eq "1"} {
  set synth_margin 60
} else {
  set synth_margin 0
}
set_clock_uncertainty -setup [expr {26 + $synth_margin}] [get_clocks tm_clk]
set_clock_uncertainty -setup [expr {38 + $synth_margin}] [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {tm_clk fab_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {tm_clk fab_clk}]
}

# Scan enable
# Hold scan_en by mode at sign-off. The layout flow sets VOQM_SCAN_FREE to leave it
# free, so that the shift paths through the scan muxes also get hold repair.
if {![info exists ::env(VOQM_SCAN_FREE)] || $::env(VOQM_SCAN_FREE) ne "1"} {
  if {$voqm_mode eq "shift"} {
    # Shift mode holds the scan muxes on their scan inputs and the clock gates open
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # Functional mode never shifts
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tm_outside [at_mean_arrival tm_clk]
set fab_outside [at_mean_arrival fab_clk]

# Packet buffer controller, tm_clk
set packet_inputs [get_ports {desc_valid desc_data[*] enq_ready deq_ready}]
set packet_outputs [get_ports {desc_ready enq_valid enq_data[*] deq_valid deq_data[*]}]
set_input_delay {*}$tm_outside -max 350 $packet_inputs
set_input_delay {*}$tm_outside -min 0 $packet_inputs
set_output_delay {*}$tm_outside -max 350 $packet_outputs
set_output_delay {*}$tm_outside -min 0 $packet_outputs

# Fabric credit link, fab_clk
set link_inputs [get_ports {fab_grant_valid fab_grant_data[*] fab_req_credit}]
set link_outputs [get_ports {fab_grant_credit fab_req_valid fab_req_data[*]}]
set_input_delay {*}$fab_outside -max 480 $link_inputs
set_input_delay {*}$fab_outside -min 0 $link_inputs
set_output_delay {*}$fab_outside -max 480 $link_outputs
set_output_delay {*}$fab_outside -min 0 $link_outputs

# AHB-Lite, fab_clk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab_outside -max 625 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 625 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Resets, each against its own clock
# fab_rst_n is shared with the fabric's end of the link, so it takes the link's budget.
set_input_delay {*}$tm_outside -max 350 [get_ports tm_rst_n]
set_input_delay {*}$tm_outside -min 0 [get_ports tm_rst_n]
set_input_delay {*}$fab_outside -max 480 [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]

# Scan chains 0 to 13 on tm_clk, 14 and 15 on fab_clk
set tm_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                           scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set tm_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                            scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set fab_scan_in [get_ports {scan_in[14] scan_in[15]}]
set fab_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$tm_outside -max 350 $tm_scan_in
set_input_delay {*}$tm_outside -min 0 $tm_scan_in
set_output_delay {*}$tm_outside -max 350 $tm_scan_out
set_output_delay {*}$tm_outside -min 0 $tm_scan_out
set_input_delay {*}$fab_outside -max 350 $fab_scan_in
set_input_delay {*}$fab_outside -min 0 $fab_scan_in
set_output_delay {*}$fab_outside -max 350 $fab_scan_out
set_output_delay {*}$fab_outside -min 0 $fab_scan_out

# Scan enable reaches both domains
set_input_delay {*}$tm_outside -max 350 -add_delay [get_ports scan_en]
set_input_delay {*}$tm_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -max 350 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM views
# The SRAM macros have a typical Liberty view only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Crossings between tm_clk and fab_clk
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
# The bound is the tm_clk period less 70 ps of skew margin.
set_max_delay 800 -ignore_clock_latency -from $gray_pointers -to $synchronizers
