proc fail {message} {
  puts "flat_timing: fail, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc input_file {path what} {
  if {![file isfile $path]} { fail "$what '$path' not found" }
  return [file normalize $path]
}

proc finite {value} {
  expr {[string is double -strict $value] && $value > -1e20 && $value < 1e20}
}

# report text of one STA command
proc capture {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# time for the tables, or a mark
proc ns {value {blank -} {style %.3f}} {
  if {$value eq ""} { return $blank }
  return [format $style $value]
}

proc section {title} {
  puts $::report "\n## $title\n"
}

# partition copy holding a pin or cell, or top
proc domain {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::quads && [string first / $name] > 0} { return $head }
  return top
}

set started [clock seconds]

# SETTINGS
set mode [setting FLAT_MODE]
if {$mode ni {func shift}} { fail "FLAT_MODE is '$mode', not func or shift" }
set corner [setting FLAT_CORNER]
set parasitics [setting FLAT_PARASITICS spef]
if {$parasitics ni {spef none}} { fail "FLAT_PARASITICS is '$parasitics', not spef or none" }
set path_count [setting FLAT_PATHS 10]
set reports [file normalize [setting FLAT_REPORTS]]
file mkdir $reports
set report [open $reports/flat_timing.rpt w]
set project [file normalize [file dirname [info script]]/..]

# scan_en is held by case analysis in each mode, as at signoff. The flow's own setting frees it.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::env(SIGNOFF_MODE) $mode

puts $report "Flat timing of ctp_top with its partitions, mode $mode, corner $corner"
if {$parasitics eq "none"} {
  puts $report "MECHANICS TEST WITHOUT PARASITICS: wires have no delay and no load, so no figure here is a timing result."
}

# INPUTS
set liberty_files {}
foreach path [setting FLAT_LIBERTY] { lappend liberty_files [input_file $path "Liberty file"] }
set quad_netlist [input_file [setting FLAT_QUAD_NETLIST] "partition netlist"]
set top_netlist [input_file [setting FLAT_TOP_NETLIST] "top netlist"]
set sdc_file [input_file [setting FLAT_SDC $project/constraints/ctp_top.sdc] "constraint file"]
if {$parasitics eq "spef"} {
  set quad_spefs {}
  foreach word [setting FLAT_QUAD_SPEF] {
    if {[regexp {^([^=]+)=(.+)$} $word -> quad path]} {
      dict set quad_spefs $quad [input_file $path "SPEF of $quad"]
    } elseif {[llength [setting FLAT_QUAD_SPEF]] == 1} {
      set every_quad_spef [input_file $word "partition SPEF"]
    } else {
      fail "FLAT_QUAD_SPEF word '$word' is not instance=file"
    }
  }
  set top_spef [input_file [setting FLAT_TOP_SPEF] "top SPEF"]
}

section INPUTS
foreach path $liberty_files { puts $report "liberty      $path" }
puts $report "partition    $quad_netlist"
puts $report "top          $top_netlist"
puts $report "constraints  $sdc_file (SIGNOFF_MODE=$mode)"

# LIBRARIES AND NETLISTS
foreach path $liberty_files { read_liberty $path }
read_verilog $quad_netlist
read_verilog $top_netlist
link_design ctp_top

