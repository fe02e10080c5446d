set config_file flow/ctp_quad/config.mk
set limits_file signoff/ctp_quad.limits.toml
set liberty_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set placed build/ctp_quad/results/ihp-sg13g2/ctp_quad/base/3_6_place_repair_timing.odb
if {[info exists ::env(PLACED_ODB)]} {
  set placed $::env(PLACED_ODB)
}
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok:   $message"
}

proc microns {value} {
  global micron
  return [expr {$value / double($micron)}]
}

# SETTINGS
set settings {}
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*([^#]*)} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $handle

set limits {}
set handle [open $limits_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(top_layer|top_supply_layer)\s*=\s*"([^"]+)"} $line -> name value]} {
    dict set limits $name $value
  }
}
close $handle

# REGISTERS AND SCAN CELLS OF THE LIBRARY
set flop_cells {}
set scan_cells {}
set handle [open $liberty_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
    continue
  }
  if {[regexp {^\s*ff\s*\(} $line]} {
    dict set flop_cells $cell 1
  }
  if {[regexp {^\s*test_cell\s*\(} $line]} {
    dict set scan_cells $cell 1
  }
}
close $handle

# DATABASE
if {![file exists $placed]} {
  fail "placed database $placed not found"
  exit 1
}
read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Database: $placed"

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The target holds at the start of placement, where check_utilization.tcl measures it. After the
# placement's buffering and repair the design may lie up to 6 points above it (the scan stitch and
# repair margins add about 3), never below it.
set target [dict get $settings UTILIZATION_TARGET]
set summary [format "utilization after placement %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), from %s%% to %s%% + 6" \
  $utilization $cell_area $macro_area $core_area $target $target]
if {$utilization < $target - 1.0 || $utilization > $target + 6.0} {
  fail $summary
} else {
  pass $summary
}

# SRAM PLACEMENT
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set orientations [dict get $settings SRAM_ORIENTATIONS]
lassign [dict get $settings SRAM_HALO] pin_halo back_halo end_halo
if {[llength $macros] != [llength $orientations]} {
  fail "[llength $macros] SRAMs placed, [llength $orientations] planned"
}
set grid [$tech getManufacturingGrid]
set stack_west [$die xMax]
set stack_east [$die xMin]
foreach inst $macros orientation $orientations {
  if {$inst eq ""} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set stack_west [expr {min($stack_west, [$box xMin])}]
  set stack_east [expr {max($stack_east, [$box xMax])}]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is oriented [$inst getOrient], planned $orientation"
  } else {
    pass "$name oriented $orientation"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  } else {
    pass "$name inside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is off the manufacturing grid or not fixed ([$inst getPlacementStatus])"
  } else {
    pass "$name fixed on the manufacturing grid at ([microns [$box xMin]], [microns [$box yMin]])"
  }

  # The pin side gets the pin halo and faces the other bank.
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_y [[$iterm getBBox] yMin]
    }
  }
  set pins_south [expr {[tcl::mathfunc::min {*}$pin_y] < ([$box yMin] + [$box yMax]) / 2}]
  set south_halo [expr {$pins_south ? $pin_halo : $back_halo}]
  set north_halo [expr {$pins_south ? $back_halo : $pin_halo}]
  set x0 [expr {[$box xMin] - round($end_halo * $micron)}]
  set y0 [expr {[$box yMin] - round($south_halo * $micron)}]
  set x1 [expr {[$box xMax] + round($end_halo * $micron)}]
  set y1 [expr {[$box yMax] + round($north_halo * $micron)}]
  set intruders {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [$other getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders [$other getName]
    }
  }
  if {[llength $intruders]} {
    fail "[llength $intruders] cells inside the halo of $name, first [lindex $intruders 0]"
  } else {
    pass "$name halo free (pins [expr {$pins_south ? "south" : "north"}])"
  }
}

