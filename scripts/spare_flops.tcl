# SPARE FLOPS
# The spare cell clusters (flow/scripts/spare_cells.tcl) hold a scan flop whose clock, data and scan
# pins are tied low; it stays out of the scan chains and is never clocked until a metal fix uses
# it. A flop counts as a spare only by both its name and its clock pin on a low tie cell's output.
proc is_spare_flop {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}
