# Lists the start cells that a functional ECO removed or moved, and writes the [frozen] table at
# the end of the level's sign-off configuration, below the marker line.
set start_path $::env(FROZEN_START)
set final_path $::env(FROZEN_FINAL)
set config $::env(FROZEN_CONFIG)
set marker "# FROZEN TABLE"
set change [expr {[info exists ::env(FROZEN_CHANGE)] ? $::env(FROZEN_CHANGE) : "readout change"}]

# START CELLS
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_path
array set start {}
# Sign-off's placement item counts neither fill nor antenna diodes
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set start([$inst getName]) [$inst getLocation]
  set start_master([$inst getName]) [[$inst getMaster] getName]
}

# FINAL CELLS
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $final_path
set block [[$final_db getChip] getBlock]
set removed {}
set moved {}
foreach name [lsort [array names start]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } elseif {[$inst getLocation] ne $start($name)} {
    lappend moved $name
  }
}
# The change's figures: cells added (diodes and fill apart), and start cells whose master changed
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  if {![info exists start($name)]} {
    incr added
  } elseif {[[$inst getMaster] getName] ne $start_master($name)} {
    incr resized
  }
}
if {![llength [array names start]] || ![llength [$block getInsts]]} {
  puts "frozen_except: fail, empty database"
  exit 1
}

# TABLE
# Names are written as sign-off prints them, without the database's escapes.
proc quoted {names} {
  return [join [lmap name $names {format {"%s"} [string map {\\ {}} $name]}] ", "]
}
set handle [open $config]
set text [read $handle]
close $handle
set cut [string first "\n$marker" $text]
if {$cut < 0} {
  puts "frozen_except: fail, no line '$marker' in $config"
  exit 1
}
set handle [open $config w]
puts $handle [string range $text 0 $cut]$marker
puts $handle "# Written by scripts/frozen_except.tcl from $::env(FROZEN_START_NAME) and $::env(FROZEN_FINAL_NAME)."
puts $handle {[frozen]}
puts $handle "start = \"$::env(FROZEN_START_NAME)\""
puts $handle {keep = ["ports", "pins", "pin_order", "outline", "placement"]}
puts $handle "except = \[[quoted [concat $removed $moved]]\]"
puts $handle "reason = \"The $change replaces the fan-in cones of the changed registers by those of the new\
netlist. The [llength $removed] cells listed first drove only the old cones, or the removed registers, and\
were removed; the [llength $moved] after them were resized by the timing rounds and legalized again.\""
close $handle
puts "frozen_except: [llength $removed] removed and [llength $moved] moved of [llength [array names start]] start cells"
puts "frozen_except: $added cells added, $resized start cells resized (fill and antenna diodes not counted)"
