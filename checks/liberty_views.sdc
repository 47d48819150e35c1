# Possumhaw-PCU constraints for the Liberty views

# The functional clocks without uncertainty, since the top adds its own.
source constraints/clocks_func.sdc
set_clock_uncertainty 0 [all_clocks]

# Hold the test pins at their functional values.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional mode, so every flop captures its data input.
set_case_analysis 0 [get_ports scan_en]

# There are no derates, drivers or loads. A driver on a clock port would be
# counted into every arc. The top derates the view's delay arcs as it does a
# cell's, but not its setup and hold arcs.
