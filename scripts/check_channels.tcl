set partition ctp_quad
set partition_count 4
set channel_limit 40.0                            ;# um

# DATABASE
set database [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : ""}]
if {![file isfile $database]} {
  puts "check_channels: fail, top database '$database' not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "Database: $database"

# PARTITION BOXES
puts [format "%-8s %10s %10s %10s %10s" Instance "x0 um" "y0 um" "x1 um" "y1 um"]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "check_channels: fail, [$inst getName] is [$inst getPlacementStatus]"
    exit 1
  }
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "%-8s %10.2f %10.2f %10.2f %10.2f" [$inst getName] [expr {[$box xMin] / $micron}] \
    [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
if {[llength $boxes] != $partition_count} {
  puts "check_channels: fail, [llength $boxes] instances of $partition, $partition_count planned"
  exit 1
}

# CHANNELS
# Only the gaps between neighbours in the row count. The end gaps lie between a partition and the
# core edge, and a pair that does not share rows has no channel between them.
set boxes [lsort -integer -index 1 $boxes]
set failures 0
set widest 0.0
foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
  lassign $west west_name - west_bottom west_right west_top
  lassign $east east_name east_left east_bottom - east_top
  set width [expr {($east_left - $west_right) / $micron}]
  set widest [expr {max($widest, $width)}]
  set line [format "Channel %s to %s: %.2f um" $west_name $east_name $width]
  if {$east_bottom >= $west_top || $west_bottom >= $east_top} {
    puts "$line, FAIL: the two are not in one row"
    incr failures
  } elseif {$width < 0} {
    puts "$line, FAIL: the two overlap"
    incr failures
  } elseif {$width > $channel_limit} {
    puts "$line, FAIL: wider than $channel_limit um"
    incr failures
  } else {
    puts $line
  }
}

set die [$block getDieArea]
puts [format "End gaps to the die edge: %.2f um west, %.2f um east" [expr {([lindex $boxes 0 1] - [$die xMin]) / $micron}] \
  [expr {([$die xMax] - [lindex $boxes end 3]) / $micron}]]
puts [format "Widest channel: %.2f um, limit %.1f um" $widest $channel_limit]
if {$failures} {
  puts "check_channels: fail, $failures of [expr {$partition_count - 1}] channels"
  exit 1
}
puts "check_channels: pass"
