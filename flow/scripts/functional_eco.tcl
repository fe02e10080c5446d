# FUNCTIONAL ECO ON THE ROUTED DATABASE
# Run in the flow's environment (its 'run' target, FLOW_VARIANT of the change) on the released
# database ECO_ODB. The cones that the new netlist ECO_NETLIST gives to the registers of
# ECO_CHANGED and to new registers replace the old ones register to register; every other cell keeps
# its name, master and place. Writes 6_1_fill.odb and 6_1_fill.sdc, from which the flow's final
# report and GDS steps run; timing is repaired afterwards in the rounds of flow/scripts/eco.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ODB)
set ::clock_tree_built 1
log_cmd read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::dbu [$::block getDbUnitsPerMicron]
set ::prefix $::env(ECO_PREFIX)
set block $::block
set db $::db
set dbu $::dbu
set prefix $::prefix
set report_dir $::env(REPORTS_DIR)
set results_dir $::env(RESULTS_DIR)

# START STATE
source $::env(PROJECT_SCRIPTS)/eco_state.tcl
record_start_state

remove_fillers
log_cmd global_route -start_incremental

# CELLS THAT DRIVE NOTHING
# A cell whose outputs reach no load and no port; those of the start database stay as they are.
proc drives_nothing {inst} {
  set outputs [signal_pins $inst output]
  if {![llength $outputs] || [[$inst getMaster] isBlock] || [is_register $inst]} {
    return 0
  }
  foreach output $outputs {
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [real_loads $net]] || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return 1
}

# CELL KINDS
# Antenna diodes and the tree's dummy loads (clkload cells, whose outputs stay open) load a net
# only to protect or balance it, so they go with the net's last real load.
proc real_loads {net} {
  set loads {}
  foreach iterm [loads_of $net] {
    foreach output [signal_pins [$iterm getInst] output] {
      if {[$output getNet] ne "NULL"} {
        lappend loads $iterm
        break
      }
    }
  }
  return $loads
}
proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl[lh])} [[$inst getMaster] getName]]
}
proc is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]
}
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}
# A buffer, inverter or delay cell passes one signal on
proc is_repeater {inst} {
  if {[[$inst getMaster] isBlock] || [is_register $inst] || [is_clock_gate $inst]} {
    return 0
  }
  return [expr {[llength [signal_pins $inst input]] == 1 && [llength [signal_pins $inst output]] == 1}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc distance {iterm x y} {
  lassign [[$iterm getInst] getLocation] px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through repeaters, SCD pins and, at the top, the partitions'
# own chains, to scan_out[k]. The chains are traced before and after the change.
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend found [list pin $iterm]
      } elseif {[is_repeater $inst]} {
        lappend nets [[lindex [signal_pins $inst output] 0] getNet]
      }
    }
  }
  return $found
}
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set flops {}
    set net [$port getNet]
    while 1 {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        utl::error FLW 990 "ECO: scan chain $index splits or ends after [llength $flops] flops ([llength $next] next pins)."
      }
      lassign [lindex $next 0] kind element
      if {$kind eq "port"} {
        break
      }
      set inst [$element getInst]
      if {[[$inst getMaster] isBlock]} {
        regexp {\[(\d+)\]} [[$element getMTerm] getName] match bit
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
        continue
      }
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
    }
    lappend chains $flops
  }
  return $chains
}
set chains [trace_chains]
set recorded [[odb::dbStringProperty_find $block scan_chain_lengths] getValue]
if {[lmap chain $chains {llength $chain}] ne $recorded} {
  utl::error FLW 991 "ECO: traced chains of [lmap chain $chains {llength $chain}] flops, recorded $recorded."
}
array set chain_of {}
foreach chain $chains index [lsearch -all $chains *] {
  foreach inst $chain {
    set chain_of([$inst getName]) $index
  }
}

set idle_at_start [dict create]
foreach inst [$block getInsts] {
  if {[drives_nothing $inst]} {
    dict set idle_at_start [$inst getName] 1
  }
}

