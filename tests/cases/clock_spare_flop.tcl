read_db $::env(CHAIN_ODB)
unset ::env(CHAIN_ODB)
set block [ord::get_db_block]

# One spare flop's clock pin moves from its low tie to the clock net of a chained flop, so it no
# longer counts as a spare and the chains no longer hold every clocked scan flop
set clock_net "NULL"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set clock [$inst findITerm CLK]
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]
      && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set clock_net [$clock getNet]
    break
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $clock_net
    puts "[$inst getName] is clocked by [$clock_net getName]"
    break
  }
}
source scripts/check_top_chains.tcl
