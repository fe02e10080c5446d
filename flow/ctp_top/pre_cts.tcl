# PARTITION CLOCK PINS
# The partitions are clocked by their own trunk (clock_trunk.tcl), built after the tree, so the
# tree builder sees only the top's own registers, gates and SRAMs.
set block [ord::get_db_block]
set partition_clock [odb::dbNet_create $block clk_partitions]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctp_quad"} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $partition_clock
  }
}
