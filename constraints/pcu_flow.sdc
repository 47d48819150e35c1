# Possumhaw-PCU implementation constraints

# This is the functional mode with scan_mode and scan_en left free, so that the
# flow also times the shift paths and repairs their hold.
source constraints/clocks_func.sdc
source constraints/environment.sdc
source constraints/ports_func.sdc

# Scan enable and scan mode change only while the tester's 10 ns clock runs,
# so their paths get ten core periods for setup, with hold at the launch edge.
# The signed-off modes hold both pins by case analysis instead.
set_multicycle_path 10 -setup -from [get_ports {scan_en scan_mode}]
set_multicycle_path 9 -hold -from [get_ports {scan_en scan_mode}]
