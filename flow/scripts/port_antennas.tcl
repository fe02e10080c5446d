# ANTENNA CELLS AT THE PARTITION EDGE
# The partition's abstract carries no antenna values, so at the top a wire that crosses its edge is
# checked without the gate or the driver on the other side, and can break the antenna rule in the
# assembled GDS while each level's own check passes. A diode cell goes on each such net, before
# global routing:
# - in the partition, beside the first cell on each signal input (the gate that the top's wire
#   reaches);
# - at the top, beside each gate that a partition output drives.
# The cells are then legalized and joined to the supplies.
set block [ord::get_db_block]
set db [ord::get_db]
set diode [$db findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  utl::error FLW 990 "No sg13g2_antennanp in the libraries."
}

proc add_diode {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

# The gate inputs on a net, skipping hardened blocks and macros
proc gate_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
      lappend found $iterm
    }
  }
  return $found
}

set added 0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctp_quad"} {
    lappend partitions $inst
  }
}

if {[llength $partitions] == 0} {
  # PARTITION: one diode for each signal input port, beside its first gate
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set gates [gate_inputs $net]
    if {[llength $gates] == 0} {
      continue
    }
    lassign [[[lindex $gates 0] getInst] getLocation] x y
    add_diode $block $diode $net $x $y "port_antenna_[incr added]"
  }
} else {
  # TOP: one diode beside each gate that a partition output drives
  foreach partition $partitions {
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach gate [gate_inputs $net] {
        lassign [[$gate getInst] getLocation] x y
        add_diode $block $diode $net $x $y "port_antenna_[incr added]"
      }
    }
  }
}
utl::info FLW 991 "Antenna cells at the partition edge: $added"
if {$added == 0} {
  utl::error FLW 992 "No net crosses the partition edge: the antenna cells found nothing to protect."
}
detailed_placement
global_connect
check_placement -verbose