set quads {}
foreach cell [get_cells -filter "ref_name == ctp_quad" *] {
  if {[get_property $cell is_hierarchical] != 1} {
    fail "[get_full_name $cell] is a ctp_quad without a netlist"
  }
  lappend quads [get_full_name $cell]
}
set quads [lsort $quads]
if {[llength $quads] != 4} { fail "the top holds [llength $quads] partition copies ($quads), not 4" }
set cell_count [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
puts $report "copies       $quads"
puts $report "leaf cells   $cell_count"

# PARTITION CONNECTIONS
# Every pin of every copy meets a top net, and every input has a driver outside the copy: a top
# cell or port, or another copy, as along the scan chains.
foreach quad $quads {
  set open {}
  foreach pin [get_pins -of_objects [get_cells $quad]] {
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      lappend open $name
      continue
    }
    if {[get_property $pin direction] ne "input"} continue
    set drivers [concat [get_ports -quiet -of_objects $net -filter "direction == input"] \
                   [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {![llength $drivers]} { lappend open $name }
  }
  if {[llength $open]} {
    fail "[llength $open] pins of $quad meet no net or no driver in the top, [lrange $open 0 4] ..."
  }
}

# PARASITICS
# The top's extraction comes first: a copy's extraction then adds its side of each boundary net to
# the top net's network, where reading the top later would replace the stitched network.
section ANNOTATION
if {$parasitics eq "spef"} {
  if {[info exists every_quad_spef]} {
    foreach quad $quads { dict set quad_spefs $quad $every_quad_spef }
  }
  if {[lsort [dict keys $quad_spefs]] ne $quads} {
    fail "FLAT_QUAD_SPEF names [lsort [dict keys $quad_spefs]], the netlist holds $quads"
  }

  set messages [capture { read_spef $top_spef }]
  puts $report "top          $top_spef"
  dict for {quad path} $quad_spefs {
    append messages [capture { read_spef -path $quad $path }]
    puts $report [format "%-12s %s" $quad $path]
  }
  puts $report "One extraction at nominal RC for all corners: the kit's extraction rules hold a single corner."
  set warnings [regexp -all -line {^Warning} $messages]
  if {$warnings} {
    puts $report "\n[join [lrange [split [string trim $messages] \n] 0 19] \n]"
    fail "reading the parasitics gave $warnings warnings, see $reports/flat_timing.rpt"
  }

  # A driver whose pin meets no net, as on the clock tree's dummy loads, or whose net has no load,
  # as on a tree buffer left without sinks, needs no parasitics.
  set annotation [capture { report_parasitic_annotation -report_unannotated }]
  set unconnected 0
  set unannotated {}
  set partial {}
  set list ""
  foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set list unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set list partial
    } elseif {$list ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set net {}
      if {[get_ports -quiet $name] eq ""} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { fail "the annotation report names '$name', which is no pin or port" }
        set net [get_nets -quiet -of_objects $pin]
      }
      set loads 1
      if {$net ni {"" NULL}} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
          + [llength [get_ports -quiet -of_objects $net]]}]
      }
      if {$list eq "unannotated" && ($net in {"" NULL} || $loads == 0)} {
        incr unconnected
      } else {
        dict lappend $list [domain $name] $name
      }
    } elseif {$list eq "" || ![regexp {^  \S+$} $line]} {
      fail "the annotation report has an unread line '$line'"
    }
  }
  if {$list ne "partial"} { fail "the annotation report has no driver counts" }
  puts $report "\ndrivers without parasitics, and with part of them:"
  set failed 0
  foreach place [concat top $quads] {
    set counts {}
    foreach list {unannotated partial} {
      set names [expr {[dict exists [set $list] $place] ? [dict get [set $list] $place] : {}}]
      lappend counts [llength $names]
      incr failed [llength $names]
    }
    puts $report [format "  %-10s %6d %6d" $place {*}$counts]
  }
  puts $report "  $unconnected drivers meet no net or drive no load"
  if {$failed} {
    puts $report "\n[join [lrange [split [string trim $annotation] \n] 0 29] \n]"
    fail "$failed drivers without all their parasitics, see $reports/flat_timing.rpt"
  }
} else {
  puts $report "none (mechanics test)"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file

set problems [capture { check_setup -verbose -no_clock -generated_clocks -loops }]
if {[string trim $problems] ne ""} {
  puts $report "\n$problems"
  fail "the timing setup has problems: [lindex [split [string trim $problems] \n] 0]"
}

# partition clock, the one clock of the copies' registers
set register_pins [all_registers -edge_triggered -clock_pins]
set partition_clocks {}
foreach pin $register_pins {
  if {[domain [get_full_name $pin]] eq "top"} continue
  foreach clock [get_property $pin clocks] { dict incr partition_clocks [get_name $clock] }
}
if {[dict size $partition_clocks] != 1} {
  fail "the partition registers are clocked by [dict size $partition_clocks] clocks ([dict keys $partition_clocks]), not one"
}
set partition_clock [lindex [dict keys $partition_clocks] 0]
set period [get_property [get_clocks $partition_clock] period]

# OpenSTA shows clock uncertainty only in the constraints it writes back.
write_sdc -no_timestamp $reports/flat_timing.sdc
set written [read [set channel [open $reports/flat_timing.sdc]]]
close $channel
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty -$side (\\S+) \\\{?$partition_clock\\\}?\\s" $written -> uncertainty($side)]} {
    fail "no $side uncertainty on $partition_clock"
  }
}

# PATH GROUPS
set groups {}
foreach group [sta::path_group_names] {
  if {$group ne "unconstrained"} { lappend groups $group }
}

