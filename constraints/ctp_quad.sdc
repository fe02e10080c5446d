set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set clock scan_clk
  create_clock -name scan_clk -period 40.0 [get_ports clk]
} else {
  set clock core_clk
  create_clock -name core_clk -period 7.5 [get_ports clk]
}
set_clock_uncertainty -setup 0.225 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROL
# test_mode is static in each mode: 0 in func, 1 in shift, where it opens the clock gates and bypasses the reset synchronizer.
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]

if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # scan_en is static in each mode too. The flow's own run leaves it free, so that the shift paths also get hold repair.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT GROUPS
set links [get_ports {link_valid[*] link_data[*]}]
set reset [get_ports rst_n]
set south_inputs [get_ports {test_mode scan_en scan_in[*] bin_time[*] cfg_window[*] cfg_run rdo_req_* rdo_ready}]

# PORT BUDGETS
# Written first from the floorplan (links 3.5 ns, south inputs 2.5 ns, south outputs 3.0 ns, all
# -min 0.0), then rebudgeted once from flat timing of the routed top with its four copies (slow
# corner, worst copy). Links arrived up to 3.85 ns after the copy's mean clock and south inputs as
# early as -0.37 ns. The readout valid left the top 5.92 ns and the full-cluster partial sums 4.83 ns
# of the cycle, through the slice's readout and centre stations. The other outputs needed at most
# 2.5 ns and the other inputs at most 1.1 ns, under the specification's own floors of 3.0 and 2.5 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set readout_valid [get_ports rdo_valid]
set full_sums [get_ports {psum_full[*]}]
set other_outputs [get_ports {rdo_last rdo_data[*] scan_out[*] stat_* psum_corner[*] psum_row[*] psum_col[*]}]
# In shift the inputs reach a copy through the top's own pins, whose budget is 10 ns, and the top's
# wire to the copy (up to 0.84 ns, to u_quad0's scan inputs, in flat-timing-trunk). The budgets first
# equalled the pins' 10 ns and 0 ns, which every copy missed by that wire, and early by the copy's
# clock, up to 0.13 ns after the top's. They allow 1 ns for the wire and keep the early budgets of
# func, which hold the same clock offset.
if {$mode eq "shift"} {
  set link_budget 11.0
  set input_budget 11.0
  set readout_budget 10.0
  set sums_budget 10.0
  set output_budget 10.0
  set early_link -0.2
  set early_input -0.4
} else {
  set link_budget 3.9
  set input_budget 2.5
  set readout_budget 6.0
  set sums_budget 5.0
  set output_budget 3.0
  set early_link -0.2
  set early_input -0.4
}
set_input_delay {*}$outside -max $link_budget $links
set_input_delay {*}$outside -min $early_link $links
set_input_delay {*}$outside -max $input_budget $south_inputs
set_input_delay {*}$outside -min $early_input $south_inputs
set_input_delay {*}$outside 0.0 $reset
set_output_delay {*}$outside -max $readout_budget $readout_valid
set_output_delay {*}$outside -max $sums_budget $full_sums
set_output_delay {*}$outside -max $output_budget $other_outputs
set_output_delay {*}$outside -min 0.0 [all_outputs]

# RESET
if {$mode eq "shift"} {
  set reset_bound 10.0
} else {
  set reset_bound 3.0
}

# rst_n asserts asynchronously and is released by the top's synchronizer. Its path to the local
# synchronizer (to every register in shift, through the bypass) is bounded, not timed against the clock.
# The bound counts from the tree's mean arrival at the registers (about 1.9 ns), which leaves about
# 1 ns for the wire from the pin.
set_max_delay -ignore_clock_latency $reset_bound -from $reset

# The asynchronous reset has no hold check.
set_false_path -hold -from $reset
