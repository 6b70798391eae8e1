# fab_clk ports

set fab_outside [at_mean_arrival fab_clk]

# Fabric credit link
set link_inputs [get_ports {fab_grant_valid fab_grant_data[*] fab_req_credit}]
set link_outputs [get_ports {fab_grant_credit fab_req_valid fab_req_data[*]}]
set_input_delay {*}$fab_outside -max 480 $link_inputs
set_input_delay {*}$fab_outside -min 0 $link_inputs
set_output_delay {*}$fab_outside -max 480 $link_outputs
set_output_delay {*}$fab_outside -min 0 $link_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab_outside -max 625 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 625 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Reset
# fab_rst_n is shared with the fabric's end of the link, so it takes the link's budget.
set_input_delay {*}$fab_outside -max 480 [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]