section SUMMARY
puts $report "Worst slack, total negative slack and violating endpoints in ns, per path group.\n"
set row "%-14s %10s %10s %6s %10s %10s %6s"
puts $report [format $row group setup_wns setup_tns count hold_wns hold_tns count]
set summary [open $reports/summary.txt w]
set totals {max {wns {} tns 0.0 count 0} min {wns {} tns 0.0 count 0}}
foreach group $groups {
  set cells [list $group]
  foreach delay {max min} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
    if {![llength $worst]} {
      lappend cells none 0.000 0
      continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set count 0
    # every violating endpoint, once
    foreach path_end [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
                        -endpoint_path_count 1 -slack_max 0.0] {
      set tns [expr {$tns + [get_property $path_end slack]}]
      incr count
    }
    set previous [dict get $totals $delay wns]
    dict set totals $delay wns [expr {$previous eq "" ? $wns : min($previous, $wns)}]
    dict set totals $delay tns [expr {[dict get $totals $delay tns] + $tns}]
    dict set totals $delay count [expr {[dict get $totals $delay count] + $count}]
    lappend cells [format %.3f $wns] [format %.3f $tns] $count
  }
  puts $report [format $row {*}$cells]
  puts $summary [join [concat $mode $corner $parasitics $cells] \t]
}
set cells [list all]
foreach delay {max min} {
  set wns [dict get $totals $delay wns]
  lappend cells [ns $wns none] [format %.3f [dict get $totals $delay tns]] \
    [dict get $totals $delay count]
}
puts $report [format $row {*}$cells]
puts $summary [join [concat $mode $corner $parasitics $cells] \t]
close $summary

# WORST PATHS
set paths [open $reports/paths.rpt w]
section "WORST PATHS"
puts $report "The $path_count worst endpoints of each group. Full paths are in paths.rpt.\n"
foreach delay {max min} {
  puts $report [capture { report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -format end }]
  puts $paths [capture { report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
                           -fields {slew cap input_pins fanout} -digits 3 }]
}

# BOUNDARY PATHS
proc crossing {path_end} {
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set place [domain [get_full_name $pin]]
    if {$previous ne "" && $place ne [lindex $previous 0]} {
      set inside [expr {$place eq "top" ? [lindex $previous 1] : $pin}]
      return [get_full_name [get_nets -of_objects $inside]]
    }
    set previous [list $place $pin]
  }
  return ""
}

section "BOUNDARY PATHS"
set outputs {}
set inputs {}
foreach quad $quads {
  lappend outputs {*}[get_pins -of_objects [get_cells $quad] -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_cells $quad] -filter "direction == input"] {
    if {[get_name $pin] ne "clk"} { lappend inputs $pin }
  }
}
set row "%9s  %-9s %-9s  %-28s %s"
foreach {title pins} [list "partition port to top" $outputs "top to partition port" $inputs] {
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set path_ends [find_timing_paths -through $pins -path_delay $delay -group_path_count $path_count \
                     -endpoint_path_count 1 -sort_by_slack]
    puts $report "$title, $check, the $path_count worst endpoints:\n"
    puts $report [format $row slack launch capture "boundary net" "startpoint -> endpoint"]
    foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
      set launch [get_property $path_end startpoint_clock]
      set capture [get_property $path_end endpoint_clock]
      puts $report [format $row [format %.3f [get_property $path_end slack]] \
        [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
        [crossing $path_end] \
        "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"]
    }
    if {![llength $path_ends]} { puts $report "  none" }
    puts $report ""
    puts $paths "$title, $check"
    puts $paths [capture { report_checks -through $pins -path_delay $delay -group_path_count 1 \
                             -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 }]
  }
}
close $paths

# CLOCK LATENCY
# A register's latency is the mean of its early and late rising arrival at the clock pin, as the
# constraints' mean clock arrival takes it.
set latencies {}
set early_latencies {}
set late_latencies {}
foreach pin $register_pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} continue
  foreach clock [get_property $pin clocks] {
    set edge [lindex [$clock waveform] 0]
    set key [list [get_name $clock] [domain [get_full_name $pin]]]
    dict lappend latencies $key [expr {($early + $late) / 2 - $edge}]
    dict lappend early_latencies $key [expr {$early - $edge}]
    dict lappend late_latencies $key [expr {$late - $edge}]
  }
}

