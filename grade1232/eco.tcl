# Setup repair on the routed database by threshold swaps alone. The L, R and SL cells share footprint and pins, so
# placement and wires stay as routed, and only the GDS is written again. The session loads the slow corner alone,
# because with both corners loaded the port budgets' mean clock arrival and the forwarded clocks' latency come out
# unlike sign-off's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
read_spef $::env(RESULTS_DIR)/eco_start.spef

# The constraints are read again as sign-off reads them, after the parasitics, so that the port budgets count from
# the mean clock arrival of this database.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns

# SWAP
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