# PLAN
# The layout's registers and clock gates go to the planner, which copies the new netlist's cones
# of changed and new registers.
set register_list $results_dir/eco_registers.txt
set handle [open $register_list w]
foreach inst [$block getInsts] {
  if {[is_register $inst] || [is_clock_gate $inst]} {
    set output [$inst findITerm Q]
    set output_net [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? "-" : [[$output getNet] getName]}]
    puts $handle "[$inst getName] [[$inst getMaster] getName] $output_net"
  }
}
close $handle
set plan $results_dir/eco_plan.tcl
exec $::env(PYTHON_EXE) $::env(ECO_PLANNER) --netlist $::env(ECO_NETLIST) --liberty {*}$::env(SLOW_LIB_FILES) \
  --changed $::env(ECO_CHANGED) --layout-registers $register_list \
  --prefix $prefix --tcl $plan --summary $report_dir/eco_plan.json >@ stdout

# EDITS
set ::disconnected {}
set ::added_cells {}
set ::clock_pins {}
set ::gate_outputs {}
set ::new_registers {}
set ::spread_pins {}
set ::removed_registers 0
array set ::new_net {}

proc eco_net {reference} {
  set block $::block
  set fields [split $reference :]
  switch [lindex $fields 0] {
    new {
      set name [lindex $fields 1]
      if {![info exists ::new_net($name)]} {
        set ::new_net($name) [odb::dbNet_create $block $name]
      }
      return $::new_net($name)
    }
    reg - regpin - macro {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        utl::error FLW 992 "ECO: no instance [lindex $fields 1] for $reference"
      }
      set iterm [$inst findITerm [lindex $fields 2]]
      if {$iterm eq "NULL"} {
        utl::error FLW 993 "ECO: [$inst getName] ([[$inst getMaster] getName]) has no pin [lindex $fields 2]"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$::prefix[$inst getName]_[lindex $fields 2]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $fields 1]]
      if {$bterm eq "NULL"} {
        utl::error FLW 994 "ECO: no port [lindex $fields 1]"
      }
      # A new load takes the end of the port's input buffer and hold chain, which the sweep would
      # otherwise remove with the old loads, leaving the port on logic without a buffer.
      set net [$bterm getNet]
      while {[llength [set loads [real_loads $net]]] == 1
             && [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[lindex [signal_pins [[lindex $loads 0] getInst] output] 0] getNet]
      }
      return $net
    }
    gate {
      return [eco_net "new:[lindex $fields 1]_clock"]
    }
  }
  utl::error FLW 996 "ECO: unknown reference $reference"
}

proc eco_add_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 997 "ECO: no master $master_name"
  }
  lappend ::added_cells [odb::dbInst_create $::block $master $name]
}

# New registers take the scan flop of their kind
proc eco_add_register {name master_name} {
  eco_add_cell $name [regsub {^sg13g2_df} $master_name sg13g2_sdf]
  lappend ::new_registers [$::block findInst $name]
}

# The clock of a register: the root, or a new gate's output
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [$inst getName]
    }
    if {![is_repeater $inst]} {
      return root
    }
    set net [[lindex [signal_pins $inst input] 0] getNet]
  }
  return root
}

# The signal behind a net, through buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[lindex [signal_pins $inst input] 0] getNet]
  }
  return $net
}

proc eco_connect {name pin reference} {
  set block $::block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 998 "ECO: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 999 "ECO: $name ([[$inst getMaster] getName]) has no pin $pin"
  }
  set old [$iterm getNet]
  if {[regexp {^(clock|oldgate):(.*)$} $reference match kind source]} {
    if {$old ne "NULL" && [clock_source $iterm] eq $source} {
      return
    }
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend ::disconnected [$old getName]
    }
    lappend ::clock_pins [list $iterm $source]
    return
  }
  set net [eco_net $reference]
  if {[string match gate:* $reference] && [lsearch -exact $::gate_outputs [$net getName]] < 0} {
    lappend ::gate_outputs [$net getName]
    set gate [$block findInst [lindex [split $reference :] 1]]
    [$gate findITerm GCLK] connect $net
  }
  if {$old ne "NULL"} {
    if {$old eq $net || ([$iterm isInputSignal] && ![string match gate:* $reference]
                         && [source_net $old] eq [source_net $net])} {
      return
    }
    $iterm disconnect
    lappend ::disconnected [$old getName]
  }
  $iterm connect $net
  if {$pin ne "CLK" && [$iterm isInputSignal]} {
    lappend ::spread_pins $iterm
  }
}

