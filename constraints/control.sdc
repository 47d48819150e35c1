# AXI4-Lite and interrupt, north, on the control clock

set csr_inputs [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$ctrl_clock -max 753 $csr_inputs
set_input_delay {*}$ctrl_clock -min 0 $csr_inputs

set csr_outputs [get_ports -filter "direction == output" {csr_* irq}]
set_output_delay {*}$ctrl_clock -max 753 $csr_outputs
set_output_delay {*}$ctrl_clock -min 0 $csr_outputs