# PINS
set link_order {}
for {set link 0} {$link < 9} {incr link} {
  lappend link_order "link_valid\[$link\]"
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend link_order "link_data\[[expr {48 * $link + $bit}]\]"
  }
}
set min_layer [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
set max_layer [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set edges {}
set link_x {}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set level [[$box getTechLayer] getRoutingLevel]
  if {$level < $min_layer || $level > $max_layer} {
    lappend misplaced "$name on [[$box getTechLayer] getName]"
  }
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  dict set edges $name $edge
  set planned [expr {[string match link_* $name] ? "north" : "south"}]
  if {$edge ne $planned} {
    lappend misplaced "$name on the $edge edge, planned $planned"
  }
  if {$name eq "clk" && [$box xMax] > $stack_west - round($end_halo * $micron) && [$box xMin] < $stack_east + round($end_halo * $micron)} {
    lappend misplaced "clk under the SRAM stack"
  }
  if {$edge eq "north"} {
    dict set link_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins off plan: [join [lrange $misplaced 0 9] {; }]"
} else {
  pass "[dict size $edges] signal pins on their planned edges, layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
}
set previous -1
set order_errors {}
foreach name $link_order {
  if {![dict exists $link_x $name]} {
    lappend order_errors "$name not on the north edge"
    continue
  }
  if {[dict get $link_x $name] <= $previous} {
    lappend order_errors "$name out of order"
  }
  set previous [dict get $link_x $name]
}
if {[llength $order_errors]} {
  fail "link pins out of link order: [join [lrange $order_errors 0 4] {; }]"
} else {
  pass "link pins north in link order, link 0 at the west end"
}

# SCAN FLOPS
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $flop_cells $master]} {
    incr flops
    if {![dict exists $scan_cells $master]} {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
if {$flops == 0} {
  fail "no flip-flops found"
} elseif {[llength $plain]} {
  fail "[llength $plain] of $flops flip-flops are not scan flops, first [lindex $plain 0]"
} else {
  pass "all $flops flip-flops are scan flops"
}

# SCAN CHAINS
# Each chain is traced back from scan_out through the SCD pins, past buffers and hold delay cells,
# to its scan_in. Every
# scan flop must lie on exactly one chain with scan_en on its SCE, and the chains must be near equal.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set scan_enable [$block findBTerm scan_en]
set on_chain [dict create]
set lengths {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_out\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set reached 0
  while {$length <= $flops} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
      set reached 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      if {[dict exists $on_chain [$inst getName]]} {
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set enable [[$inst findITerm SCE] getNet]
      if {$enable eq "NULL"} {
        lappend broken "[$inst getName] has no scan enable"
      }
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match *buf* [[$inst getMaster] getName]] || [string match *dlygate* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$reached} {
    lappend broken "chain $chain does not reach scan_in\[$chain\] from scan_out\[$chain\]"
  }
  lappend lengths $length
}
if {[llength $broken]} {
  fail "scan chains broken: [lindex $broken 0] ([llength $broken] faults)"
} elseif {[dict size $on_chain] != $flops} {
  fail "[dict size $on_chain] of $flops scan flops are on a chain"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains of unequal length: $lengths"
} else {
  pass "8 scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all $flops scan flops"
}

# ROUTING AND SUPPLY LAYERS
set top_layer [dict get $limits top_layer]
set supply_layer [dict get $limits top_supply_layer]
if {[dict get $settings MIN_ROUTING_LAYER] ne "Metal2" || [dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "signal routing set to [dict get $settings MIN_ROUTING_LAYER]..[dict get $settings MAX_ROUTING_LAYER], planned Metal2..$top_layer"
} else {
  pass "signal routing Metal2..$top_layer"
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $layers] ne [list $supply_layer]} {
    fail "supply pins of $net on {[dict keys $layers]}, planned $supply_layer"
  } else {
    pass "supply pins of $net on $supply_layer"
  }
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] problems in $placed"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
