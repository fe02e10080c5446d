read_db $::env(TOP_ODB)
set block [ord::get_db_block]

# The third partition copy from the west loses every connection, as if the top had left it out.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctp_quad"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4} {
  puts "unconnected_partition: the top holds [llength $partitions] partition copies, not 4"
  exit 1
}
set inst [lindex $partitions 2 1]
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
}
puts "[$inst getName] disconnected"

file mkdir [file dirname $::env(BROKEN_NETLIST)]
write_verilog $::env(BROKEN_NETLIST)
