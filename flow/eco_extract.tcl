# Extraction for the change stage
#
# Runs in a session of its own and writes nothing but the SPEF, because
# extract_parasitics drops the router's patches from the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Rename the control clock delay nets
# A net that shares its name with an instance loses its parasitics when the
# SPEF is read back, so the nets take the names that the change stage gives
# them before it reads this file.
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clk_ctrl_delay_([0-9]+)$} [$net getName] -> index]} {
    $net rename "clk_ctrl_delayed_$index"
  }
}

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS_DIR)/5_route.spef
