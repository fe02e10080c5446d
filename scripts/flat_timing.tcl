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

# A SPEF must be extracted for this session's corner and for the level it annotates.
proc spef_file {path what design} {
  set path [input_file $path $what]
  if {![string match "${::corner}_*" [file tail $path]]} {
    fail "$what '$path' is not extracted for the $::corner corner"
  }
  set channel [open $path]
  set header [read $channel 4000]
  close $channel
  if {![regexp -line {^\*DESIGN "([^"]*)"} $header -> found]} { fail "$what '$path' has no *DESIGN line" }
  if {$found ne $design} { fail "$what '$path' is an extraction of $found, not $design" }
  if {![regexp -line {^\*C_UNIT (\S+ \S+)} $header -> unit]} { fail "$what '$path' has no *C_UNIT line" }
  set ::capacitance_unit($path) $unit
  return $path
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

proc quiet_read {what command} {
  set messages [uplevel 1 [list capture $command]]
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if {[llength $warnings]} { fail "reading $what gave [llength $warnings] warnings, first '[lindex $warnings 0]'" }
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

# PARTITION CONSTRAINTS
# The partition's own SDC runs in a child interpreter whose commands only note the port delays, so
# the budgets and their groups come from the file that the partition is signed off with.
proc partition_budgets {path} {
  set child [interp create]
  $child eval {
    set delays {}
    set bounded {}
    set clock_ports {}
    rename source tcl_source
    proc source {path} {
      # the sign-off helper only finds the reference register
      if {[string match /opt/signoff/* [file normalize $path]]} return
      uplevel #0 [list tcl_source $path]
    }
    proc get_ports {patterns} { return [list ports $patterns] }
    proc all_outputs {} { return [list ports * output] }
    proc all_inputs {} { return [list ports * input] }
    proc get_clocks {names} { return $names }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc create_clock {args} { lappend ::clock_ports [lindex $args end] }
    proc set_max_delay {args} {
      set index [lsearch $args -from]
      if {$index >= 0} { lappend ::bounded [lindex $args $index+1] }
    }
    proc note {direction words} {
      set sides {max min}
      set values {}
      for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
          -clock - -reference_pin { incr index }
          -max { set sides max }
          -min { set sides min }
          -add_delay { error "set_${direction}_delay -add_delay is not read" }
          default { lappend values $word }
        }
      }
      if {[llength $values] != 2} { error "set_${direction}_delay $words has no delay and port list" }
      lassign $values delay ports
      if {[lindex $ports 0] ne "ports"} { error "set_${direction}_delay $words names no ports" }
      foreach side $sides { lappend ::delays [list $direction $side $delay $ports] }
    }
    proc set_input_delay {args} { note input $args }
    proc set_output_delay {args} { note output $args }
    foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load set_false_path} {
      proc $command {args} {}
    }
  }
  if {[catch { $child eval [list source $path] } message]} {
    fail "the partition constraints '$path' do not read: $message"
  }

  # a group takes the name of the variable that holds its ports
  set names {}
  foreach name [$child eval { info globals }] {
    if {[$child eval [list array exists ::$name]]} continue
    set value [$child eval [list set ::$name]]
    if {[lindex $value 0] eq "ports" && ![dict exists $names $value]} {
      dict set names $value [string map {_ " "} $name]
    }
  }
  set delays {}
  foreach entry [$child eval { set delays }] {
    lassign $entry direction side delay ports
    set name [expr {[dict exists $names $ports] ? [dict get $names $ports] : [lindex $ports 1]}]
    lappend delays [list $direction $side $delay [lindex $ports 1] $name [lindex $ports 2]]
  }
  set result [list delays $delays bounded [lmap ports [$child eval { set bounded }] {lindex $ports 1}] \
                clocks [lmap ports [$child eval { set clock_ports }] {lindex $ports 1}]]
  interp delete $child
  return $result
}

proc port_matches {port patterns} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} { return 1 }
  }
  return 0
}

set started [clock seconds]

# SETTINGS
set mode [setting FLAT_MODE]
if {$mode ni {func shift}} { fail "FLAT_MODE is '$mode', not func or shift" }
set corner [setting FLAT_CORNER]
if {$corner ni {slow fast}} { fail "FLAT_CORNER is '$corner', not slow or fast" }
set parasitics [setting FLAT_PARASITICS spef]
if {$parasitics ni {spef none}} { fail "FLAT_PARASITICS is '$parasitics', not spef or none" }
set path_count [setting FLAT_PATHS 10]
set latency_limit [setting FLAT_LATENCY_LIMIT 0.15]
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
set quad_sdc_file [input_file [setting FLAT_QUAD_SDC $project/constraints/ctp_quad.sdc] "partition constraint file"]
if {$parasitics eq "spef"} {
  set top_spef [spef_file [setting FLAT_TOP_SPEF] "top SPEF" ctp_top]
  set quad_spefs {}
  foreach word [setting FLAT_QUAD_SPEF] {
    if {[regexp {^([^=]+)=(.+)$} $word -> quad path]} {
      dict set quad_spefs $quad [spef_file $path "SPEF of $quad" ctp_quad]
    } elseif {[llength [setting FLAT_QUAD_SPEF]] == 1} {
      set every_quad_spef [spef_file $word "partition SPEF" ctp_quad]
    } else {
      fail "FLAT_QUAD_SPEF word '$word' is not instance=file"
    }
  }
}
set budget_setup [partition_budgets $quad_sdc_file]

section INPUTS
foreach path $liberty_files { puts $report "liberty      $path" }
puts $report "partition    $quad_netlist"
puts $report "top          $top_netlist"
puts $report "constraints  $sdc_file (SIGNOFF_MODE=$mode)"
puts $report "budgets      $quad_sdc_file (SIGNOFF_MODE=$mode)"

# LIBRARIES AND NETLISTS
foreach path $liberty_files { quiet_read $path { read_liberty $path } }
quiet_read $quad_netlist { read_verilog $quad_netlist }
quiet_read $top_netlist { read_verilog $top_netlist }
quiet_read "the netlists" { link_design ctp_top }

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
  puts $report [format "%-12s %s (C_UNIT %s)" top $top_spef $capacitance_unit($top_spef)]
  dict for {quad path} $quad_spefs {
    append messages [capture { read_spef -path $quad $path }]
    puts $report [format "%-12s %s (C_UNIT %s)" $quad $path $capacitance_unit($path)]
  }
  puts $report "Sign-off's extraction for the $corner corner, read by every copy under its instance path."
  set warnings [regexp -all -line {^(?:Warning|Error)} $messages]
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
quiet_read $sdc_file { read_sdc $sdc_file }

# The spare flops (flow/scripts/spare_cells.tcl) hold their clock pins on a low tie cell, so
# check_setup lists those pins as unclocked. A listed pin is left out only when it is the CLK pin
# of an instance named spare_* on a net that sg13g2_tielo drives; a section whose pins are all
# left out goes with them, and every other line stays a problem.
proc spare_clock_pin {name} {
  if {![regexp {(^|/)spare_[^/]*/CLK$} $name]} {
    return 0
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}
proc without_spare_clocks {problems} {
  set sections {}
  foreach line [split [string trim $problems] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [llength $sections]} {
      if {[spare_clock_pin $name]} {
        incr ::spare_clock_pins
        continue
      }
      lset sections end 1 [concat [lindex $sections end 1] [list $line]]
    } else {
      lappend sections [list $line {}]
    }
  }
  set kept {}
  foreach section $sections {
    lassign $section header lines
    if {[llength $lines] || ![regexp {unclocked register/latch pins} $header]} {
      lappend kept $header {*}$lines
    }
  }
  return [join $kept \n]
}
set ::spare_clock_pins 0
set problems [without_spare_clocks [capture { check_setup -verbose -no_clock -generated_clocks -loops }]]
puts $report "\nSpare flop clock pins on a low tie, left out of check_setup: $::spare_clock_pins"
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

# CLOCK LATENCY
# A register's latency is the mean of its early and late rising arrival at the clock pin, as the
# constraints' mean clock arrival takes it.
set latencies {}
set early_latencies {}
set late_latencies {}
set pin_latency {}
foreach pin $register_pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} continue
  foreach clock [get_property $pin clocks] {
    set edge [lindex [$clock waveform] 0]
    set key [list [get_name $clock] [domain [get_full_name $pin]]]
    set latency [expr {($early + $late) / 2 - $edge}]
    dict lappend latencies $key $latency
    dict lappend early_latencies $key [expr {$early - $edge}]
    dict lappend late_latencies $key [expr {$late - $edge}]
    dict set pin_latency [get_name $clock] [get_full_name $pin] $latency
  }
}

section "CLOCK LATENCY"
puts $report "Latency of the registers' clock pins in ns, per clock and place. Offset is the place's mean less the top's,"
puts $report "and a copy more than [format %.3f $latency_limit] ns away is marked apart.\n"
set row "%-10s %-9s %7s %8s %8s %8s %8s  %s"
puts $report [format $row clock place count min mean max offset flag]
set latency_file [open $reports/latency.txt w]
set top_means {}
foreach clock [lsort -unique [lmap key [dict keys $latencies] {lindex $key 0}]] {
  set top_mean ""
  set all {}
  foreach place [concat top $quads] {
    if {![dict exists $latencies [list $clock $place]]} continue
    set values [dict get $latencies [list $clock $place]]
    lappend all {*}$values
    set mean [mean $values]
    set offset ""
    set flag ""
    if {$place eq "top"} {
      set top_mean $mean
      dict set top_means $clock $mean
    } elseif {$top_mean ne ""} {
      set offset [expr {$mean - $top_mean}]
      if {abs($offset) > $latency_limit} { set flag apart }
    } else {
      set flag "no top registers"
    }
    set cells [list $clock $place [llength $values] [format %.3f [tcl::mathfunc::min {*}$values]] \
      [format %.3f $mean] [format %.3f [tcl::mathfunc::max {*}$values]] [ns $offset - %+.3f] $flag]
    puts $report [format $row {*}$cells]
    puts $latency_file [join [concat $mode $corner $parasitics [lrange $cells 0 6] [list [expr {$flag eq "" ? "-" : $flag}]]] \t]
  }
  set cells [list $clock all [llength $all] [format %.3f [tcl::mathfunc::min {*}$all]] \
    [format %.3f [mean $all]] [format %.3f [tcl::mathfunc::max {*}$all]] \
    [ns [expr {$top_mean eq "" ? "" : [mean $all] - $top_mean}] - %+.3f] ""]
  puts $report [format $row {*}$cells]
  puts $latency_file [join [concat $mode $corner $parasitics [lrange $cells 0 6] -] \t]
}
close $latency_file
foreach quad $quads {
  set key [list $partition_clock $quad]
  if {![dict exists $latencies $key]} { fail "no register of $quad has a $partition_clock latency" }
  set early_mean($quad) [mean [dict get $early_latencies $key]]
  set late_mean($quad) [mean [dict get $late_latencies $key]]
}
puts $report ""
puts $report [capture { report_clock_skew -setup -digits 3 }]
puts $report [capture { report_clock_skew -hold -digits 3 }]

# PORT REFERENCE
# In one flat session the constraints' mean clock arrival takes in the partitions' registers too, so the
# top's port budgets count from another register than in the top's own sign-off.
section "PORT REFERENCE"
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  dict set references "$clock $pin" 1
}
if {![dict size $references] && $parasitics eq "spef"} { fail "the top's port budgets have no reference register" }
puts $report "The top's port budgets count from these registers, nearest the mean arrival of every register on"
puts $report "their clock in this session, the partitions' included (latencies in ns):\n"
set row "%-10s %-9s %8s %9s %9s %9s  %s"
puts $report [format $row clock place latency "all mean" "top mean" "all-top" "register clock pin"]
foreach reference [lsort [dict keys $references]] {
  lassign $reference clock pin
  set all {}
  dict for {key values} $latencies {
    if {[lindex $key 0] eq $clock} { lappend all {*}$values }
  }
  if {![dict exists $pin_latency $clock $pin] || ![dict exists $top_means $clock]} {
    fail "the reference register $pin of $clock has no latency"
  }
  set top_mean [dict get $top_means $clock]
  puts $report [format $row $clock [domain $pin] [format %.3f [dict get $pin_latency $clock $pin]] \
    [format %.3f [mean $all]] [format %.3f $top_mean] [format %+.3f [expr {[mean $all] - $top_mean}]] $pin]
}
puts $report "\nIn the top's own sign-off the partitions are views, so only the top's registers make the mean there."

# PORT BUDGETS
# An input reads at the first cells behind the pin, so the read-off holds the wire into the copy.
# An output reads at its driver, with the required times of the loads outside the copy only.
set budget_groups {}
set port_budget {}
set bounded_ports {}
foreach pin [get_pins -of_objects [get_cells [lindex $quads 0]]] {
  set port [get_name $pin]
  set direction [get_property $pin direction]
  if {[port_matches $port [dict get $budget_setup clocks]]} continue
  if {[port_matches $port [dict get $budget_setup bounded]]} {
    lappend bounded_ports $port
    continue
  }
  set found {}
  foreach entry [dict get $budget_setup delays] {
    lassign $entry entry_direction side delay patterns name only
    if {$entry_direction ne $direction || ($only ne "" && $only ne $direction)} continue
    if {![port_matches $port $patterns]} continue
    dict set found $side $delay
    if {$side eq "max"} { dict set found group $name }
  }
  foreach key {max min group} {
    if {![dict exists $found $key]} { fail "partition port $port has no -$key budget in $quad_sdc_file" }
  }
  dict set port_budget $port $found
}
set used [lsort -unique [lmap found [dict values $port_budget] {dict get $found group}]]
foreach entry [dict get $budget_setup delays] {
  set group [lindex $entry 4]
  if {$group ni $budget_groups && $group in $used} { lappend budget_groups $group }
}
set port_names [lmap pin [get_pins -of_objects [get_cells [lindex $quads 0]]] {get_name $pin}]
foreach entry [dict get $budget_setup delays] {
  lassign $entry direction side delay patterns name
  set matched 0
  foreach port $port_names { if {[port_matches $port $patterns]} { set matched 1; break } }
  if {!$matched && $patterns ne "*"} { fail "the $name budget of $quad_sdc_file matches no partition port" }
}

set readoffs {}
foreach quad $quads {
  foreach pin [get_pins -of_objects [get_cells $quad]] {
    set port [get_name $pin]
    if {![dict exists $port_budget $port]} continue
    set inner [get_nets -quiet $quad/$port]
    if {$inner eq ""} { fail "$quad/$port has no net of its name inside the copy" }
    set late {}
    set early {}
    if {[get_property $pin direction] eq "output"} {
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
    dict lappend readoffs [list [dict get $port_budget $port group] $quad] [list $port $late $early]
  }
}

section "PORT BUDGETS"
puts $report "Read-off against the port budgets of $quad_sdc_file in ns, on $partition_clock with a period of"
puts $report "[format %.3f $period] ns and uncertainties of [format %.3f $uncertainty(setup)] ns (setup) and [format %.3f $uncertainty(hold)] ns (hold)."
puts $report "Each figure counts from the mean register latency of its own copy: the late one for -max inputs and -min outputs,"
puts $report "the early one for -min inputs and -max outputs, as a reference register at the mean gives them."
puts $report "Inputs read the arrival at the first cells behind the pin, less the latency (-max and -min input delay)."
puts $report "Outputs read the required times at the copy's driver for the loads outside the copy: period plus latency less"
puts $report "setup uncertainty and setup required time, and latency plus hold uncertainty less hold required time"
puts $report "(-max and -min output delay). A group misses where its late figure is over its -max budget or its early"
puts $report "figure under its -min budget. Timed counts the ports with a constrained path in this mode; only those are read.\n"
if {[llength $bounded_ports]} {
  puts $report "Not read: [join $bounded_ports {, }], held to a set_max_delay bound instead of a budget.\n"
}
puts $report [format "%-8s %8s %8s" copy early late]
foreach quad $quads {
  puts $report [format "%-8s %8.3f %8.3f" $quad $early_mean($quad) $late_mean($quad)]
}
puts $report ""
set row "%-14s %-8s %5s %5s %8s %7s  %-22s %8s %7s  %-22s %s"
puts $report [format $row group copy ports timed late budget "at" early budget "at" status]
set budget_file [open $reports/budgets.txt w]
set port_file [open $reports/ports.txt w]
set misses 0
foreach group $budget_groups {
  set limits {}
  foreach quad $quads {
    set late_worst {}
    set late_at -
    set early_worst {}
    set early_at -
    set timed 0
    set entries [dict get $readoffs [list $group $quad]]
    foreach entry $entries {
      lassign $entry port late early
      set budget [dict get $port_budget $port]
      if {[dict size $limits] && ([dict get $limits max] != [dict get $budget max] || [dict get $limits min] != [dict get $budget min])} {
        fail "the ports of the group $group have more than one budget"
      }
      set limits $budget
      set port_late [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}]
      set port_early [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : ""}]
      puts $port_file [join [list $mode $corner $group $quad $port [ns $port_late] [ns $port_early]] \t]
      if {$port_late ne "" || $port_early ne ""} { incr timed }
      if {$port_late ne "" && ($late_worst eq "" || $port_late > $late_worst)} {
        set late_worst $port_late
        set late_at $port
      }
      if {$port_early ne "" && ($early_worst eq "" || $port_early < $early_worst)} {
        set early_worst $port_early
        set early_at $port
      }
    }
    # compared at the reports' resolution of 1 ps
    set status pass
    if {!$timed} {
      set status untimed
    } elseif {($late_worst ne "" && [format %.3f $late_worst] > [dict get $limits max] + 1e-9) ||
              ($early_worst ne "" && [format %.3f $early_worst] < [dict get $limits min] - 1e-9)} {
      set status MISS
      incr misses
    }
    set cells [list $group $quad [llength $entries] $timed [ns $late_worst] [format %.3f [dict get $limits max]] $late_at \
      [ns $early_worst] [format %.3f [dict get $limits min]] $early_at $status]
    puts $report [format $row {*}$cells]
    puts $budget_file [join [concat $mode $corner $parasitics $cells] \t]
  }
}
close $budget_file
close $port_file
if {$misses} { puts $report "\n$misses port groups over budget in some copy." }

