# CELL CLASSES
# Counts the placed cells of a database by what put them there. Repair buffers are told apart by
# the names that the resizer and the project's own scripts give them.
proc fail {message} {
  puts "cell_classes: fail, $message"
  exit 1
}

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {![file isfile $database]} {
  fail "database '$database' not found"
}
read_db $database
set block [ord::get_db_block]

# Name prefixes of inserted cells, first match wins
set rules {
  {clock       clkbuf* clkload* delaybuf* clktrunk* clk_* eco_clock_delay*}
  {antenna     port_antenna* ANTENNA*}
  {fanout      fanout*}
  {hold        hold*}
  {ports       input* output* scan_out_buffer*}
  {wires       wire*}
  {slew        load_slew* eco_macro_pin*}
  {setup       rebuffer* split* gate_clone* eco_*}
}

set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set class macros
  } elseif {[string match *fill* [$master getName]] || [string match *decap* [$master getName]] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} {
    continue
  } elseif {[$master isSequential]} {
    set class flops
  } else {
    set class logic
    foreach rule $rules {
      foreach pattern [lrange $rule 1 end] {
        if {[string match $pattern $name]} {
          set class [lindex $rule 0]
          break
        }
      }
      if {$class ne "logic"} {
        break
      }
    }
    # Tree buffers and inverters that the builder names after the net they drive
    if {$class eq "logic" && [string match *clknet* $name]} {
      set class clock
    }
  }
  dict incr counts $class
  if {![dict exists $areas $class]} {
    dict set areas $class 0.0
  }
  dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / 1e6}]
}

# REPORT
puts "Database: $database"
puts [format "%-10s %8s %12s" class cells "area (um2)"]
set total 0
foreach class {logic flops macros clock fanout hold ports wires slew setup antenna} {
  if {![dict exists $counts $class]} {
    puts [format "%-10s %8d %12.0f" $class 0 0]
    continue
  }
  incr total [dict get $counts $class]
  puts [format "%-10s %8d %12.0f" $class [dict get $counts $class] [dict get $areas $class]]
}
if {$total != [tcl::mathop::+ {*}[dict values $counts]]} {
  fail "a class is missing from the report"
}
puts [format "%-10s %8d" total $total]
