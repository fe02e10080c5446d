source constraints/ctp_top.sdc

# A setup uncertainty of 6.5 ns leaves 1 ns of the core period, less than the register phase's clear
# takes to reach the counters.
set_clock_uncertainty -setup 6.5 [get_clocks core_clk]
