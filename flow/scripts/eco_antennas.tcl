# ANTENNA DIODES AFTER AN ECO ROUTE
# Sourced after detailed routing with route_args set. repair_antennas routes its diodes in a
# global route that marks the guides through the partition's bank channel end as congested, and
# detailed routing then refuses them (DRT-0352). The diodes are placed here instead, one beside
# each sink of a net that the check reports (rerouting moves neighbours too, so touched or not),
# and only those nets are routed again, in a global route with ECO_GLOBAL_ROUTE_ARGS.
set antenna_block [ord::get_db_block]
set antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
set antenna_report $::env(REPORTS_DIR)/6_0_eco_antenna_repair.rpt
set antenna_diodes 0
# In a session of its own (ECO_ANTENNA_SESSION) the step makes one round, so that each session
# routes once.
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_SESSION)] ? 1 : 5}]
for {set round 0} {$round < $antenna_rounds && [check_antennas -report_file $antenna_report]} {incr round} {
  set violating {}
  set handle [open $antenna_report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (\S+)} $line match name] && [$antenna_block findNet $name] ne "NULL"} {
      lappend violating $name
    }
  }
  close $handle
  if {![llength $violating]} {
    utl::error FLW 1016 "ECO: check_antennas reports violations, but $antenna_report names no net"
  }

  log_cmd global_route -start_incremental
  set round_diodes {}
  foreach name [lsort -unique $violating] {
    set net [$antenna_block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set drives 0
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set drives 1
        }
      }
      if {!$drives} {
        continue
      }
      incr antenna_diodes
      set diode [odb::dbInst_create $antenna_block $antenna_master "antenna_$::env(FLOW_VARIANT)_$antenna_diodes"]
      lappend round_diodes $diode
      lassign [$inst getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect

  # Only the new diodes move
  set held {}
  foreach inst [$antenna_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $round_diodes} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  log_cmd global_route -end_incremental {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
  if {[info exists ::env(ECO_ANTENNA_SESSION)]} {
    # The diodes can land under the wires of unchanged nets, as the round's cells can
    # (eco_route.tcl, COVERING WIRES).
    if {[info exists ::env(ECO_COVERING_WIRES)]} {
      set covering [covering_nets [touched_nets]]
      dict for {name net} $covering {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 992 "ECO: [dict size $covering] unchanged nets with wires over the diodes routed again:\
        [join [lrange [dict keys $covering] 0 19] {, }][expr {[dict size $covering] > 20 ? ", ..." : ""}]"
    }
    guide_unguided_nets
    eco_detailed_route $route_args
  } else {
    log_cmd detailed_route {*}$route_args
  }
}
utl::info FLW 1015 "ECO: $antenna_diodes antenna diodes added"
