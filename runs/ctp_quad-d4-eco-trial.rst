ctp_quad at D = 4, timing ECO on the second route
=================================================

The routed database of ctp_quad-d4-route2 repaired by the new ECO stage
(``flow/scripts/eco.tcl``, commit 4ae5089), as the flow variant ``v2eco``, 4
threads. Sign-off's parasitics of that database (``signoff run --only
parasitics``, 82 s) were read at the slow and fast corners; nets that the repair
changed were estimated from their Steiner trees. The run took 33 minutes, most
of it in three detailed routes, since the first reroute broke the antenna rule
on 11 nets and the second on one.

Cause
-----

The flow's own last figures come from its estimates, and sign-off extracts with
the rules' maximum RC at the slow corner. On route2 the flow read +0.05 ns where
sign-off read -0.355 ns. The worst path had a ``o21ai_1`` driving 139 fF (1.23 ns)
and an ``xnor2_1`` driving 55 fF into ``u_link_status.stat_bin[3]``. The rebudgeted
input delays (-0.2 ns on links, -0.4 ns on south inputs) also left 80 hold
misses at the input registers, which the layout had been repaired without.

The ECO's timer, before any change, gave sign-off's own figures::

    ECO timing before
    worst slack max -0.355
    worst slack min -0.188
    tns max -1.066

What the ECO did::

    repair_design    17 instances resized, 17 buffers in 37 nets (38 slew, 13 capacitance, 2 fanout violations)
    repair_timing    setup: 6 resized, 1 buffer; hold: 7 hold buffers
    [INFO FLW-0981] ECO: 26350 cells locked, 174 free
    [INFO FLW-0982] ECO: 370 nets touched, ..., 219 wires removed
    detailed_route   0 violations after each of three rounds; antennas 11, 1, then 0 nets

Result
------

``signoff run signoff/ctp_quad.toml -D variant=v2 -D final=v2eco --only
parasitics,slack,electrical,clocks,routing,antenna``:

.. list-table::
   :header-rows: 1

   * - figure
     - ctp_quad-d4-route2
     - this run
   * - setup WNS, func, slow (sign-off)
     - -0.355 ns, 5 endpoints
     - +0.089 ns
   * - hold WNS, worst corner (sign-off)
     - -0.179 ns, 80 endpoints
     - +0.053 ns
   * - hold WNS, shift, fast (sign-off)
     - -0.031 ns
     - +0.053 ns
   * - pins over the capacitance limit
     - 1 (305.3 fF)
     - 0
   * - clocks, routing, antennas
     - pass
     - pass

Every slack, electrical, clock, routing and antenna item passes; the only
failures were the pending rows that no longer matched anything. DRC, LVS and
the function checks were not run on this variant. The stage now runs in
``make signoff`` on the partition's base build, and the final partition is its
result.
