# TIMING ECO ON THE ROUTED DATABASE
# Run in the flow's environment (its 'run' target, FLOW_VARIANT of the ECO) on the routed and filled
# database ECO_ODB, with the parasitics that sign-off extracted from it (ECO_SPEF_DIR, one SPEF for
# each corner). Unchanged nets keep those parasitics; nets that the repair touches are estimated
# from their Steiner trees. The repair fixes capacitance, slew, setup and hold; unchanged
# cells stay where they are, new and resized cells are legalized among them, and only the nets whose
# pins changed or moved are routed again. Writes 6_1_fill.odb and 6_1_fill.sdc of the ECO variant,
# from which the flow's final report and GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ODB)
set ::clock_tree_built 1
# A round in shift mode (ECO_MODE) repairs the hold of the ports' shift budgets, which are measured
# from scan_clk's mean arrival over every register and which a func round does not see.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set ::env(SIGNOFF_MODE) $eco_mode
log_cmd read_sdc $::env(PROJECT_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

# Sign-off's corner names for the flow's corners
set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_DIR)/[dict get $spef_names $corner].spef
  if {![file exists $spef]} {
    utl::error FLW 980 "No parasitics for corner $corner: $spef"
  }
  log_cmd read_spef -corner $corner $spef
}

proc eco_report {label} {
  puts "ECO timing $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report before

# The placement and connections before the repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_SCRIPTS)/eco_state.tcl
record_start_state

# Nets that the repair changes are estimated from their Steiner trees at the layer RC of the flow
# (the margins below cover the detours that routing adds); the others keep sign-off's parasitics.
remove_fillers
log_cmd global_route -start_incremental
est::set_parasitics_src placement

# EARLY REGISTERS
# Sign-off holds every port register within 0.5 ns of its clock's mean arrival. A register that the
# tree reaches more than ECO_SKEW_LIMIT ahead of that mean gets buffers on its clock pin until it is
# within the limit (on ctp_top-d4-trunk the register clock's AXI registers beside the gate sat
# 0.55 ns ahead). Late registers are left to the tree. The step runs where ECO_SKEW_LIMIT is set,
# in func mode only: in shift one clock reaches the core and register clocks' registers alike.
if {[info exists ::env(ECO_SKEW_LIMIT)] && $eco_mode eq "func"} {
  set skew_limit $::env(ECO_SKEW_LIMIT)
  set skew_buffers 0
  foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
    foreach pin $pins {
      set added 0
      while {[get_property $pin arrival_max_rise] < $mean - $skew_limit} {
        if {[incr added] > 4} {
          utl::error FLW 986 "ECO: [get_full_name $pin] stays more than $skew_limit ns ahead of [get_name $clock]'s mean"
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        incr skew_buffers
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_clock_delay_$::env(FLOW_VARIANT)_$skew_buffers \
          -net_name eco_clock_delay_net_$::env(FLOW_VARIANT)_$skew_buffers
      }
    }
  }
  utl::info FLW 987 "ECO: $skew_buffers clock buffers ahead of registers more than $skew_limit ns early"
}

# TREE PADS
# The top's tree is delayed at the clock port by sg13g2_buf_16 stages (clktrunk_tree_*), so that
# the partitions' registers, behind the trunk and their own insertion, meet the top's registers
# (flow/ctp_top/clock_trunk.tcl). Release 1.1's partition tree is about 0.05 ns longer, and flat
# timing put u_quad0's registers 0.194 ns after the top's against the 0.15 ns target
# (r1_1-eco-trials). Where ECO_TREE_PADS is set, that many more stages go in at the port ahead of
# the present chain, with the names the trunk step would have given them.
if {[info exists ::env(ECO_TREE_PADS)]} {
  set port_net [[$block findBTerm clk] getNet]
  for {set added 0} {$added < $::env(ECO_TREE_PADS)} {incr added} {
    set stages [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clktrunk_tree_*]
    set first [lindex [lsort -dictionary $stages] end]
    if {$first eq "" || [[[$block findInst $first] findITerm A] getNet] ne $port_net} {
      utl::error FLW 1028 "ECO: no delay stage of the top's tree on the clock port (found [llength $stages])"
    }
    set next clktrunk_tree_[expr {[string range $first [string length clktrunk_tree_] end] + 1}]
    lassign [[[$block findInst $first] findITerm A] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $first/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $next -net_name ${next}_clk
  }
  utl::info FLW 1029 "ECO: $::env(ECO_TREE_PADS) delay stages added ahead of the top's tree"
}

set margin_args {}
append_env_var margin_args CAP_MARGIN -cap_margin 1
append_env_var margin_args SLEW_MARGIN -slew_margin 1
log_cmd repair_design {*}$margin_args -verbose

# SLEW AT MACRO PINS
# repair_design leaves a long net into the SRAMs' data pins over their own 0.6 ns limit (0.70 ns on
# the third partition route, two banks' A_DIN on one buf_4). Each such pin gets a buffer of its own
# beside it.
set report [file join $::env(REPORTS_DIR) 6_0_eco_slew.rpt]
report_check_types -max_slew -violators > $report
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle
set macro_pins [dict create]
foreach line $lines {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      utl::error FLW 984 "ECO: the slew report names $pin_name, which matches [llength $pin] pins"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      dict set macro_pins [$iterm getId] [list $iterm $pin]
    }
  }
}
set buffered 0
dict for {id entry} $macro_pins {
  lassign $entry iterm pin
  lassign [$iterm getAvgXY] found x y
  incr buffered
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_macro_pin_$buffered -net_name eco_macro_pin_net_$buffered
}
utl::info FLW 985 "ECO: $buffered macro pins over their slew limit got a buffer of their own"
# SLOW WIDE GATES
# A NAND or NOR of three or four inputs that drives a long wire is slow in its own right, and
# repair_timing leaves it (ctp_top-d4-resets: the trigger's 81-bit cluster reduction, nor4_2 and
# nand4_1 stages of 0.56 to 0.83 ns into 14 to 57 fF, 16 clock-gate enables of the trigger queue
# missing by up to 0.17 ns after three rounds). Where ECO_GATE_SLEW is set, each such gate whose
# output is within ECO_SETUP_MARGIN of failing and slews slower than ECO_GATE_SLEW gets a buffer
# beside it for all its loads.
if {[info exists ::env(ECO_GATE_SLEW)]} {
  set gate_buffers 0
  foreach pattern {sg13g2_nand3_* sg13g2_nand4_* sg13g2_nor3_* sg13g2_nor4_*} {
    foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern" *] {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set slack [get_property $output slack_max]
      if {$slack eq "INF" || $slack >= $::env(ECO_SETUP_MARGIN)} continue
      if {[get_property $output slew_max] <= $::env(ECO_GATE_SLEW)} continue
      lassign [[sta::sta_to_db_pin $output] getAvgXY] found x y
      incr gate_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $output] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_gate_$::env(FLOW_VARIANT)_$gate_buffers -net_name eco_gate_net_$::env(FLOW_VARIANT)_$gate_buffers
    }
  }
  utl::info FLW 988 "ECO: $gate_buffers slow wide gates on failing paths got an output buffer"
}

