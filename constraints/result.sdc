# Result stream, south

set_input_delay {*}$core_clock -max 471 [get_ports res_tready]
set_input_delay {*}$core_clock -min 0 [get_ports res_tready]

set res_outputs [get_ports {res_tdata[*] res_tvalid res_tlast res_tuser[*]}]
set_output_delay {*}$core_clock -max 471 $res_outputs
set_output_delay {*}$core_clock -min 0 $res_outputs
