ctp_top-d4-trunk
================

.. image:: ctp_top-d4-trunk.png

The top built again from synthesis on the final partition's views
(ctp_quad-d4-route3, views from sign-off's extraction of each corner), with
the RTL changes of the third review (resets sampled on the core clock, late
readout requests flagged, registered trigger-queue head), the partition clock
trunk, and layer RC fitted to sign-off's extraction (parasitics-correlation)
with a setup margin of 0.3 ns. Eight threads, ``make ctp_top-synth`` to
``ctp_top-finish`` (commit 51bd850; the trunk's loop limits of d7abdce change
no result) and ``make ctp_top-eco`` (three rounds, commit a700a7d with the
clock delay step).

Flow
----

Placement met setup on ideal clocks after the flow's repair (+0.001 ns, 867
hold buffers on the SRAM address and data pins). The clock step built the
top's tree without the partitions, tapped the gates in two rounds and then the
trunk::

    [INFO FLW-0987] Mean arrival after the taps: ungated core_clk 2.000 ns, reg_clk 2.008 ns
    [INFO FLW-0993] Partition clock pins aim at 1.394 ns: top registers at 2.606 ns, partition insertion 1.211 ns, 6 buffers ahead of the top's tree
    [INFO FLW-0994] u_quad1/clk at 1.401 ns, its registers at about 2.612 ns
    [INFO FLW-0994] u_quad0/clk at 1.455 ns, its registers at about 2.666 ns
    [INFO FLW-0994] u_quad2/clk at 1.381 ns, its registers at about 2.592 ns
    [INFO FLW-0994] u_quad3/clk at 1.440 ns, its registers at about 2.651 ns
    [INFO FLW-0995] Partition trunk: 32 buffers, 10 of them padding

Global routing had no overflow (Metal3 at 42%, Metal5 at 26%) and read setup
+0.216 ns and hold +0.092 ns. Detailed routing ended with no violation, and the
flow's final report read +0.349 ns setup and -0.023 ns hold on its own
extraction. None of the link inputs passes a hold delay cell any more (527 of
1,764 did on ctp_top-d4-final, which made a link reach ``u_quad2`` 4.87 ns
after its clock).

ECO rounds
----------

Each round starts from sign-off's extraction of the round before. A first
set of rounds without a clock delay step ended with every check passing but
one: the register clock's AXI registers beside its gate sat 0.552 ns ahead of
that clock's mean, over sign-off's port-register skew of 0.5 ns::

    fail port_skew/func/slow_1p08V_125C/reg_clk: 0.55181 ns (at most 0.5), u_register_file.write_data_full$_DFFE_PN0P_/CLK at 2.117, mean 2.669; 5 of 100 port registers over

The ECO now gives each register more than 0.4 ns ahead of its clock's mean a
``sg13g2_buf_2`` on its clock pin until it is within that, and the three rounds
were run again from the flow's database:

.. list-table::
   :header-rows: 1

   * - round
     - setup / hold before, extracted (ns)
     - clock delay buffers
     - touched nets
     - setup / hold after, estimated (ns)
   * - 1 (from the flow)
     - -0.002 / -0.081
     - 17
     - 753
     - +0.138 / +0.055
   * - 2
     - -0.070 / -0.058
     - 0
     - 90
     - +0.147 / +0.052
   * - 3
     - -0.089 / -0.058
     - 0
     - 39
     - +0.168 / +0.053

The rounds' estimates still read 0.15 to 0.24 ns better than the extraction
on the paths they touch (a clock-gate enable in the trigger queue, then the
AXI read data), even with the fitted layer RC, because one resistance per
micron cannot carry short nets and their vias at once (parasitics-correlation).
Each round closes what it touched, and the last one left the extraction
positive.

Sign-off
--------

``signoff run signoff/ctp_top.toml`` on the result, all checks, both modes,
every corner (commit 857b755), first with ``--out build/signoff/ctp_top_final``:

.. list-table::
   :header-rows: 1

   * - figure
     - ctp_top-d4-final
     - ctp_top-d4-trunk
   * - setup, func slow (ns)
     - -0.105
     - +0.123
   * - hold, worst mode and corner (ns)
     - +0.050
     - +0.020 (shift, fast)
   * - port-register skew (ns)
     - 0.134
     - 0.332
   * - static IR drop (VDD)
     - 0.11%, ideal supplies on every strap
     - 0.993%, fed at the stated supply entry (244 points)
   * - mutants, all / control
     - pass
     - 100% / 95%
   * - placed cells (sign-off's count)
     - 29,049
     - 29,367
   * - power (mW)
     - 
     - 274.95

Every check passed but one, ``levels``, which read the partition's sign-off
of the previous session, run with the RTL before this batch::

    fail ctp_quad: build/signoff/ctp_quad/report.json says PASS, but changed since: rtl/top/ctp_event_builder.sv, rtl/top/ctp_register_clock.sv, rtl/top/ctp_top.sv, rtl/top/ctp_trigger_queue.sv
    SIGNOFF FAIL ctp_top (not signed off): 29 passed; failed: levels

The partition's run of this batch (SIGNOFF PASS, 29 checks) was moved to the
folder that ``levels`` reads, ``build/signoff/ctp_quad``, and the top's full
run was repeated into ``build/signoff/ctp_top``, as ``make signoff`` does:

    PASS  clocks       13 of 13 items passed, 1253 s
    PASS  mutants      2 of 2 items passed, 1753 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ctp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The DRC ran the kit's main deck (the extra decks are left out, as stated in the
README), and LVS, IR, gate-level simulation, coverage and the rest passed as in
the first run.

The one surviving control mutant reloads a partition's readout window start
in every cycle; a bench assertion (``BENCH_PROBES``) holds that the start
equals the request's in every cycle, so it is taken as equivalent.

What was not run or not checked
-------------------------------

* The kit's extra DRC decks at the top (as before, ``decks.extra_rules =
  false``), and the stricter antenna deck.
* Flat timing is in its own record (flat-timing-trunk): it closes setup and
  hold, and misses the scan-port budgets and the reset assertion paths.
* The empty ``clk_partitions`` net is left in the database (C11).
