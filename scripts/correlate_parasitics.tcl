proc fail {message} {
  puts "correlate_parasitics: fail, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc input_file {path what} {
  if {![file isfile $path]} { fail "$what '$path' not found" }
  return [file normalize $path]
}

# Endpoint slacks of one parasitic source, one line per corner, check and endpoint
proc write_slacks {source} {
  set handle [open $::out/slack_$source.txt w]
  foreach {corner delay} {slow max slow min fast min} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                -endpoint_path_count 1]
    foreach end $ends {
      puts $handle [format "%s %s %s %.4f" $corner $delay [get_full_name [$end pin]] \
                      [expr {[$end slack] * 1e9}]]
    }
  }
  close $handle
  puts "$source, worst of both corners"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# SETTINGS
set level [setting CORRELATION_LEVEL]
set out [file normalize [setting CORRELATION_OUT]]
set odb [input_file [setting CORRELATION_ODB] "routed database"]
set sdc [input_file [setting CORRELATION_SDC] "constraint file"]
set layer_rc [input_file [setting CORRELATION_RC] "layer RC file"]
set final_spef [input_file [setting CORRELATION_FINAL_SPEF] "flow extraction"]
set signoff_slow [input_file [setting CORRELATION_SIGNOFF_SLOW] "slow extraction"]
set signoff_fast [input_file [setting CORRELATION_SIGNOFF_FAST] "fast extraction"]
set liberty [dict create]
foreach corner {slow fast} {
  foreach path [setting CORRELATION_LIBERTY_[string toupper $corner]] {
    dict lappend liberty $corner [input_file $path "$corner Liberty file"]
  }
}
set min_layer [setting CORRELATION_MIN_LAYER]
set max_layer [setting CORRELATION_MAX_LAYER]
set adjust_metal2 [setting CORRELATION_ADJUST_METAL2]
set adjust_metal3 [setting CORRELATION_ADJUST_METAL3]
file mkdir $out

# DESIGN
define_corners slow fast
dict for {corner paths} $liberty {
  foreach path $paths { read_liberty -corner $corner $path }
}
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} { fail "$odb holds [$block getName], not $level" }
read_sdc $sdc
set_propagated_clock [all_clocks]
source $layer_rc

# Clock nets and input pin capacitance for the wire delays
set handle [open $out/clock_nets.txt w]
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getSigType] eq "CLOCK"} { puts $handle [$net getName] }
  if {[$net getWire] ne "NULL"} { incr routed }
}
close $handle
if {$routed == 0} { fail "$odb holds no routed nets" }

set handle [open $out/pin_caps.txt w]
foreach library [get_libs *] {
  if {[file normalize [get_property $library filename]] ni [dict get $liberty slow]} continue
  foreach cell [get_lib_cells [get_name $library]/*] {
    foreach pin [get_lib_pins -quiet -of_objects $cell] {
      if {[get_property $pin direction] eq "input"} {
        puts $handle "[get_name $cell] [get_name $pin] [get_property $pin capacitance]"
      }
    }
  }
}
close $handle

# ROUTED LENGTH BY LAYER
suppress_message GRT 237
suppress_message GRT 240
suppress_message GRT 241
report_wire_length -net * -detailed_route -verbose -file $out/routed_length.txt

# PLACEMENT ESTIMATE
estimate_parasitics -placement -spef_file $out/placement.spef
write_slacks placement

# GLOBAL ROUTE ESTIMATE
# Global route skips every net that still has its detailed wires, so the wires are removed first.
# The database on disk is not written.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment $min_layer-$max_layer 0.3
set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment Metal2 $adjust_metal2
set_global_routing_layer_adjustment Metal3 $adjust_metal3
set_global_routing_layer_adjustment Metal4-$max_layer 0.15
global_route -congestion_iterations 30 -allow_congestion -verbose
report_wire_length -net * -global_route -verbose -file $out/global_length.txt
estimate_parasitics -global_routing -spef_file $out/global_route.spef
write_slacks global_route

# EXTRACTIONS
read_spef $final_spef
write_slacks final

read_spef -corner slow $signoff_slow
read_spef -corner fast $signoff_fast
write_slacks signoff

puts "correlate_parasitics: done, $level, [llength [$block getNets]] nets"
