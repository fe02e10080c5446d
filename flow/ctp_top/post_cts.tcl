source $::env(PROJECT_SCRIPTS)/clock_fanout.tcl
source $::env(TOP_SCRIPTS)/clock_taps.tcl
source $::env(TOP_SCRIPTS)/clock_trunk.tcl
source $::env(PROJECT_SCRIPTS)/post_cts.tcl
