read_db $::env(CHAIN_ODB)
unset ::env(CHAIN_ODB)
set block [ord::get_db_block]

# One flop loses its shift input, so its chain stops at the flop before it
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set shift_in [$inst findITerm SCD]
  if {$shift_in eq "NULL" || [$shift_in getNet] eq "NULL"} {
    continue
  }
  $shift_in disconnect
  puts "[$inst getName] has no shift input"
  break
}
source scripts/check_top_chains.tcl
