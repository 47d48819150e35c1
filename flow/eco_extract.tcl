# Extraction for the change stage
#
# Runs in a session of its own and writes nothing but the SPEF, because
# extract_parasitics drops the router's patches from the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS_DIR)/5_route.spef