# RESET ASSERTION
# Preset and clear arcs are left off for every report above and turned on only here. With them on,
# a path runs from a synchronizer's flop through the reset pin of each register it clears and on
# from that register's output. Registers that the same reset input clears, through this
# synchronizer or another, are held in reset themselves, so only the paths into other registers count.
# A clock whose registers that input mostly clears is in reset with them: its registers and SRAMs
# that no reset clears hold arbitrary values afterwards, as after power-up, which the four-state
# bench starts from. Those paths are reported, and only paths into a clock that keeps running count
# as misses. With scan_en held low in func, a scan data pin is not sampled and is left out.
section "RESET ASSERTION"
set register_cells {}
foreach cell [all_registers -edge_triggered -cells] { dict set register_cells [get_full_name $cell] 1 }
set synchronizers [list "core reset" {u_core_reset*} "register clock gate" {u_register_clock.u_gate_reset*} \
                     "register reset" {u_register_clock.u_register_reset*}]
foreach quad $quads { lappend synchronizers "$quad reset" [list $quad/u_reset_sync*] }
set sources {}
foreach {source patterns} $synchronizers {
  set flops {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[dict exists $register_cells [get_full_name $cell]]} { lappend flops $cell }
    }
  }
  if {![llength $flops]} { fail "no register matches the reset synchronizer $patterns" }
  dict set sources $source $flops
}

