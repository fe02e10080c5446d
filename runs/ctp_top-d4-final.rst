ctp_top at D = 4, final route with the timing ECO
=================================================

.. image:: ctp_top-d4-final.png

The top on the final partition (ctp_quad-d4-route3), with the registered AXI
read address, the taps that search every tree buffer of a sink's clock domain,
the clock nets split to eight loads, the antenna cells at the partition edge
and three ECO rounds, 4 threads, at commit 9ef8c1c. Synthesis to routing ran
on the views of the partition's first ECO round. The flow's final report and
GDS, both ECO rounds and sign-off ran on the views of its second round, written
with sign-off's parasitics of each corner, with the same scripts. Detailed
routing took 31 minutes with no violations; the ECO rounds took 35, 20 and 12
minutes.

Flow
----

::

    [INFO FLW-0990] Clock nets split to at most 8 loads: 12
    [INFO FLW-0982] Round 1, clock gates at depth 0: 35 of 35 moved
    [INFO FLW-0982] Round 2, clock gates at depth 0: 28 of 35 moved
    [INFO FLW-0987] Mean arrival after the taps: ungated core_clk 2.291 ns, reg_clk 2.583 ns
    [INFO FLW-0991] Antenna cells at the partition edge: 1015
    finish report_worst_slack: worst slack max -0.14       (the flow's own parasitics)

29,049 standard cells: 4,440 flops, 10,771 repair buffers, 1,289 clock
buffers, 1,146 antenna cells. The AXI read path no longer appears among the
worst paths.

ECO rounds
----------

::

    round 1   before  setup -0.408  hold -0.192  tns -1.809    (sign-off's parasitics)
              after   setup +0.054  hold +0.050                (estimated on 1,004 touched nets)
    round 2   before  setup -0.576  hold +0.035  tns -1.950
              after   setup +0.063  hold +0.050                (estimated on 225 touched nets)
    round 3   before  setup -0.199  hold +0.045  tns -0.275    (the ECO's own timer; sign-off read -0.111)
              after   setup +0.051  hold +0.051                (estimated on 37 touched nets)

Round 1 fixed hold at every endpoint but lost setup on the path from the ALIGN
offset register to the time base: the nets of its resized gates were routed
again and read 0.6 ns worse than their Steiner estimates. The path also carries
two ``dlygate4sd3_1`` cells (1.4 ns) from the flow's hold repair at placement::

    u_register_file.align_offset[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)   3.165
    ...
    hold9624/X (sg13g2_dlygate4sd3_1)                                  8.154   (+0.779)
    ...
    hold9447/X (sg13g2_dlygate4sd3_1)                                  9.601   (+0.643)
    u_timebase.candidate[47]$_DFF_PN0_/D                               9.601   slack -0.576

Sign-off
--------

``signoff run signoff/ctp_top.toml -j 4 --record`` after the second round, 27
minutes, gave SIGNOFF OPEN with setup at -0.111 ns on the path above (2
endpoints, -0.19 ns in all). The third round, added to the top's ECO for this,
closed that path and left another, again 2 endpoints::

    PASS  electrical   19 of 19 items passed
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.10497 ns, u_trigger_queue.read_pointer[0]$_DFFE_PN0P_/Q to
                 u_event_builder.u_output.q[15]$_DFF_PN0_/D; 2 of 11172 endpoints miss, by 0.1077 ns in all
    PASS  clocks       port_skew core_clk 0.134 ns, reg_clk 0.465 ns (at most 0.5); clock slew 146.8 ps (at most 150)
    PASS  ir           0.109% (VSS), 0.106% (VDD)
    PASS  drc          590 KLayout rules (the main deck; extra decks left out)
    PASS  lvs, antenna, routing, gatesim, rtl, equiv, mutants (30 of 30; 19 of 20 in control), coverage
    PASS  levels       ctp_quad build/signoff/ctp_quad/report.json says PASS
    SIGNOFF OPEN ctp_top (not signed off): 29 passed; open: slack

The read pointer reaches the entry multiplexer through seven ``buf_1`` and
``buf_2`` fanout buffers (2.6 ns). Each round closes the worst path on its
estimates, and a neighbour whose nets were routed again misses instead.

.. list-table::
   :header-rows: 1

   * - figure
     - ctp_top-d4-signoff (first pass)
     - this run
   * - setup WNS, func, slow
     - -1.20 ns (AXI read data)
     - -0.105 ns, 2 endpoints
   * - hold WNS
     - -0.172 ns
     - +0.050 ns
   * - port-register skew, core clock
     - 0.58 ns
     - 0.134 ns
   * - clock nets over 8 loads
     - 12
     - 0
   * - DRC
     - not finished after 95 minutes
     - pass
   * - static IR drop
     - 0.17%
     - 0.11%
   * - power on the workload
     - 
     - 271.5 mW

The figures are the top's row in ``runs/signoff.csv``.
