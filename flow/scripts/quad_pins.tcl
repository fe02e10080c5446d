set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set die_x1 [expr {[$die xMax] / double($micron)}]
set die_y1 [expr {[$die yMax] / double($micron)}]
set track 0.48

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_row {pins x y pitch} {
  foreach pin $pins {
    place_pin -pin_name $pin -layer [string trim $::env(PIN_LAYER)] -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# NORTH EDGE
# Each link's valid and 48 data bits sit together, link 0 at the west end, one link in each ninth of the edge.
set link_pitch [expr {6 * $track}]
set segment [expr {$die_x1 / 9.0}]
set group_width [expr {49 * $link_pitch}]
for {set link 0} {$link < 9} {incr link} {
  set pins [list "link_valid\[$link\]"]
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend pins "link_data\[[expr {48 * $link + $bit}]\]"
  }
  set x [expr {round(($link * $segment + ($segment - $group_width) / 2) / $track) * $track}]
  place_row $pins $x $die_y1 $link_pitch
}

# SOUTH EDGE
# Every south pin lies west of the SRAM stack, since no signal may cross it. The readout port is at
# the west end, the window sums end next to the clock, which stands just clear of the stack's west halo.
set stack_x $die_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_x [expr {min($stack_x, [[$inst getBBox] xMin] / double($micron) - [lindex $::env(SRAM_HALO) 2])}]
  }
}
set clock_x [expr {floor(($stack_x - $::env(CLOCK_PIN_GAP)) / $track) * $track}]
set south [concat \
  {rdo_req_valid} [bus rdo_req_start 16] [bus rdo_req_end 16] {rdo_ready rdo_valid rdo_last} [bus rdo_data 64] \
  [bus scan_in 8] [bus scan_out 8] {test_mode scan_en rst_n} \
  [bus stat_late 4] [bus stat_future 4] [bus stat_dropped 4] {stat_stored stat_bin_valid} [bus stat_bin 16] \
  [bus bin_time 16] [bus cfg_window 4] {cfg_run} \
  [bus psum_corner 4] [bus psum_row 20] [bus psum_col 20] [bus psum_full 96]]
set south_pitch [expr {3 * $track}]
set x [expr {$clock_x - (1 + [llength $south]) * $south_pitch}]
place_row $south $x 0 $south_pitch
place_pin -pin_name clk -layer [string trim $::env(PIN_LAYER)] -location [list $clock_x 0] -pin_size {0.2 1.0} -force_to_die_boundary