set sta_preset_clear_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} { fail "preset and clear arcs stay disabled" }
set clear_pins [all_registers -edge_triggered -async_pins]

proc register_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Registers that a reset reaches, through the clear arcs of the registers before them. The fanout
# search stops at a register, so each register it clears starts the next round from its outputs.
proc cleared_by {start} {
  set cleared {}
  set front $start
  while {[llength $front]} {
    set next {}
    foreach pin [sta::find_fanout_pins $front 1 0 0 0 0 0] {
      if {![dict exists $::clear_names [get_full_name $pin]]} continue
      set register [register_of $pin]
      if {[dict exists $cleared $register]} continue
      dict set cleared $register 1
      lappend next {*}[get_pins -of_objects [$pin instance] -filter "direction == output"]
    }
    set front $next
  }
  return $cleared
}

# Input ports behind a synchronizer, back through the data and reset pins of the registers on the
# way (D is the kit's data pin, and the scan pins would lead along the chain to other synchronizers).
proc reset_inputs {start} {
  set inputs {}
  set seen {}
  set front $start
  while {[llength $front]} {
    set next {}
    foreach pin [sta::find_fanin_pins $front 1 0 0 0 0 0] {
      set name [get_full_name $pin]
      if {[get_ports -quiet $name] ne ""} {
        dict set inputs $name 1
        continue
      }
      if {[get_property $pin direction] ne "output" || [dict exists $seen $name]} continue
      dict set seen $name 1
      foreach other [get_pins -of_objects [$pin instance]] {
        if {[dict exists $::clear_names [get_full_name $other]] || [get_name $other] eq "D"} { lappend next $other }
      }
    }
    set front $next
  }
  return [lsort [dict keys $inputs]]
}

