# The signal nets that a detailed route's report names
proc report_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  return $nets
}
# COVERING WIRES
# A cell that the round adds or moves can land with its pins under the Metal1 or Metal2 wire of an
# unchanged net. That net has no global route, so the detailed router keeps its wire where it is
# and cannot reach the pin: release 1.1's first top round kept shorts at the input pins of its
# hold buffers and of its buffer behind a slow gate under a 17 um Metal2 wire of an unchanged net
# and under clock leaf wires (r1_1-eco-trials). Where ECO_COVERING_WIRES is set, every unchanged net
# with a Metal1 or Metal2 shape or a first-level via over such a cell loses its wire before the
# detailed route, and gets guides over its pins with the other nets left without a route (below).
proc covering_nets {touched} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::placed($name)]
        && $::placed($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    # Antenna diodes are CORE_ANTENNACELL: one of the top's left a Metal2 short at its pin
    if {[string match CORE* [[$inst getMaster] getType]]} {
      lappend cells [$inst getBBox]
    }
  }
  set reach 10000
  set nets [dict create]
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set hull [$net getTermBBox]
    set near {}
    foreach cell $cells {
      if {[$hull xMin] - $reach <= [$cell xMax] && [$hull xMax] + $reach >= [$cell xMin]
          && [$hull yMin] - $reach <= [$cell yMax] && [$hull yMax] + $reach >= [$cell yMin]} {
        lappend near $cell
      }
    }
    if {![llength $near]} {
      continue
    }
    $itr begin $wire
    set covers 0
    while {!$covers && [$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level < 1 || $level > 2} {
          continue
        }
        foreach cell $near {
          if {[$shape xMin] < [$cell xMax] && [$shape xMax] > [$cell xMin]
              && [$shape yMin] < [$cell yMax] && [$shape yMax] > [$cell yMin]} {
            set covers 1
            break
          }
        }
        if {$covers} {
          break
        }
      }
    }
    if {$covers} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# UNGUIDED NETS
# The incremental global route removes the wire of every net that an edit touched on the way (a
# buffer that the repair inserted and took back, a cell resized in place, a cell that legalization
# moved and put back) but routes only the nets whose pins end up elsewhere, and the detailed router
# routes only nets with a global route. Release 1.1's first top round left 19 such nets without a
# wire (scan_en, a resized flop's D input among them; r1_1-eco-trials). Each net that has neither
# wire nor guides after the incremental global route gets guides over the bounding box of its pins,
# snapped out to the global routing cells, on Metal1 for pin access and on every routing layer
# with the vias between them, and the detailed router routes it inside that box.
proc guide_unguided_nets {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set die [$block getDieArea]
  set first [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set last [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set guided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [$net getWire] ne "NULL" || [llength [$net getGuides]]
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set x0 [expr {max([$die xMin], [lindex $grid_x 0] + ($x0 - [lindex $grid_x 0]) / $step_x * $step_x)}]
    set y0 [expr {max([$die yMin], [lindex $grid_y 0] + ($y0 - [lindex $grid_y 0]) / $step_y * $step_y)}]
    set x1 [expr {min([$die xMax], [lindex $grid_x 0] + (($x1 - [lindex $grid_x 0]) / $step_x + 1) * $step_x)}]
    set y1 [expr {min([$die yMax], [lindex $grid_y 0] + (($y1 - [lindex $grid_y 0]) / $step_y + 1) * $step_y)}]
    set rect [odb::new_Rect $x0 $y0 $x1 $y1]
    set below [$tech findRoutingLayer 1]
    odb::dbGuide_create $net $below [$tech findRoutingLayer $first] $rect 0
    for {set level $first} {$level <= $last} {incr level} {
      set layer [$tech findRoutingLayer $level]
      odb::dbGuide_create $net $layer $layer $rect 0
      if {$level < $last} {
        odb::dbGuide_create $net $layer [$tech findRoutingLayer [expr {$level + 1}]] $rect 0
      }
    }
    lappend guided [$net getName]
  }
  if {[llength $guided]} {
    utl::info FLW 990 "ECO: [llength $guided] nets left without wire or global route got guides over their pins:\
      [join [lrange $guided 0 19] {, }][expr {[llength $guided] > 20 ? ", ..." : ""}]"
  }
}

# DETAILED ROUTE
proc eco_route_args {} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args ECO_ROUTE_END_ITER -droute_end_iter 1
  return $route_args
}

# A route capped at ECO_ROUTE_END_ITER passes can end with violations left; the round then stops
# rather than write a layout with them. Routing again in the same session is no remedy: after
# cells had moved between two detailed routes, the second reported shorts at the places that
# they had left, which a new session on the written database did not find (r1_1-eco-trials).
proc eco_detailed_route {route_args} {
  log_cmd detailed_route {*}$route_args
  if {[info exists ::env(ECO_ROUTE_END_ITER)]} {
    set handle [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
    set left [regexp -all {violation type:} [read $handle]]
    close $handle
    if {$left} {
      orfs_write_db $::env(RESULTS_DIR)/6_0_eco_stopped.odb
      utl::error FLW 991 "ECO: the detailed route ends with $left violations"
    }
  }
  if {![design_is_routed]} {
    # The database as routed, for reading the route's report against it
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_stopped.odb
    utl::error FLW 983 "ECO: design has unrouted nets"
  }
}

# FILL AND RESULTS
proc eco_finish {} {
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
