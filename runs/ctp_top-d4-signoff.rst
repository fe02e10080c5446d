ctp_top at D = 4, first sign-off
================================

``signoff run signoff/ctp_top.toml --record`` (all checks, both modes, 4 jobs,
patience 3) on the database of ctp_top-d4-route, with the views of the routed,
stitched partition (ctp_quad-d4-route). The run began at the end of that flow
and had not ended after 95 minutes: two of the six DRC decks were still running
when the pass ended, so the run gave no verdict and wrote no record row. Every
other check had finished::

    PASS  equiv, crossings, bench, antenna, placement, grid, parasitics, corners,
          power, exceptions, constrained, sdc, routing, coverage, lvs, macros,
          gatesim, rtl, mutants
    PASS  ir           2 of 2 items passed   (0.17% on VDD and VSS, ideal supplies on the TopMetal2 pins)
    FAIL  structure    5 of 6 items passed
            fail constant_output: axi_bresp[0], axi_rresp[0]
    FAIL  electrical   12 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 15 pins over; worst clkbuf_0__09308_/X 16 (at most 8)
            fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        23 of 39 items passed
            fail setup/func/slow_1p08V_125C: -1.1995 ns, axi_araddr[5] to u_register_file.u_read_data.q[4]/D;
                 28 of 11144 endpoints miss, by 12.65 ns in all
            fail hold/func/slow_1p08V_125C: -0.17181 ns, u_trigger.cluster_mask[65]/Q to
                 u_trigger_queue.g_entry[1].u_entry.q[101]/D; 53 of 11138 endpoints miss
            fail output_setup/shift/slow_1p08V_125C: -17.527 ns, reg_rst_n to axi_wready
            fail setup/shift/slow_1p08V_125C: -8.1724 ns, reg_rst_n to u_register_file.write_data_full/D
            fail recovery/shift/slow_1p08V_125C: -7.5747 ns, core_rst_n to every reset pin (4427)
    FAIL  clocks       12 of 13 items passed
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.62621 ns (at most 0.5); 2 of 107 port registers over

Diagnosis and what followed:

* ``axi_bresp[0]`` and ``axi_rresp[0]`` are constant because the slave answers
  only OKAY or SLVERR; listed under ``[[allow]]``.
* The roots of twelve small gated branches drive 16 cluster buffers each, as
  the tree builder made them, and three more came from the clock taps. The taps
  now keep to 8 loads, and ``flow/scripts/clock_fanout.tcl`` gives a net over 8
  one more level of buffers (tried on the variant's tree: 12 nets split, none
  left over, legal placement).
* ``scan_out`` had no port buffer; the stitch now adds one.
* In shift the resets carried the 10 ns input budget of every port and a 10 ns
  bound, which together left nothing for the bypass, and the bound reached the
  AXI ready outputs and register-file logic through the bypass. A bound that
  ended at reset pins left those paths timed for setup with their hold cut
  (``constrained`` failed on it in the variant run). The bound now covers every
  path from the resets again and is 30 ns in shift, which leaves the AXI ready
  outputs their 10 ns budget in the 40 ns scan period (commit 58ffba0).
* The AXI read data path has 7.5 ns from ``axi_araddr`` for the decode and the
  multiplexer of 84 registers, and its drivers are small (several ``buf_1``
  fanout buffers of 0.5 to 0.7 ns). It needs an RTL change after freeze.

A variant of the top (FLOW_VARIANT v2) was built with the taps' fanout limit,
the port buffers, repair margins of 0.1 ns and the partition of
ctp_quad-d4-route2, and timed by ``signoff run --only
structure,parasitics,electrical,slack,clocks,constrained,sdc,exceptions,corners``
(SIGNOFF PARTIAL)::

    PASS  structure, parasitics, corners, exceptions
    FAIL  electrical   13 of 19 items passed   (fanout: the 12 builder nets, before the split)
    FAIL  slack        32 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.95631 ns, axi_araddr[4] to u_register_file.u_read_data.q[10]/D;
                 34 of 11142 endpoints miss, by 9.607 ns in all
            fail hold/func/slow_1p08V_125C: -0.096872 ns, u_trigger.cluster_mask[47]/Q to
                 u_trigger_queue.g_entry[2].u_entry.q[83]/D; 12 of 11138 endpoints miss
    FAIL  clocks       12 of 13 items passed
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.58129 ns (at most 0.5); 68 of 107 port registers over
    FAIL  constrained  18 of 19 items passed
            fail port_hold: 1 ports are timed against a clock for setup, with hold cut: core_rst_n
    FAIL  sdc          19 of 20 items passed
            fail input_delay/shift: core_rst_n, reg_rst_n: [0, 0] ns (max at least 10)

Both came from intermediate reset constraints and pass with those of 58ffba0:
the early run on the top's netlist and ``--only sdc,constrained,slack`` on the
variant give constrained 19 of 19 and sdc 20 of 20, and the variant's slack
then fails only on the AXI read data setup and the trigger-queue hold, both on
the pending list (SIGNOFF PARTIAL, open: slack).

The open items stand in ``signoff/pending`` with these figures.