# A synchronizer whose reset pin the input drives asserts with it, one that samples it at its data
# pin asserts on a clock edge. Either way the registers that its outputs clear are held in reset.
set clear_names {}
foreach pin $clear_pins { dict set clear_names [get_full_name $pin] $pin }
set reset_inputs {}
set reset_starts {}
dict for {source flops} $sources {
  set own {}
  set outputs {}
  foreach flop $flops {
    foreach pin [get_pins -of_objects $flop] {
      if {[dict exists $clear_names [get_full_name $pin]] || [get_name $pin] eq "D"} { lappend own $pin }
      if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
    }
  }
  set inputs [reset_inputs $own]
  if {![llength $inputs]} { fail "no input port reaches the $source synchronizer" }
  dict set reset_inputs $source $inputs
  dict lappend reset_starts $inputs {*}$outputs
}
set cleared_registers {}
dict for {inputs outputs} $reset_starts {
  dict set cleared_registers $inputs [cleared_by [concat [lmap name $inputs {[sta::top_instance] find_pin $name}] $outputs]]
}

# The master clock also reaches the registers of a clock generated from it, so each register goes
# to the clock with the fewest registers among those that reach it.
set clock_counts {}
foreach clock [all_clocks] {
  lappend clock_counts [list $clock [llength [all_registers -edge_triggered -clock $clock -cells]]]
}
set register_clock {}
foreach entry [lsort -integer -index 1 $clock_counts] {
  set clock [lindex $entry 0]
  foreach cell [all_registers -edge_triggered -clock $clock -cells] {
    set name [get_full_name $cell]
    if {![dict exists $register_clock $name]} { dict set register_clock $name [get_name $clock] }
  }
}

