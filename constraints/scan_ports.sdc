# Scan ports

# Chains 0 to 13 on tm_clk
set tm_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                           scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set tm_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                            scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$tm_outside -max 350 $tm_scan_in
set_input_delay {*}$tm_outside -min 0 $tm_scan_in
set_output_delay {*}$tm_outside -max 350 $tm_scan_out
set_output_delay {*}$tm_outside -min 0 $tm_scan_out

# Chains 14 and 15 on fab_clk
set fab_scan_in [get_ports {scan_in[14] scan_in[15]}]
set fab_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$fab_outside -max 350 $fab_scan_in
set_input_delay {*}$fab_outside -min 0 $fab_scan_in
set_output_delay {*}$fab_outside -max 350 $fab_scan_out
set_output_delay {*}$fab_outside -min 0 $fab_scan_out

# Scan enable reaches both domains
set_input_delay {*}$tm_outside -max 350 -add_delay [get_ports scan_en]
set_input_delay {*}$tm_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -max 350 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_en]
