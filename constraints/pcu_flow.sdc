# Possumhaw-PCU implementation constraints

# This is the functional mode with scan_mode and scan_en left free, so that the
# flow also times the shift paths and repairs their hold.
source constraints/clocks_func.sdc
source constraints/environment.sdc
source constraints/ports_func.sdc

# Scan enable and scan mode change only while the tester's 10 ns clock runs,
# so their paths get 10 ns for setup (ten core or five control periods), with
# hold back at the launch edge. Both shifts count capture periods (-end).
# The signed-off modes hold both pins by case analysis instead.
set scan_controls [get_ports {scan_en scan_mode}]
set_multicycle_path 10 -setup -end -from $scan_controls -to [get_clocks clk_core]
set_multicycle_path 9 -hold -end -from $scan_controls -to [get_clocks clk_core]
set_multicycle_path 5 -setup -end -from $scan_controls -to [get_clocks clk_ctrl]
set_multicycle_path 4 -hold -end -from $scan_controls -to [get_clocks clk_ctrl]

# The scan pins stand together on the north edge, up to 130 um from the
# first flop of a chain. Global routing's estimate of that wire and of the
# tree left a chain head 33 ps less hold slack at FF after routing than
# before, so the flow repairs the hold of these paths 30 ps early. The
# signed-off modes keep the budget of 0.
set_input_delay {*}$core_clock -min -30 [get_ports {scan_in[*]}]
