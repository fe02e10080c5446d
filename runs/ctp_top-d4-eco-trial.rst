ctp_top at D = 4, clock fanout split and ECO trial
==================================================

A trial of the top on the second partition's views (abstract of
ctp_quad-d4-route2), as the flow variant ``t3``: the placement of the earlier
variant run, then the clock tree with the split of nets over eight loads and
the first two-round version of the clock taps (each sink moved up its own path
only), routing, and the timing ECO (variant ``t3eco``, commit 2ef99ac). 4 threads.

The first ECO attempt stopped in setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 103 GRT-0703

Buffer removal merges the global routes of two nets, and the routes loaded from
the routed database did not meet at the pin. The ECO's setup repair now runs
with ``-skip_buffer_removal``; the second attempt finished.

ECO
---

::

    ECO timing before
    worst slack max -1.187
    worst slack min -0.241
    repair_design    79 resized, 109 buffers in 115 nets (192 slew, 2 fanout violations)
    repair_timing    setup: 41 resized, 5 buffers, 15 pin swaps (estimated WNS +0.051)
                     hold: 212 endpoints, 119 hold buffers
    [INFO FLW-0982] ECO: 1005 nets touched, ..., 731 wires removed

Sign-off, timing groups only (``--only parasitics,slack,electrical,clocks``)
------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - variant run (ctp_top-d4-signoff)
     - this run
   * - setup WNS, func, slow
     - -0.956 ns, 34 endpoints
     - -0.552 ns, 17 endpoints, ``axi_araddr[10]`` to the read data register
   * - hold WNS
     - -0.097 ns
     - +0.027 ns
   * - clock nets over 8 loads
     - 12 at 16
     - 0
   * - port-register skew, core clock, slow
     - 0.581 ns, 68 of 107 over
     - 0.650 ns, 68 of 107 over (event buffer read registers at 2.96 ns, mean 2.31 ns)

The AXI read path kept nine wire repeaters (about 2.6 ns) between the register
file's multiplexer stages, which sizing cannot remove; the ECO's estimate of
the rerouted nets read +0.05 ns. The register slave now registers the read
address before the multiplexer (commit 9ef8c1c). The read-data registers of the
event buffers stayed late because their gates could only move up their own
path; the taps now search every tree buffer of the gate's clock domain within
reach (600 um, 1,500 um for those gates). DRC, LVS and the function checks were
not run on this variant.
