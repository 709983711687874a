# Parasitics of the routed tile for the hold ECO, in a session of their own,
# because extraction drops the router's min-area patches from the database
# in memory.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_detail.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_detail.spef
