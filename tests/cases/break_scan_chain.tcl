read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

proc scan_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] findMTerm SCD] ne "NULL"} {
      return [$driver getInst]
    }
  }
  return ""
}

# One flop takes its shift data from two flops back, so its chain loses a stage
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set previous [scan_driver [$inst findITerm SCD]]
  if {$previous eq ""} {
    continue
  }
  set skipped_from [scan_driver [$previous findITerm SCD]]
  if {$skipped_from eq ""} {
    continue
  }
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect [[$skipped_from findITerm Q] getNet]
  puts "[$inst getName] now shifts from [$skipped_from getName], past [$previous getName]"
  write_db $::env(BROKEN_ODB)
  exit
}
utl::error FLW 979 "No scan link to break in $::env(SCAN_ODB)."
