# Global route finish

# Repair setup to a wider margin
# Registers lost up to 30.7 ps of setup from global to detailed routing in
# the first pass (runs/electrical.rst), against the 10 ps margin of the
# repair at the tree. Buffers are kept, since removing them left one net
# with 95 loads there.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 30 -skip_buffer_removal -verbose
detailed_placement
global_route -end_incremental

# Repair slew and capacitance again after setup repair
# Routed slews came out 18 to 22% above the global-route estimate there, so
# SLEW_MARGIN and CAP_MARGIN keep that much below the limits.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
