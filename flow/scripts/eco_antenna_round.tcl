# ANTENNA ROUND OF AN ECO
# Run in the ECO variant's environment after eco.tcl has written 6_0_eco_routed.odb with antenna
# violations left (ECO_ANTENNA_SESSION). Places the diodes and routes them in this session, then
# fills and writes 6_1_fill.odb and 6_1_fill.sdc as the round would have.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
log_cmd read_sdc $::env(RESULTS_DIR)/6_0_eco_routed.sdc

set block [ord::get_db_block]
source $::env(PROJECT_SCRIPTS)/eco_state.tcl
source $::env(PROJECT_SCRIPTS)/eco_route.tcl
record_start_state

set route_args [eco_route_args]
source $::env(ECO_ANTENNA_TCL)
eco_finish
