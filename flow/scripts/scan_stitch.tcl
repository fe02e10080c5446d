set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc split_even {items parts} {
  set count [llength $items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $result
}

# The net on an instance pin, made when the pin has none
proc pin_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Past the port buffers: the net behind a chain of buffers that are a net's only load
proc buffered {net} {
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match *buf* [[$inst getMaster] getName]]} {
      break
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      break
    }
    set net $output
  }
  return $net
}

if {[odb::dbStringProperty_find $block scan_chain_lengths] ne "NULL"} {
  utl::error FLW 951 "The design already has scan chains."
}

# LEVEL
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctp_quad"} {
    lappend partitions $inst
  }
}

# SCAN FLOPS
# The order needs placed flops. Both levels place their pins in the floorplan, so ORFS skips
# the placement without pins, and the script must run after the full global placement.
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$unplaced > 0} {
  utl::error FLW 952 "$unplaced scan flops are not placed."
}
if {[llength $flops] < 2 * $chain_count} {
  utl::error FLW 953 "[llength $flops] scan flops are too few for $chain_count chains."
}

# SERPENTINE
# Each chain takes a vertical strip of equal flop count and runs up and down an even number
# of columns, so it begins and ends at the south edge, where the scan pins are.
set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
set width [expr {double([lindex $xs end] - [lindex $xs 0])}]
set height [expr {double([lindex $ys end] - [lindex $ys 0])}]
# This column width balances the length of the passes against the zigzag inside a column
set pitch [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
set columns [expr {max(2, 2 * round($width / $pitch / $chain_count / 2.0))}]

set chains {}
foreach strip [split_even [lsort -integer -index 1 $flops] $chain_count] {
  set chain {}
  set direction -increasing
  foreach column [split_even [lsort -integer -index 1 $strip] $columns] {
    foreach flop [lsort -integer $direction -index 2 $column] {
      lappend chain [lindex $flop 0]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  lappend chains $chain
}

# CHAIN ENDS
# A chain must not end on the first stage of a reset synchronizer. When one would, the
# nearest flop before it that is no first stage moves to the end.
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index >= 0 && [string match *stage1* [[lindex $chain $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 954 "A scan chain holds only synchronizer first stages."
  }
  if {$index != $last} {
    set flop [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  lappend ordered $chain
}
set chains $ordered

# SCAN ENABLE
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 955 "The design has no scan_en net."
}
set scan_enable [buffered [$scan_enable getNet]]

# STITCH
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    utl::error FLW 956 "The design has no port scan_in\[$index\]."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }

  # Through the partitions, from the last one's scan_out
  set passed 0
  while {1} {
    set net [buffered $net]
    set next ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "ctp_quad"
          && [[$iterm getMTerm] getName] eq "scan_in\[$index\]"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr passed
    if {$passed > [llength $partitions]} {
      utl::error FLW 957 "Scan chain $index loops through the partitions."
    }
    set net [pin_net $block [$next findITerm "scan_out\[$index\]"]]
  }
  if {$passed != [llength $partitions]} {
    utl::error FLW 962 "Scan chain $index passes $passed of [llength $partitions] partitions."
  }

  set chain [lindex $chains $index]
  set wire 0
  set previous ""
  foreach flop $chain {
    set shift_in [$flop findITerm SCD]
    set enable [$flop findITerm SCE]
    if {[$shift_in getNet] ne "NULL" || [$enable getNet] ne "NULL"} {
      utl::error FLW 958 "[$flop getName] has its scan pins connected already."
    }
    $enable connect $scan_enable
    $shift_in connect $net
    set net [pin_net $block [$flop findITerm Q]]
    if {$previous ne ""} {
      set wire [expr {$wire + abs([lindex [$flop getLocation] 0] - [lindex [$previous getLocation] 0])
                              + abs([lindex [$flop getLocation] 1] - [lindex [$previous getLocation] 1])}]
    }
    set previous $flop
  }

  # The tie cell that held scan_out goes
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    utl::error FLW 956 "The design has no port scan_out\[$index\]."
  }
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    set drivers [$tie_net getITerms]
    if {[llength $drivers] != 1 || [llength [$tie_net getBTerms]] != 0} {
      utl::error FLW 959 "scan_out\[$index\] shares its net with other pins."
    }
    set tie [[lindex $drivers 0] getInst]
    set pins {}
    foreach mterm [[$tie getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pins [$mterm getIoType]
      }
    }
    if {$pins ne "OUTPUT"} {
      utl::error FLW 959 "scan_out\[$index\] is driven by [$tie getName], which is no tie cell."
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  # The last flop's output also feeds its own logic, so the port gets a buffer of its own.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer_$index"]
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm X] connect $port_net
  $port connect $port_net

  lappend lengths [llength $chain]
  utl::info FLW 960 [format "Scan chain %d: %d flops, %.0f um between flops, %s to %s." $index [llength $chain] \
    [expr {double($wire) / $dbu}] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# Chain lengths stay with the design for the shift simulation
odb::dbStringProperty_create $block scan_chain_lengths $lengths
utl::info FLW 961 "Stitched $chain_count scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops\
  ([llength $flops] in all, $columns columns each, [llength $partitions] partitions ahead)."
