# Settings clear check on the top's final netlist (the plan, RTL freeze, third batch).
#
# In a register reset the register settings, which the core samples in every cycle, clear through
# their data inputs at the third core edge with the pin low, while the register interface's other
# registers clear through their asynchronous resets from the second edge and may still settle. This
# check shows, by constant propagation through the netlist's cells, that once the gate reset's
# second stage is low every setting's data input is its reset value and every clock gate ahead of
# a setting is open, whatever those other registers do. Mode func: test_mode and scan_en low.
#
# Inputs: ODB (the top's final database), LIBERTY (the cell views), and optionally CLEAR_PIN (the
# pin held low, the gate reset's second stage by default). Any missing register, data input that
# is not the constant reset value or gate enable that is not constant 1 fails the check.

set clear_pin {u_register_clock.u_gate_reset.stage2$_DFF_P_/Q}
if {[info exists ::env(CLEAR_PIN)]} {
  set clear_pin $::env(CLEAR_PIN)
}

# SETTINGS
# Name, width and reset value, as the interface states them (Registers). THRESHOLD holds 81
# cluster thresholds of 6 bits.
set settings {
  cfg_run         1   0
  cfg_trig_enable 1   0
  cfg_window      4   4
  align_offset    16  0
  align_cycles    16  256
  holdoff         16  0
  readout_pre     6   4
  readout_post    6   4
  clear_request   1   0
}
set clusters 81
set threshold_width 6

proc fail {message} {
  puts "check_settings_clear: fail, $message"
  exit 1
}

# DESIGN
foreach name {ODB LIBERTY} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach library $::env(LIBERTY) {
  if {![file isfile $library]} {
    fail "no Liberty file $library"
  }
  read_liberty $library
}
if {![file isfile $::env(ODB)]} {
  fail "no database $::env(ODB)"
}
read_db $::env(ODB)
puts "Database: $::env(ODB)"

set held [get_pins -quiet $clear_pin]
if {[llength $held] != 1} {
  fail "pin $clear_pin not found"
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $held
puts "Held low: $clear_pin, with test_mode and scan_en low"

# The logic value that constant propagation gives a pin: 0, 1 or X.
proc pin_value {pin} {
  set value [sta::pin_sim_logic_value $pin]
  if {$value ni {0 1 X}} {
    fail "cannot read the constant of [get_full_name $pin]: '$value'"
  }
  return $value
}

# REGISTERS
# Each setting bit is a flop named after its signal and bit; its data input is pin D.
set expected [dict create]
foreach {name width value} $settings {
  for {set bit 0} {$bit < $width} {incr bit} {
    set label [expr {$width == 1 ? $name : "$name\[$bit\]"}]
    dict set expected u_register_file.$label [expr {($value >> $bit) & 1}]
  }
}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  for {set bit 0} {$bit < $threshold_width} {incr bit} {
    dict set expected "u_register_file.g_threshold\[$cluster\].u_threshold.q\[$bit\]" 0
  }
}

set found [dict create]
set wrong {}
foreach cell [get_cells -quiet u_register_file.*] {
  set name [get_full_name $cell]
  if {![regexp {^(.*)\$_[A-Z0-9_]+_$} $name match register] || ![dict exists $expected $register]} {
    continue
  }
  if {[dict exists $found $register]} {
    fail "two flops for $register"
  }
  set data [get_pins -quiet $name/D]
  if {[llength $data] != 1} {
    fail "$name has no pin D"
  }
  set value [pin_value $data]
  dict set found $register $value
  if {$value ne [dict get $expected $register]} {
    lappend wrong "$register D=$value (reset value [dict get $expected $register])"
  }
}
set missing {}
dict for {register value} $expected {
  if {![dict exists $found $register]} {
    lappend missing $register
  }
}
puts "Setting flops: [dict size $found] of [dict size $expected] found"
if {[llength $missing] > 0} {
  fail "[llength $missing] setting flops not in the netlist: [lrange $missing 0 4]"
}

# CLOCK GATES
# The register clock's gate and each threshold's own gate must pass the clock in reset.
set gates [list u_register_clock.u_gate.u_cell]
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  lappend gates "u_register_file.g_threshold\[$cluster\].u_threshold.u_gate.u_cell"
}
set closed {}
foreach gate $gates {
  set enable [get_pins -quiet $gate/GATE]
  if {[llength $enable] != 1} {
    fail "clock gate $gate has no pin GATE"
  }
  set value [pin_value $enable]
  if {$value ne "1"} {
    lappend closed "$gate GATE=$value"
  }
}
puts "Clock gates: [llength $gates], [expr {[llength $gates] - [llength $closed]}] open"

if {[llength $wrong] > 0 || [llength $closed] > 0} {
  foreach line [lrange [concat $wrong $closed] 0 19] {
    puts "  $line"
  }
  fail "[llength $wrong] setting data inputs not at their reset value and [llength $closed] clock gates not open"
}
puts "check_settings_clear: clean, [dict size $found] setting data inputs at their reset values and [llength $gates] clock gates open with $clear_pin low"