# Buffer removal merges the two nets' global routes, which stopped the top's repair with GRT-0703
# on routes loaded from the routed database.
#
# Rebuffering builds each net's tree from its global route. A cell resized or added by the steps
# above can leave its pin outside the net's route, and repair_timing then stops with RSZ-0074
# (the top's third round at e27c5b3: 'found route to 1 pins, expected 4'). The repair is then run
# again without buffering, so that it sizes, swaps and clones; a round without that error is
# unchanged.
proc eco_repair_timing {} {
  set setup_args [list -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose]
  if {[catch {log_cmd repair_timing {*}$setup_args} message]} {
    if {![string match "*RSZ-0074*" $message]} {
      error $message
    }
    utl::warn FLW 999 "ECO: repair_timing stopped on a global route that misses a pin ($message); repeated without buffering"
    log_cmd repair_timing {*}$setup_args -skip_buffering
  }
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
}
eco_repair_timing

# Unchanged cells are locked while the new and resized ones are legalized.
proc eco_legalize {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::placed($name)] && [lindex $::placed($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 981 "ECO: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free"
  # Where ECO_PADDING is set, the free cells keep that many sites from their neighbours, so that the
  # round's route can reach their pins: release 1.1's top round placed a hold buffer flush among the
  # south band's counter registers, and its route kept Metal2 shorts at its pins (r1_1-eco-trials).
  if {[info exists ::env(ECO_PADDING)]} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dpl::set_padding_inst $inst $::env(ECO_PADDING) $::env(ECO_PADDING)
      }
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
eco_legalize
check_placement -verbose

# SETTLING
# In a crowded area legalization can put a new cell far from where the repair meant it, and the
# estimates do not follow the move: release 1.1's partition round reported -0.251 ns after
# legalization, while a buffer had gone 181 um away across an SRAM and sign-off read -2.439 ns on
# that path (r1_1-eco-trials). Where ECO_SETTLE_PASSES is set, each pass connects the pins of the
# cells that this round added or changed again, so that their nets lose their estimates, and runs
# repair_design, which estimates those nets anew from the legalized places before it repairs
# (on that round the report then read -0.779 ns). While setup still misses, the pass repairs setup
# and hold on the new places and legalizes again.
# A round that has added or changed no cell has nothing to settle: the top's second round of
# release 1.1 found no setup miss, and its repair_design on the unchanged places stopped on a net
# whose route it could not follow (RSZ-0074).
proc refresh_estimates {} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::placed($name)]
        && $::placed($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  return $changed
}
if {[info exists ::env(ECO_SETTLE_PASSES)]} {
  for {set pass 1} {$pass <= $::env(ECO_SETTLE_PASSES)} {incr pass} {
    if {![refresh_estimates]} {
      break
    }
    # The top's last round of release 1.1 stopped here on a net whose global route missed one of
    # its pins (RSZ-0074); settling then ends and the round goes on to legalize and route.
    if {[catch {log_cmd repair_design {*}$margin_args} message]} {
      if {![string match "*RSZ-0074*" $message]} {
        error $message
      }
      utl::warn FLW 1031 "ECO: settling stopped on a global route that misses a pin ($message)"
      break
    }
    eco_report "settling pass $pass, estimated on the legalized places"
    if {[sta::worst_slack_cmd max] >= 0} {
      break
    }
    eco_repair_timing
    eco_legalize
  }
  eco_legalize
  check_placement -verbose
}

