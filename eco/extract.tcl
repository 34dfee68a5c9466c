# Parasitics of the routed ECO database, for the timing repair that follows in a session of its own. This session
# writes no database, because extraction drops the router's patches from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_route.odb 6_1_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_route.spef
