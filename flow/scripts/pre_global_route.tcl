# BEFORE GLOBAL ROUTE
source $::env(PROJECT_SCRIPTS)/route_adjustment.tcl
source $::env(PROJECT_SCRIPTS)/port_antennas.tcl
