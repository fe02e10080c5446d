read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

switch $::env(DEFECT) {
  sram {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        puts "[$inst getName] turned to R180"
        break
      }
    }
  }
  pin {
    set die [$block getDieArea]
    set micron [$block getDbUnitsPerMicron]
    place_pin -pin_name rdo_valid -layer Metal3 -pin_size {1.0 0.2} -force_to_die_boundary \
      -location [list [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / 2.0 / $micron}]]
    puts "rdo_valid moved to the east edge"
  }
  chain {
    foreach inst [$block getInsts] {
      set shift_in [$inst findITerm SCD]
      if {$shift_in ne "NULL" && [$shift_in getNet] ne "NULL"} {
        $shift_in disconnect
        puts "[$inst getName] taken off its scan chain"
        break
      }
    }
  }
  default {
    error "unknown defect $::env(DEFECT)"
  }
}

file mkdir [file dirname $::env(BROKEN_ODB)]
write_db $::env(BROKEN_ODB)