# The reset input that clears most of a clock's registers owns that clock
set owners {}
foreach clock [all_clocks] {
  set owner none
  set most 0
  dict for {inputs cleared} $cleared_registers {
    set count 0
    dict for {name register_clock_name} $register_clock {
      if {$register_clock_name eq [get_name $clock] && [dict exists $cleared $name]} { incr count }
    }
    if {$count > $most} {
      set owner $inputs
      set most $count
    }
  }
  dict set owners [get_name $clock] $owner
}

puts $report "Worst slack in ns of the paths from each synchronizer's flops through a preset or clear arc to a register's"
puts $report "data pin, by the clock of that register. Cleared counts the registers whose reset pins the synchronizer's"
puts $report "reset input reaches. Held counts the data pins of those registers that the paths reach, which are left out,"
puts $report "and outside those of every other register, which the slack covers. Domain says whether the reset input"
puts $report "clears most of that clock's registers (in reset) or not (running). Only running rows count as misses.\n"
set row "%-20s %-11s %-9s %5s %7s %6s %7s %9s %6s %9s %6s %-8s  %s"
puts $report [format $row synchronizer input clock flops cleared held outside setup miss hold miss domain "worst setup path"]
set reset_file [open $reports/reset.txt w]
set paths [open $reports/paths.rpt a]
set found 0
dict for {source flops} $sources {
  set inputs [dict get $reset_inputs $source]
  set cleared [dict get $cleared_registers $inputs]
  foreach clock [all_clocks] {
    set data_pins {}
    foreach pin [all_registers -edge_triggered -clock $clock -data_pins] {
      set register [register_of $pin]
      if {[dict exists $register_clock $register] && [dict get $register_clock $register] ne [get_name $clock]} continue
      if {$mode eq "func" && [regexp {/SC[DE]$} [get_full_name $pin]]} continue
      lappend data_pins $pin
    }
    if {![llength $data_pins]} continue
    set cells [list $source [join $inputs ,] [get_name $clock] [llength $flops] [dict size $cleared]]
    set reached {}
    set slacks {}
    set worst_path -
    foreach delay {max min} {
      set path_ends [find_timing_paths -from $flops -through $clear_pins -to $data_pins -path_delay $delay \
                       -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
      set worst ""
      set negative 0
      foreach path_end $path_ends {
        set endpoint [get_property $path_end endpoint]
        dict set reached [get_full_name $endpoint] [dict exists $cleared [register_of $endpoint]]
        if {[dict exists $cleared [register_of $endpoint]]} continue
        set slack [get_property $path_end slack]
        if {$worst eq ""} {
          set worst $path_end
          if {$delay eq "max"} {
            set worst_path "[get_full_name [get_property $path_end startpoint]] -> [get_full_name $endpoint]"
          }
        }
        if {$slack < 0} { incr negative }
      }
      if {$worst eq ""} {
        lappend slacks none 0
        continue
      }
      lappend slacks [format %.3f [get_property $worst slack]] $negative
      puts $paths "reset assertion, $source to [get_name $clock], [expr {$delay eq "max" ? "setup" : "hold"}]"
      puts $paths [capture { report_checks -from $flops -through $clear_pins -to [get_property $worst endpoint] \
                               -path_delay $delay -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 }]
    }
    if {![dict size $reached]} continue
    incr found
    set inside [llength [lsearch -all -exact [dict values $reached] 1]]
    lappend cells $inside [expr {[dict size $reached] - $inside}] {*}$slacks
    lappend cells [expr {[dict get $owners [get_name $clock]] eq $inputs ? "in_reset" : "running"}]
    puts $report [format $row {*}$cells $worst_path]
    puts $reset_file [join [concat $mode $corner $parasitics $cells] \t]
  }
}
if {!$found} {
  puts $reset_file [join [list $mode $corner $parasitics none - - 0 0 0 0 none 0 none 0 none] \t]
}
close $paths
close $reset_file
if {!$found} {
  puts $report "none: no synchronizer reaches a data pin through a preset or clear arc in this mode."
  if {$mode eq "func"} { fail "no reset assertion path from the synchronizers in the func mode" }
}

set seconds [expr {[clock seconds] - $started}]
puts $report "\nflat_timing: done, $mode at the $corner corner, $cell_count cells, $seconds s"
close $report
puts [read [set channel [open $reports/flat_timing.rpt]]]
close $channel
puts "flat_timing: done, $mode at the $corner corner, $cell_count cells, $seconds s"
