read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The east partition moves so that the last channel is 60 um wide.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctp_quad"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set west [lindex $partitions end-1 1]
set east [lindex $partitions end 1]
set status [$east getPlacementStatus]
$east setPlacementStatus PLACED
$east setLocation [expr {[[$west getBBox] xMax] + 60 * $micron}] [lindex [$east getLocation] 1]
$east setPlacementStatus $status
puts "[$east getName] moved to x = [expr {[[$east getBBox] xMin] / double($micron)}] um"

file mkdir [file dirname $::env(BROKEN_ODB)]
write_db $::env(BROKEN_ODB)
