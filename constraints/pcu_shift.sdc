# Possumhaw-PCU scan shift mode

# The tester drives both clock ports from one 100 MHz source.
create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_ctrl}]
set_clock_uncertainty -setup 28 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Scan mode is asserted for the whole test.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is high while shifting, so every chain flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

# Every port has 30% of the shift period outside the block.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]

set shift_inputs [get_ports -filter "direction == input" {fb_in_* res_* csr_* scan_*}]
set_input_delay {*}$scan_clock -max 3000 $shift_inputs
set_input_delay {*}$scan_clock -min 0 $shift_inputs

set_output_delay {*}$scan_clock -max 3000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]

source constraints/reset.sdc
