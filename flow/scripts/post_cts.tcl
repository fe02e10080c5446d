# REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which only exists once the tree
# is built, so the constraints are read again before the repair. The flow's own repair in the clock
# tree step is skipped for this reason.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
source $::env(PROJECT_SCRIPTS)/buffer_chains.tcl
check_placement -verbose
