# tm_clk ports

set tm_outside [at_mean_arrival tm_clk]

# Packet buffer controller
set packet_inputs [get_ports {desc_valid desc_data[*] enq_ready deq_ready}]
set packet_outputs [get_ports {desc_ready enq_valid enq_data[*] deq_valid deq_data[*]}]
set_input_delay {*}$tm_outside -max 350 $packet_inputs
set_input_delay {*}$tm_outside -min 0 $packet_inputs
set_output_delay {*}$tm_outside -max 350 $packet_outputs
set_output_delay {*}$tm_outside -min 0 $packet_outputs

# Reset
set_input_delay {*}$tm_outside -max 350 [get_ports tm_rst_n]
set_input_delay {*}$tm_outside -min 0 [get_ports tm_rst_n]
