# Possumhaw-PCU functional mode

source constraints/clocks_func.sdc

# Hold the test pins at their functional values.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional mode, so every flop captures its data input.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/ports_func.sdc
