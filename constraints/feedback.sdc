# Feedback stream, west in and east out

set fb_inputs [get_ports {fb_in_valid fb_in_data[*]}]
set_input_delay {*}$core_clock -max 423 $fb_inputs
set_input_delay {*}$core_clock -min 0 $fb_inputs

set fb_outputs [get_ports {fb_out_valid fb_out_data[*]}]
set_output_delay {*}$core_clock -max 517 $fb_outputs
set_output_delay {*}$core_clock -min 0 $fb_outputs
