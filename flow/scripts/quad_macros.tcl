set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set site_width 0.48
set row_height 3.78

# SRAM BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 2} {
  error "expected two SRAM banks, found [llength $banks]"
}

lassign $::env(SRAM_ORIENTATIONS) lower_orient upper_orient
lassign $::env(SRAM_HALO) pin_halo back_halo end_halo
set channel [string trim $::env(SRAM_CHANNEL)]

# The stack stands against the east edge, so the south edge west of it stays open for the pins and
# the clock. The banks face each other across a channel of rows that holds their address, data and
# read registers, so no net has to cross an SRAM. Their backs face the core's south edge and the logic.
set master [[lindex $banks 0] getMaster]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
set x [expr {$core_x0 + floor(($core_x1 - $end_halo - $width - $core_x0) / $site_width) * $site_width}]
set lower_y [expr {$core_y0 + ceil($back_halo / $row_height) * $row_height}]
set upper_y [expr {$core_y0 + ceil(($lower_y + $height + $channel - $core_y0) / $row_height) * $row_height}]

place_macro -macro_name [[lindex $banks 0] getName] -location [list $x $lower_y] -orientation $lower_orient -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $x $upper_y] -orientation $upper_orient -exact

# KEEP-OUT HALOS
create_blockage -region [list [expr {$x - $end_halo}] $core_y0 \
  [expr {$x + $width + $end_halo}] [expr {$lower_y + $height + $pin_halo}]]
create_blockage -region [list [expr {$x - $end_halo}] [expr {$upper_y - $pin_halo}] \
  [expr {$x + $width + $end_halo}] [expr {$upper_y + $height + $back_halo}]]

foreach inst $banks {
  $inst setPlacementStatus FIRM
}
