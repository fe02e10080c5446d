read_db $::env(ODB)

# Fill and decoupling cells have no signal pins and take no part in timing.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] eq "SIGNAL"} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
