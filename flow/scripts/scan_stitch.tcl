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

# Past the port and link buffers: the net behind a chain of buffers that are a net's only load
proc buffered {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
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

# A net left without loads goes, with the buffers that drove only it
proc prune {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    if {![string match *buf* [[$driver getMaster] getName]]} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
      return
    }
    set net $input
  }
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

# PARTITION PORT FLOPS
# Every partition scan pin gets the nearest free top flop, so the partition's port budgets see a
# register and a short wire. The register file runs on the gated register clock and the reset
# synchronizer stages must keep their order, so neither is picked.
set picked [dict create]
if {[llength $partitions] > 0} {
  set candidates {}
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {![string match *u_register_file* $name] && ![string match *stage1* $name] && ![string match *stage2* $name]} {
      lappend candidates $flop
    }
  }
  set pins {}
  foreach partition $partitions {
    for {set index 0} {$index < $chain_count} {incr index} {
      foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        lappend pins [list [$partition getName] $name]
      }
    }
  }
  if {[llength $candidates] < [llength $pins]} {
    utl::error FLW 964 "[llength $candidates] scan flops are too few for [llength $pins] partition scan pins."
  }

  set pairs {}
  foreach pin $pins {
    set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach flop $candidates {
      lappend pairs [list [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}] $pin [lindex $flop 0]]
    }
  }
  set taken [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance pin flop
    if {![dict exists $picked $pin] && ![dict exists $taken $flop]} {
      dict set picked $pin $flop
      dict set taken $flop $distance
    }
  }
  set flops [lmap flop $flops {
    if {[dict exists $taken [lindex $flop 0]]} {
      continue
    }
    set flop
  }]

  set distances [dict values $taken]
  utl::info FLW 963 [format "Picked %d flops at the partition scan pins, %.1f um away at most, %.1f um on average." \
    [llength $distances] [expr {double([tcl::mathfunc::max {*}$distances]) / $dbu}] \
    [expr {double([tcl::mathop::+ {*}$distances]) / [llength $distances] / $dbu}]]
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
  set order {}
  while {1} {
    set net [buffered $net]
    if {$passed == 0} {
      set head $net
    }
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
    lappend order $next
    set net [pin_net $block [$next findITerm "scan_out\[$index\]"]]
  }
  if {$passed != [llength $partitions]} {
    utl::error FLW 962 "Scan chain $index passes $passed of [llength $partitions] partitions."
  }

  set chain [lindex $chains $index]
  set sequence $chain

  # The links from the RTL go. The chain restarts behind the port buffer, and each partition is
  # reached through its picked flops.
  if {$passed > 0} {
    foreach partition $order {
      set iterm [$partition findITerm "scan_in\[$index\]"]
      set link [$iterm getNet]
      $iterm disconnect
      if {$link ne $head} {
        prune $link
      }
    }
    set net $head
    foreach partition $order {
      lappend sequence [dict get $picked [list [$partition getName] "scan_in\[$index\]"]] $partition \
        [dict get $picked [list [$partition getName] "scan_out\[$index\]"]]
    }
  }

  set wire 0
  set previous ""
  foreach flop $sequence {
    if {$flop in $order} {
      [$flop findITerm "scan_in\[$index\]"] connect $net
      set net [pin_net $block [$flop findITerm "scan_out\[$index\]"]]
      continue
    }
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
  lassign [[lindex $sequence end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm X] connect $port_net
  $port connect $port_net

  lappend lengths [expr {[llength $sequence] - $passed}]
  utl::info FLW 960 [format "Scan chain %d: %d flops, %.0f um between flops, %s to %s." $index [lindex $lengths end] \
    [expr {double($wire) / $dbu}] [[lindex $sequence 0] getName] [[lindex $sequence end] getName]]
}

# Chain lengths stay with the design for the shift simulation
odb::dbStringProperty_create $block scan_chain_lengths $lengths
utl::info FLW 961 "Stitched $chain_count scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops\
  ([tcl::mathop::+ {*}$lengths] in all, $columns columns each, through [llength $partitions] partitions)."
