set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 40.0 [get_ports clk]
} else {
  create_clock -name core_clk -period 7.5 [get_ports clk]

  # The register clock gate passes every second core pulse, so reg_clk rises on core edges 1, 5, 9 and
  # so on and stays high for half a core period.
  create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -hierarchical *u_register_clock*u_cell/GCLK]
}
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROL
# test_mode is static in each mode: 0 in func, 1 in shift, where it opens the clock gates and bypasses the reset synchronizers.
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]

if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # scan_en is static in each mode too. The flow's own run leaves it free, so that the shift paths also get hold repair.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
} else {
  # In that run scan_en would also be timed for setup against the core clock, across the whole strip
  # (-1.5 ns into a partition on the second route). It is held low in func and its setup belongs to
  # the 40 ns shift clock, so the flow leaves its setup out. Sign-off never reads this branch.
  set_false_path -setup -from [get_ports scan_en]
}

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT GROUPS
set resets [get_ports {core_rst_n reg_rst_n}]
set links [get_ports {link_valid[*] link_data[*]}]
set core_inputs [get_ports {evt_ready test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {trig_valid trig_time[*] evt_valid evt_last evt_data[*] reg_phase scan_out[*]}]
set register_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set register_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
if {$mode eq "shift"} {
  set scan [at_mean_arrival scan_clk]
  set inputs [concat $links $core_inputs $register_inputs $resets]
  set_input_delay {*}$scan -max 10.0 $inputs
  set_input_delay {*}$scan -min 0.0 $inputs
  set_output_delay {*}$scan -max 10.0 [all_outputs]
  set_output_delay {*}$scan -min 0.0 [all_outputs]
} else {
  set core [at_mean_arrival core_clk]
  set_input_delay {*}$core -max 3.0 $links
  set_input_delay {*}$core -min 0.0 $links
  set_input_delay {*}$core 0.0 $resets
  set_input_delay {*}$core -max 3.4 $core_inputs
  set_input_delay {*}$core -min 0.0 $core_inputs
  set_output_delay {*}$core -max 3.4 $core_outputs
  set_output_delay {*}$core -min 0.0 $core_outputs

  set register [at_mean_arrival reg_clk]
  set_input_delay {*}$register -max 7.5 $register_inputs
  set_input_delay {*}$register -min 0.0 $register_inputs
  set_output_delay {*}$register -max 7.5 $register_outputs
  set_output_delay {*}$register -min 0.0 $register_outputs
}

# RESETS
if {$mode eq "shift"} {
  set reset_bound 30.0
} else {
  set reset_bound 5.0
}

# Both resets are asynchronous inputs, sampled on the core clock by two-stage synchronizers that
# assert and release at a clock edge. Their paths to the synchronizers
# (to every register in shift, through the bypass) are bounded, not timed against a clock. The bound
# counts from the tree's mean arrival at the registers (about 3 ns), which leaves about 2 ns for the
# wire from the south pins to the synchronizers. In shift the resets keep the 10 ns input budget of
# every port, and the bypass also passes the register reset straight to the AXI ready outputs, so
# the bound of 30 ns leaves those outputs their 10 ns budget within the 40 ns scan period.
set_max_delay -ignore_clock_latency $reset_bound -from $resets

# The asynchronous resets have no hold check.
set_false_path -hold -from $resets
