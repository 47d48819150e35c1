# Functional clocks

# Both clocks come from the chip's clock generator with aligned rising edges,
# so the crossings between them are timed as ordinary synchronous paths.
create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_clock -name clk_ctrl -period 1882.352 [get_ports clk_ctrl]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
