# The customer asks for 52% at the start of placement. One point is about 11,900 um2 of cells, 2% of
# the netlist, while the core height moves the figure in steps of 0.23 points (one row). A netlist
# that drifts out of the band is met with a new core height, not with a wider band.
set target 52.0                                   ;# percent
set tolerance 1.0                                 ;# points either side

# DATABASE
set database [expr {[info exists ::env(QUAD_ODB)] ? $::env(QUAD_ODB) : ""}]
if {![file isfile $database]} {
  puts "check_utilization: fail, partition database '$database' not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "Database: $database"

# AREAS
set cell_area 0
set sram_area 0
set cells 0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {wide([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    incr sram_area $area
    incr srams
  } else {
    incr cell_area $area
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {wide([$core dx]) * [$core dy]}]
set square_micron [expr {double([$block getDbUnitsPerMicron]) ** 2}]
if {$cells == 0 || $srams == 0 || $core_area == 0} {
  puts "check_utilization: fail, $cells cells, $srams SRAMs and a core of $core_area dbu2 cannot be measured"
  exit 1
}

# UTILIZATION
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
puts [format "Standard cells: %d, %.0f um2" $cells [expr {$cell_area / $square_micron}]]
puts [format "SRAMs: %d, %.0f um2" $srams [expr {$sram_area / $square_micron}]]
puts [format "Core: %.2f x %.2f um, %.0f um2" [expr {[$core dx] / sqrt($square_micron)}] \
  [expr {[$core dy] / sqrt($square_micron)}] [expr {$core_area / $square_micron}]]
puts [format "Utilization: %.2f%%, target %.0f%% +/- %.1f" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts [format "check_utilization: fail, %.2f%% is outside %.1f%% to %.1f%%" $utilization \
    [expr {$target - $tolerance}] [expr {$target + $tolerance}]]
  exit 1
}
puts "check_utilization: pass"