# Every net whose pins changed or whose cells moved or changed is routed again, and so is every net
# that the previous route's report names: a functional ECO's route can end with a few shorts
# against the supply straps on nets that a round would not otherwise touch.
source $::env(PROJECT_SCRIPTS)/eco_route.tcl
set touched [dict merge [touched_nets] \
  [report_nets [string map {/results/ /reports/} [file dirname $::env(ECO_ODB)]]/6_0_eco_drc.rpt]]
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 982 "ECO: [dict size $touched] nets touched, [llength [array names placed]] cells before,\
  [llength [$block getInsts]] after; $destroyed wires removed"
# Release 1.1 lets a route with a few overflowing global cells through (ECO_GLOBAL_ROUTE_ARGS)
set global_route_args [expr {[info exists ::env(ECO_GLOBAL_ROUTE_ARGS)] ? $::env(ECO_GLOBAL_ROUTE_ARGS) : ""}]
log_cmd global_route -end_incremental {*}$global_route_args
if {[info exists ::env(ECO_COVERING_WIRES)]} {
  set covering [covering_nets $touched]
  dict for {name net} $covering {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 992 "ECO: [dict size $covering] unchanged nets with wires over the round's cells routed again:\
    [join [lrange [dict keys $covering] 0 19] {, }][expr {[dict size $covering] > 20 ? ", ..." : ""}]"
}
guide_unguided_nets
eco_report "after repair (estimated on touched nets)"

set route_args [eco_route_args]
eco_detailed_route $route_args

# Rerouted long nets can break the antenna rules again. Release 1.1 places its own diodes
# (ECO_ANTENNA_TCL), since repair_antennas' route leaves guides that detailed routing refuses there.
# Where ECO_ANTENNA_SESSION is set, a round with antenna violations writes its routed database and
# ends, and the diodes and their route follow in a session of their own (eco_antenna_round.tcl):
# the top's second round of release 1.1 routed its diodes in the same session and left 19 opens
# and a short at sign-off (r1_1-eco-trials).
if {[info exists ::env(ECO_ANTENNA_TCL)] && $::env(ECO_ANTENNA_TCL) ne ""} {
  if {[info exists ::env(ECO_ANTENNA_SESSION)] && [check_antennas]} {
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_routed.sdc
    utl::info FLW 1030 "ECO: antenna violations left to a session of their own"
    exit
  }
  source $::env(ECO_ANTENNA_TCL)
} else {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
  }
}
eco_finish