section "CLOCK LATENCY"
puts $report "Latency of the registers' clock pins in ns, per clock and place. Offset is the place's mean less the top's.\n"
set row "%-10s %-9s %7s %8s %8s %8s %8s"
puts $report [format $row clock place count min mean max offset]
foreach clock [lsort -unique [lmap key [dict keys $latencies] {lindex $key 0}]] {
  set top_mean ""
  set all {}
  foreach place [concat top $quads] {
    if {![dict exists $latencies [list $clock $place]]} continue
    set values [dict get $latencies [list $clock $place]]
    lappend all {*}$values
    set mean [mean $values]
    if {$place eq "top"} { set top_mean $mean }
    puts $report [format $row $clock $place [llength $values] [format %.3f [tcl::mathfunc::min {*}$values]] \
      [format %.3f $mean] [format %.3f [tcl::mathfunc::max {*}$values]] \
      [ns [expr {$top_mean eq "" ? "" : $mean - $top_mean}] - %+.3f]]
  }
  puts $report [format $row $clock all [llength $all] [format %.3f [tcl::mathfunc::min {*}$all]] \
    [format %.3f [mean $all]] [format %.3f [tcl::mathfunc::max {*}$all]] -]
}
foreach quad $quads {
  set key [list $partition_clock $quad]
  if {![dict exists $latencies $key]} { fail "no register of $quad has a $partition_clock latency" }
  set early_mean($quad) [mean [dict get $early_latencies $key]]
  set late_mean($quad) [mean [dict get $late_latencies $key]]
}

# In one flat session the constraints' mean clock arrival takes in the partitions' registers too, so the
# top's port budgets refer to another register than in the top's own sign-off.
puts $report "\nThe top's port budgets refer to these registers, nearest the mean arrival of all registers of the session:"
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  dict set references "$clock $pin" 1
}
foreach reference [lsort [dict keys $references]] {
  lassign $reference clock pin
  puts $report [format "  %-10s %s (%s)" $clock $pin [domain $pin]]
}
puts $report ""
puts $report [capture { report_clock_skew -setup -digits 3 }]
puts $report [capture { report_clock_skew -hold -digits 3 }]

# PORT BUDGETS
# An input reads at the first cells behind the pin, so the read-off holds the wire into the copy.
# An output reads at its driver, with the required times of the loads outside the copy only.
proc port_group {pin} {
  set name [get_name $pin]
  if {[string match scan_* $name] || $name eq "test_mode"} { return "scan and test" }
  if {[get_property $pin direction] eq "output"} { return "south outputs" }
  if {[string match link_* $name]} { return links }
  if {$name in {clk rst_n}} { return "" }
  return "south inputs"
}

# larger max and smaller min of a read-off, with its port
proc keep {name key value at} {
  upvar 1 $name worst
  set current [dict get $worst $key]
  if {$current eq "" || ($key eq "max" ? $value > $current : $value < $current)} {
    dict set worst $key $value
    dict set worst ${key}_at $at
  }
}

proc shown {worst} {
  set words {}
  foreach key {max min} {
    set value [dict get $worst $key]
    lappend words [ns $value] [dict get $worst ${key}_at]
  }
  return $words
}

set budgets {}
foreach quad $quads {
  foreach pin [get_pins -of_objects [get_cells $quad]] {
    set group [port_group $pin]
    if {$group eq ""} continue
    set port [get_name $pin]
    set inner [get_nets -quiet $quad/$port]
    if {$inner eq ""} { fail "$quad/$port has no net of its name inside the copy" }
    set late {}
    set early {}
    if {$group eq "south outputs"} {
      set drivers [get_pins -quiet -of_objects $inner -filter "direction == output"]
      if {[llength $drivers] != 1} { fail "$quad/$port has [llength $drivers] drivers inside the copy" }
      set outer [get_nets -of_objects $pin]
      set loads [get_ports -quiet -of_objects $outer -filter "direction == output"]
      foreach load [get_pins -quiet -of_objects $outer -filter "direction == input"] {
        if {![get_property $load is_hierarchical]} {
          lappend loads $load
        } elseif {[domain [get_full_name $load]] ne $quad} {
          lappend loads {*}[get_pins -quiet -of_objects [get_nets [get_full_name $load]] -filter "direction == input"]
        }
      }
      foreach load $loads {
        foreach edge {rise fall} {
          set setup [get_property $load slack_max_$edge]
          set arrival [get_property [lindex $drivers 0] arrival_max_$edge]
          if {[finite $setup] && [finite $arrival]} {
            lappend late [expr {$period + $early_mean($quad) - $uncertainty(setup) - ($arrival + $setup)}]
          }
          set hold [get_property $load slack_min_$edge]
          set arrival [get_property [lindex $drivers 0] arrival_min_$edge]
          if {[finite $hold] && [finite $arrival]} {
            lappend early [expr {$late_mean($quad) + $uncertainty(hold) - ($arrival - $hold)}]
          }
        }
      }
    } else {
      foreach load [get_pins -quiet -of_objects $inner -filter "direction == input"] {
        foreach edge {rise fall} {
          set arrival [get_property $load arrival_max_$edge]
          if {[finite [get_property $load slack_max_$edge]] && [finite $arrival]} { lappend late [expr {$arrival - $late_mean($quad)}] }
          set arrival [get_property $load arrival_min_$edge]
          if {[finite [get_property $load slack_min_$edge]] && [finite $arrival]} { lappend early [expr {$arrival - $early_mean($quad)}] }
        }
      }
    }
    dict lappend budgets [list $group $quad] [list $port $late $early]
  }
}

