# REBUFFER CHAINS
# repair_timing can string dozens of single-drive rebuffer cells along one side path and then
# fail on that path (26 in a row on the event builder's stage_valid at the top). Every rebuffer
# that drives or is driven by another one over a net with no other load is taken out again, and
# setup is repaired once more without new buffers.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
        && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      lappend chained [$inst getName] [[[lindex $loads 0] getInst] getName]
    }
  }
}
set chained [lsort -unique $chained]
utl::info FLW 970 "Rebuffer cells in chains: [llength $chained]"

# remove_buffers without names would strip every buffer, the clock tree too.
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -repair_tns 100 -verbose
  detailed_placement
}
global_connect
