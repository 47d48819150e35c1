# Asynchronous resets

# rst_core_n and rst_ctrl_n are asynchronous to every clock and reach only the
# asynchronous pins of the reset synchronisers. Bound the delay to them to half
# a core period so that an assertion reaches both synchronisers together, and
# drop the hold check, which means nothing for an asynchronous input.
set_max_delay 470 -ignore_clock_latency -from [get_ports {rst_core_n rst_ctrl_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]