section "PORT BUDGETS"
puts $report "Read-off for the port budgets of constraints/ctp_quad.sdc in ns, on $partition_clock with a period of"
puts $report "[format %.3f $period] ns and uncertainties of [format %.3f $uncertainty(setup)] ns (setup) and [format %.3f $uncertainty(hold)] ns (hold)."
puts $report "Each figure counts from the mean register latency of its copy: the late one for -max inputs and -min outputs,"
puts $report "the early one for -min inputs and -max outputs, as a reference register at the mean gives them."
puts $report "Inputs read the arrival at the first cells behind the pin, less the latency (-max and -min input delay)."
puts $report "Outputs read the required times at the copy's driver for the loads outside the copy: period plus latency less"
puts $report "setup uncertainty and setup required time, and latency plus hold uncertainty less hold required time"
puts $report "(-max and -min output delay). Timed counts the ports with a constrained path in this mode; only those are read.\n"
puts $report [format "%-8s %8s %8s" copy early late]
foreach quad $quads {
  puts $report [format "%-8s %8.3f %8.3f" $quad $early_mean($quad) $late_mean($quad)]
}
puts $report ""
set row "%-14s %-8s %5s %5s %8s  %-24s %8s  %-24s"
puts $report [format $row group copy ports timed max "at" min "at"]
set budget_file [open $reports/budgets.txt w]
set port_file [open $reports/ports.txt w]
foreach group {links "south inputs" "south outputs" "scan and test"} {
  set overall {ports 0 timed 0 max {} max_at - min {} min_at -}
  foreach quad $quads {
    if {![dict exists $budgets [list $group $quad]]} { fail "$quad has no port in the group $group" }
    set worst {ports 0 timed 0 max {} max_at - min {} min_at -}
    foreach entry [dict get $budgets [list $group $quad]] {
      lassign $entry port late early
      puts $port_file [join [list $group $quad $port [ns [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}] -] \
        [ns [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : ""}] -]] \t]
      dict incr worst ports
      if {[llength $late] || [llength $early]} { dict incr worst timed }
      if {[llength $late]} { keep worst max [tcl::mathfunc::max {*}$late] $port }
      if {[llength $early]} { keep worst min [tcl::mathfunc::min {*}$early] $port }
    }
    foreach key {max min} {
      if {[dict get $worst $key] ne ""} { keep overall $key [dict get $worst $key] "$quad/[dict get $worst ${key}_at]" }
    }
    dict incr overall ports [dict get $worst ports]
    dict incr overall timed [dict get $worst timed]
    puts $report [format $row $group $quad [dict get $worst ports] [dict get $worst timed] {*}[shown $worst]]
  }
  puts $report [format $row $group all [dict get $overall ports] [dict get $overall timed] {*}[shown $overall]]
  puts $budget_file [join [list $mode $corner $parasitics $group {*}[shown $overall]] \t]
}
close $budget_file
close $port_file

set seconds [expr {[clock seconds] - $started}]
puts $report "\nflat_timing: done, $mode at the $corner corner, $cell_count cells, $seconds s"
close $report
puts [read [set channel [open $reports/flat_timing.rpt]]]
close $channel
puts "flat_timing: done, $mode at the $corner corner, $cell_count cells, $seconds s"