proc eco_remove_register {name} {
  set inst [$::block findInst $name]
  # The chain closes over the removed flop
  set scan_in [[$inst findITerm SCD] getNet]
  foreach found [next_in_chain [[$inst findITerm Q] getNet]] {
    lassign $found kind next
    if {$kind eq "pin"} {
      set old [$next getNet]
      $next disconnect
      $next connect $scan_in
      lappend ::disconnected [$old getName]
    } else {
      utl::error FLW 1000 "ECO: removed register $name ends a scan chain"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::disconnected [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed_registers
}

source $plan

# DEAD LOGIC
# Cells whose outputs no longer reach anything are removed, from the nets that the change left
# without a load back towards the registers. Nets are handled by name, since removed objects
# must not be touched again. Emptied nets are removed only after the incremental global route,
# which stopped with a segmentation fault in its update when they went before.

set swept 0
set empty_nets {}
set work $::disconnected
while {[llength $work]} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[llength [real_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [loads_of $net] {
    odb::dbInst_destroy [$iterm getInst]
    incr swept
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    if {![llength [$net getITerms]]} {
      lappend empty_nets $name
    }
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [is_register $inst]} {
    continue
  }
  set used 0
  foreach output [signal_pins $inst output] {
    set output_net [$output getNet]
    if {$output_net ne "NULL" && ([llength [real_loads $output_net]] || [llength [$output_net getBTerms]])} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set inst_net [$iterm getNet]
    if {$inst_net ne "NULL" && ![$inst_net isSpecial]} {
      lappend work [$inst_net getName]
    }
  }
  odb::dbInst_destroy $inst
  incr swept
}
# What the walk back from the cut nets misses (a clock gate's subtree whose leaves lost their
# registers kept the old request logic alive through the gate's enable) goes in passes over the
# whole block, until no cell is left that drives nothing.
while 1 {
  set found {}
  foreach inst [$block getInsts] {
    if {![dict exists $idle_at_start [$inst getName]] && [drives_nothing $inst]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    break
  }
  foreach inst $found {
    foreach iterm [$inst getITerms] {
      set inst_net [$iterm getNet]
      if {$inst_net eq "NULL" || [$inst_net isSpecial]} {
        continue
      }
      lappend empty_nets [$inst_net getName]
      if {[$iterm isOutputSignal]} {
        foreach load [loads_of $inst_net] {
          odb::dbInst_destroy [$load getInst]
          incr swept
        }
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
}
set added_cells $::added_cells
utl::info FLW 1001 "ECO: [llength $added_cells] cells added, $::removed_registers registers removed, $swept dead cells removed"

# PLACEMENT
# New cells start at the mean of the placed pins on their signal nets, repeated so that cells of
# one cone pull each other in. Clock, reset and other wide nets are left out of the mean: a clock
# gate's net pulled the queue's window fields, which serve the ports and the window registers, and
# its pointer fields, which serve the hit store's write side in the bank channel, towards each
# other and into the channel's end, where global route overflowed. Global placement then spreads
# them among the locked old cells, since legalizing the means alone left them so dense that the
# first detailed route pass had 22,908 violations, and they are legalized.
set ::place_fanout 16
foreach inst $added_cells {
  $inst setPlacementStatus NONE
}
array set position {}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $added_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
          || [llength [$net getITerms]] > $::place_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[info exists position($other_name)]} {
          lassign $position($other_name) x y
        } elseif {[info exists placed($other_name)]} {
          lassign [$other_inst getLocation] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count} {
      set position([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $added_cells {
  if {[info exists position([$inst getName])]} {
    lassign $position([$inst getName]) x y
  } else {
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
proc lock_old_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::placed($name)] && [lindex $::placed($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc legalize {} {
  set locked [lock_old_cells]
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set locked [lock_old_cells]
log_cmd global_placement -skip_initial_place -skip_io -routability_driven -density 0.75
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
legalize

# NEAREST COPIES
# A new input on a buffered signal moves to the copy of that signal whose driver is nearest and
# still has room under the fanout limit, so that the new loads spread over the existing tree.
# The nets of a signal's tree: the net and, level by level, the outputs of the cells on it that the
# command follow accepts, the cell skip left out
proc tree_of {net skip follow} {
  set tree [list $net]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {$inst ne $skip && [$follow $inst]} {
        set output [[lindex [signal_pins $inst output] 0] getNet]
        if {$output ne "NULL" && $output ni $tree} {
          lappend tree $output
          lappend nets $output
        }
      }
    }
  }
  return $tree
}
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc copies_of {net skip} {
  return [tree_of $net $skip is_buffer]
}
# Returns 1 when the pin moved
proc move_to_nearest_copy {iterm} {
  set net [$iterm getNet]
  set copies [copies_of [source_net $net] [$iterm getInst]]
  if {[llength $copies] < 2} {
    return 0
  }
  lassign [[$iterm getInst] getLocation] x y
  set best $net
  set best_distance [expr {[driver_of $net] eq "NULL" ? 1e12 : [distance [driver_of $net] $x $y]}]
  foreach copy $copies {
    set driver [driver_of $copy]
    if {$driver eq "NULL" || [llength [loads_of $copy]] >= 8} {
      continue
    }
    set gap [distance $driver $x $y]
    if {$gap < $best_distance} {
      set best $copy
      set best_distance $gap
    }
  }
  if {$best eq $net} {
    return 0
  }
  $iterm disconnect
  $iterm connect $best
  return 1
}
set moved 0
utl::info FLW 1010 "ECO: [llength $::spread_pins] new inputs on existing signals"
foreach iterm $::spread_pins {
  incr moved [move_to_nearest_copy $iterm]
}
utl::info FLW 1009 "ECO: $moved new inputs moved to a nearer copy of their signal"

# CLOCK
# Clock nets are levelled by the buffers between them and the clock port or the gate that drives
# them. A register joins a net at the level of most old registers behind the same source. A new
# gate's loads get one buffer for each group of up to eight, placed at the group's centre, and the
# gate joins as many levels higher as its own buffers and itself add, so that its registers reach
# that level too. A pin with no net of its level with room under the kit's fanout limit of eight
# within reach gets a buffer of its own beside it, driven by the nearest net of the level above
# with room. Nets of the upper levels are few and far apart, so the search stops there.
set ::clock_fanout 8
set ::clock_reach [expr {100 * $dbu}]
set ::clock_buffer [$db findMaster sg13g2_buf_8]
set ::clock_buffers 0
set ::level_nets [dict create]
set ::register_levels [dict create]
set starts [list [list root [[$block findBTerm clk] getNet]]]
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend starts [list [$inst getName] $output]
    }
  }
}
foreach start $starts {
  lassign $start source net
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net level
    dict lappend ::level_nets "$source $level" $net
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_register $inst]} {
        dict incr ::register_levels "$source $level"
      } elseif {[is_repeater $inst]} {
        set output [[lindex [signal_pins $inst output] 0] getNet]
        if {$output ne "NULL"} {
          lappend frontier [list $output [expr {$level + 1}]]
        }
      }
    }
  }
}
proc register_level {source} {
  set best -1
  set most 0
  dict for {key count} $::register_levels {
    lassign $key key_source level
    if {$key_source eq $source && $count > $most} {
      set best $level
      set most $count
    }
  }
  if {$best < 0} {
    utl::error FLW 1002 "ECO: no registers behind clock source $source"
  }
  return $best
}
proc nearest_clock_net {source level x y} {
  set best NULL
  set best_distance 0
  set key "$source $level"
  set candidates [expr {[dict exists $::level_nets $key] ? [dict get $::level_nets $key] : {}}]
  foreach net $candidates {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [loads_of $net]] >= $::clock_fanout} {
      continue
    }
    set gap [distance $driver $x $y]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return [list $best $best_distance]
}
proc attach_clock {iterm source level} {
  lassign [[$iterm getInst] getLocation] x y
  lassign [nearest_clock_net $source $level $x $y] best best_distance
  if {$level > 0 && ($best eq "NULL" || $best_distance > $::clock_reach)} {
    incr ::clock_buffers
    set buffer [odb::dbInst_create $::block $::clock_buffer "$::prefix[format clock_leaf_%d $::clock_buffers]"]
    set best [odb::dbNet_create $::block "$::prefix[format clock_leaf_net_%d $::clock_buffers]"]
    $best setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::added_cells $buffer
    [$buffer findITerm X] connect $best
    dict lappend ::level_nets "$source $level" $best
    set parent [lindex [nearest_clock_net $source [expr {$level - 1}] $x $y] 0]
    if {$parent eq "NULL"} {
      utl::error FLW 1011 "ECO: no clock net of $source at level [expr {$level - 1}] with room"
    }
    [$buffer findITerm A] connect $parent
  }
  if {$best eq "NULL"} {
    utl::error FLW 1012 "ECO: no clock net of $source at level $level with room"
  }
  $iterm connect $best
  utl::info FLW 1003 [format "ECO: %s/%s on %s, level %d of %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] $level $source]
}
proc split_groups {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list compare_axis $axis] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $sorted $half end] $size]]
}
proc compare_axis {axis a b} {
  set left [lindex [[$a getInst] getLocation] $axis]
  set right [lindex [[$b getInst] getLocation] $axis]
  return [expr {$left < $right ? -1 : $left > $right ? 1 : 0}]
}
# GATE CLONES
# A new clock gate serves one group of at most four registers, and a copy of the gate, sharing its
# enable, serves each other group. Gate and a buf_16 stand at the group's centre in place of the
# last three buffers of the tree, since the gate alone is too weak for a group's wire. A gate
# driving a buffer tree over the spread queue entries gave its registers 2.3 ns of gate delay and
# 3 ns of slew, and gates driving their groups directly put them up to 0.63 ns after the mean
# register with 0.64 ns of slew (r1_1-eco-trials).
set gate_fanout 4
set gate_buffer [$db findMaster sg13g2_buf_16]
set gate_clones 0
set gate_buffers 0
foreach name $::gate_outputs {
  set net [$block findNet $name]
  set gate [[driver_of $net] getInst]
  set gate_clock [lsearch -inline -exact -index 0 $::clock_pins [$gate findITerm CLK]]
  if {$gate_clock eq ""} {
    utl::error FLW 1018 "ECO: clock gate [$gate getName] has no clock source"
  }
  set target $gate
  set target_net $net
  foreach group [split_groups [loads_of $net] $gate_fanout] {
    if {$target eq "NULL"} {
      incr gate_clones
      set target [odb::dbInst_create $block [$gate getMaster] "${prefix}gate_clone_$gate_clones"]
      lappend ::added_cells $target
      set target_net [odb::dbNet_create $block "${prefix}gate_clone_net_$gate_clones"]
      [$target findITerm GCLK] connect $target_net
      foreach pin [$gate getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {[$pin isInputSignal] && $pin_name ne "CLK" && [$pin getNet] ne "NULL"} {
          set clone_pin [$target findITerm $pin_name]
          $clone_pin connect [$pin getNet]
          move_to_nearest_copy $clone_pin
        }
      }
      lappend ::clock_pins [list [$target findITerm CLK] [lindex $gate_clock 1]]
    }
    $target_net setSigType CLOCK
    incr gate_buffers
    set buffer [odb::dbInst_create $block $gate_buffer "${prefix}gate_buffer_$gate_buffers"]
    lappend ::added_cells $buffer
    set buffer_net [odb::dbNet_create $block "${prefix}gate_buffer_net_$gate_buffers"]
    $buffer_net setSigType CLOCK
    foreach pin $group {
      $pin disconnect
      $pin connect $buffer_net
    }
    [$buffer findITerm A] connect $target_net
    [$buffer findITerm X] connect $buffer_net
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [[$pin getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    foreach inst [list $target $buffer] {
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
    set target NULL
  }
}
utl::info FLW 1019 "ECO: [llength $::gate_outputs] new clock gates, $gate_clones copies, $gate_buffers gate buffers"

foreach entry $::clock_pins {
  lassign $entry iterm source
  set level [register_level $source]
  if {[is_clock_gate [$iterm getInst]]} {
    set level [expr {max(0, $level - 3)}]
  }
  attach_clock $iterm $source $level
}

utl::info FLW 1004 "ECO: [llength $::clock_pins] pins joined the clock tree, $::clock_buffers clock buffers added"

# SCAN
# Each new flop enters a chain ahead of one of the forty flops nearest to it, the one in the
# shortest chain, so that the chains stay even, and takes the scan enable from that flop, moved to
# the nearest copy of the enable with room (one enable net had 23 pins without that).
set lengths $recorded
set enables_moved 0
foreach name [array names chain_of] {
  if {[$block findInst $name] eq "NULL"} {
    set index $chain_of($name)
    lset lengths $index [expr {[lindex $lengths $index] - 1}]
    unset chain_of($name)
  }
}
foreach inst $::new_registers {
  lassign [$inst getLocation] x y
  set nearest {}
  foreach name [array names chain_of] {
    set other [$block findInst $name]
    if {$other ne "NULL"} {
      lappend nearest [list [distance [$other findITerm SCD] $x $y] $other]
    }
  }
  set best NULL
  foreach candidate [lrange [lsort -integer -index 0 $nearest] 0 39] {
    set other [lindex $candidate 1]
    if {$best eq "NULL"
        || [lindex $lengths $chain_of([$other getName])] < [lindex $lengths $chain_of([$best getName])]} {
      set best $other
    }
  }
  set scan_data [$best findITerm SCD]
  set chain_net [$scan_data getNet]
  $scan_data disconnect
  [$inst findITerm SCD] connect $chain_net
  $scan_data connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  incr enables_moved [move_to_nearest_copy [$inst findITerm SCE]]
  set index $chain_of([$best getName])
  set chain_of([$inst getName]) $index
  lset lengths $index [expr {[lindex $lengths $index] + 1}]
}
set traced [lmap chain [trace_chains] {llength $chain}]
if {$traced ne $lengths} {
  utl::error FLW 1005 "ECO: chains traced after the change hold $traced flops, expected $lengths"
}
[odb::dbStringProperty_find $block scan_chain_lengths] setValue $lengths
utl::info FLW 1006 "ECO: scan chains of $recorded flops now hold $lengths"
utl::info FLW 1017 "ECO: $enables_moved new scan enables moved to a nearer copy of the enable"

# BUFFER GROUPS
# Puts loads of a net behind buffers, a group of up to eight a buffer, level by level while the net
# keeps more than eight loads, or, on the first level, while a load lies farther than reach from
# the net's driver: a group whose centre is farther gets a buf_8 beside the driver, a nearer one a
# buf_4 at its centre. Buffers and their nets are named ${prefix}${stem}_buffer_N and _net_N.
set ::group_count [dict create]
proc buffer_groups {net loads stem reach} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far 0
  foreach pin $loads {
    if {[distance $pin $driver_x $driver_y] > $reach} {
      set far 1
    }
  }
  while {[llength $loads] && ($far || [llength [real_loads $net]] > $::clock_fanout)} {
    set level {}
    foreach group [split_groups $loads $::clock_fanout] {
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign [[$pin getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        set master sg13g2_buf_8
        set x $driver_x
        set y $driver_y
      } else {
        set master sg13g2_buf_4
      }
      dict incr ::group_count $stem
      set number [dict get $::group_count $stem]
      set buffer [odb::dbInst_create $::block [$::db findMaster $master] "${::prefix}${stem}_buffer_$number"]
      lappend ::added_cells $buffer
      set buffer_net [odb::dbNet_create $::block "${::prefix}${stem}_net_$number"]
      foreach pin $group {
        $pin disconnect
        $pin connect $buffer_net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $buffer_net
      [$buffer findITerm A] connect $net
      lappend level [$buffer findITerm A]
    }
    set loads $level
    set far 0
  }
}

# STATIC NETS
# The flow's constraints hold the ports of ECO_STATIC_PORTS constant (test_mode), so repair_design
# leaves their buffer trees alone, while sign-off still holds every pin on them to the slew limit.
# The gate copies took the nearest copy of their scan enable that had room, 600 um away on a buf_1,
# and slewed 2.78 ns at sign-off (r1_1-eco-trials). On each touched net of such a tree, the loads
# that the change added go behind buffers (BUFFER GROUPS), with a reach of ECO_STATIC_REACH
# (200 um unless set).
set static_reach [expr {([env_var_exists_and_non_empty ECO_STATIC_REACH] ? $::env(ECO_STATIC_REACH) : 200) * $dbu}]
set static_nets [dict create]
foreach port [env_var_or_empty ECO_STATIC_PORTS] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 1023 "ECO: static port $port not found"
  }
  foreach net [tree_of [$bterm getNet] NULL is_repeater] {
    dict set static_nets [$net getName] $net
  }
}
set touched_now [touched_nets]
dict for {name net} $static_nets {
  if {![dict exists $touched_now $name]} {
    continue
  }
  set before [expr {[info exists ::connected($name)] ? $::connected($name) : {}}]
  set loads {}
  foreach pin [real_loads $net] {
    if {"[[$pin getInst] getName]/[[$pin getMTerm] getName]" ni $before} {
      lappend loads $pin
    }
  }
  buffer_groups $net $loads static $static_reach
}
utl::info FLW 1020 "ECO: [expr {[dict exists $::group_count static] ? [dict get $::group_count static] : 0}] buffers on the static nets of [env_var_or_empty ECO_STATIC_PORTS]"

# FANOUT
# Where ECO_FANOUT_ALL is set (the top), every other touched signal net over eight loads gets a
# buffer for each group of up to eight, at the group's centre, level by level. At the partition
# these are left to repair_design in the timing rounds, since 173 such buffers took 1,286 um2 of
# its crowded bank channel. At the top the rounds' repair_design put 31 buffers into the crowded
# south band, and the round's detailed route kept 41 Metal2 shorts among them from its eighth pass
# on, while the change's own route, which routes all its nets at once, routed the step's buffers
# clean (r1_1-eco-trials).
if {[env_var_exists_and_non_empty ECO_FANOUT_ALL]} {
  dict for {name net} [touched_nets] {
    if {[$net getSigType] ni {CLOCK POWER GROUND}} {
      buffer_groups $net [real_loads $net] fanout 1e12
    }
  }
}
utl::info FLW 1024 "ECO: [expr {[dict exists $::group_count fanout] ? [dict get $::group_count fanout] : 0}] buffers on nets over the fanout limit"

# SUPPLY GRID
if {[info exists ::env(ECO_GRID_TCL)] && $::env(ECO_GRID_TCL) ne ""} {
  source $::env(ECO_GRID_TCL)
}

# SPARE CELLS
if {[info exists ::env(SPARE_CELLS_TCL)] && $::env(SPARE_CELLS_TCL) ne ""} {
  source $::env(SPARE_CELLS_TCL)
}
global_connect
legalize
check_placement -verbose

# ROUTING
# Every net whose pins changed or whose cells moved or changed is routed again.
set touched [touched_nets]
# A touched clock net is routed again without its non-default rule: with the rule, global route
# disabled it net by net, each time with fifty more passes, and had not ended after 12 minutes.
set rules_dropped 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_dropped
  }
}
utl::info FLW 1014 "ECO: $rules_dropped touched nets routed without their non-default rule"
orfs_write_db $results_dir/6_0_functional_eco_placed.odb
utl::info FLW 1007 "ECO: [dict size $touched] nets to route, [llength [array names ::placed]] cells before,\
  [llength [$block getInsts]] after"
# A few global cells overflow where the new cones meet the hit store's own wiring at the bank
# channel's end; the route is let through with the passes of ECO_GLOBAL_ROUTE_ARGS, and detailed
# routing clears the rest.
log_cmd global_route -end_incremental {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
foreach name [lsort -unique $empty_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

set route_args [list -output_drc $report_dir/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 1008 "ECO: design has unrouted nets"
}
source $::env(PROJECT_SCRIPTS)/eco_antennas.tcl
check_antennas -report_file $report_dir/6_0_eco_antennas.log

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $results_dir/6_1_fill.odb
orfs_write_sdc $results_dir/6_1_fill.sdc
