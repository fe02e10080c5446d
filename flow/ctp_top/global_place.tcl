source $::env(TOP_SCRIPTS)/read_registers.tcl

# The chains follow the final register positions, so they are stitched last.
source $::env(PROJECT_SCRIPTS)/scan_stitch.tcl
