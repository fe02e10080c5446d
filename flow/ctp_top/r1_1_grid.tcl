# TOPMETAL2 STRAPS
# Release 1.1 adds the request queues' power to the partitions, and the drop at the middle copies
# rose over the top's share (1.0017% against 1%, at u_quad1). Each horizontal TopMetal2 strap grows
# from 4.0 to 4.9 um about its centre, still under the 5 um at which TM2.bR starts. The supply pins,
# the vias and the strap ends, where the supply enters, stay as they are.
set grid_block [ord::get_db_block]
set grid_dbu [$grid_block getDbUnitsPerMicron]
set strap_width [expr {round(4.0 * $grid_dbu)}]
set grown_width [expr {round(4.9 * $grid_dbu)}]
set grown 0
foreach name {VDD VSS} {
  foreach swire [[$grid_block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDY] != $strap_width
          || [$box getDX] <= [$box getDY]} {
        continue
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set half [expr {$grown_width / 2}]
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {$centre - $half}] \
        [$box xMax] [expr {$centre + $half}] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr grown
    }
  }
}
utl::info FLW 1022 "ECO: $grown TopMetal2 straps grown to 4.9 um"
