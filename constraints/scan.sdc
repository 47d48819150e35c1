# Scan ports in functional mode, on the core clock

set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 471 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs

set_output_delay {*}$core_clock -max 471 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
