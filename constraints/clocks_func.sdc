# Functional clocks

# Both clocks come from the chip's clock generator with aligned rising edges,
# so the crossings between them are timed as synchronous paths.
create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_clock -name clk_ctrl -period 1882.352 [get_ports clk_ctrl]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The integration notes (Clocks) let the chip deliver either clock up to
# 80 ps before or after the other at an instance. A path between the two
# clocks therefore gets that offset on top of the common uncertainty, for
# setup and for hold, in both directions. An inter-clock uncertainty
# replaces the common one on those paths, so each figure is the sum.
foreach {launch capture} {clk_core clk_ctrl clk_ctrl clk_core} {
  set_clock_uncertainty -setup [expr {28 + 80}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {8 + 80}] -from [get_clocks $launch] -to [get_clocks $capture]
}
