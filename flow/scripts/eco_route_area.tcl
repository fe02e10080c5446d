# ROUTING AREA
# With ECO_ROUTE_AREA set (x1 y1 x2 y2 in um), routing blockages cover the die outside that area on
# every routing layer while an ECO routes, and are removed before the database is written.
proc route_area_begin {} {
  set ::route_area_blockages {}
  if {![info exists ::env(ECO_ROUTE_AREA)] || $::env(ECO_ROUTE_AREA) eq ""} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $::env(ECO_ROUTE_AREA) {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set die [$block getDieArea]
  set boxes [list \
    [list [$die xMin] [$die yMin] $x1 [$die yMax]] \
    [list $x2 [$die yMin] [$die xMax] [$die yMax]] \
    [list $x1 [$die yMin] $x2 $y1] \
    [list $x1 $y2 $x2 [$die yMax]]]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    foreach box $boxes {
      lassign $box left bottom right top
      if {$right > $left && $top > $bottom} {
        lappend ::route_area_blockages [odb::dbObstruction_create $block $layer $left $bottom $right $top]
      }
    }
  }
  utl::info FLW 1021 "ECO: routing kept inside $::env(ECO_ROUTE_AREA) um by [llength $::route_area_blockages] blockages"
}

proc route_area_end {} {
  foreach blockage $::route_area_blockages {
    odb::dbObstruction_destroy $blockage
  }
  set ::route_area_blockages {}
}
