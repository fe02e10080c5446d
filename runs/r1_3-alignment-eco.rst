r1_3-alignment-eco
==================

.. image:: ctp_quad-r1_3.png

The development build of release 1.3 on this machine (15 cores), from commit
0fced44 on, on main. The starts were rebuilt first: the steps of
``make signoff`` up to the 1.2 top, without sign-off, from a clone of 8c9bf511
by a shell script that is not committed. Every start equals the signed-off
release's database byte for byte (md5 of ``6_final.odb``): the 1.0 partition
6f63411d..., the 1.1 pair d3d609b4... and e2b55a97... (``release-1.1-checksums``),
the 1.2 pair ab1a3ec2... and 5dc37af8... (``release-1.2-checksums``). The 1.3
steps then ran from main with the committed targets, one after the other. The
picture is the 1.3 partition's final database (``r1_3/6_final.odb``).

Cause and fix
-------------

The bench's new straddle case, run on the release 1.2 RTL, prints::

   ERROR cycle 272: straddle, older hit on link 20: time base 20 bins behind the newer hit
   ERROR cycle 428: straddle, older hit on link 20: LATE 1 and FUTURE 5, the newer hit's base gives 5 and 0
   BENCH FAIL: 16 errors

``ctp_link_status`` ranked the hits of a cycle by an offset-binary key of their
lateness against the partition's copy of the base, which is not aligned in
ALIGN. Two hits whose bins lie on either side of that base plus 2^15 wrap, and
the older one won. The 1.3 RTL compares two keys by the sign of their
difference in both stages of the choice. A throwaway probe on the 1.3 RTL
(not committed) passed 150 of 150 cases: pairs 1, 20 and 300 bins apart in the
first cycle that counts, at three places around the half-range point, in both
link orders, within and across link groups, in partitions 0, 2 and 3; three
hits of one cycle; pairs 1, 2 and 4 cycles after a first hit (ALIGN.cycles
64); and 12 controls that do not straddle. On the 1.2 RTL it failed all 138
straddling cases, with the base behind by exactly the pair's gap, and passed
the 12 controls.

The change
----------

Sign-off's equivalence check of the 1.2 layout against the 1.3 netlist named
64 changed registers: 48 bits of ``group_key_q`` (the three valid flags are
unchanged) and the 16 of ``stat_bin``. None was added or removed.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``ctp_quad-r1_3-points``, ``-fix``
     - 15 min
     - 1,306 cells copied, 709 removed; 2,376 nets routed, 0 violations; 5
       antenna diodes; scan chains unchanged (565 to 582 flops)
   * - ``-eco1``
     - 767 s
     - before: setup -1.853 ns, TNS -15.5 ns (sign-off parasitics of the
       change, new nets estimated); 223 repair buffers in 154 nets, 1 gate
       buffer, 1 hold buffer; after: +0.070 / +0.052 ns estimated; 361 nets
       touched
   * - ``-eco``
     - 621 s
     - +0.089 / +0.052 ns on the extraction of ``r1_3_eco1``; nothing to
       repair, no net touched
   * - ``ctp_top-abstract-r1_3``
     - 122 s
     - the LEF equals 1.2's; in the slow Liberty view, arcs of ``scan_en``
       move by up to 0.050 ns, of ``psum_full[21]`` by 0.037 ns, and others by
       up to 0.011 ns; the area by 23 um2
   * - ``ctp_top-r1_3``
     - 170 s
     - the top's ``6_final.odb`` equals 1.2's (5dc37af8...)

``frozen_except.tcl``: 709 start cells removed, none moved or resized, 1,531
cells added (fill and antenna diodes not counted).

Own checks and sign-off
-----------------------

``make own-checks-r1_3`` passed in 852 s: scan shift of both levels (8 chains
each), the top's chain order and its broken-chain test, utilization of the
1.3 netlist at its start (52.79%), channels, TopMetal2 spacing, the settings'
clear and its failing test, four-state on the final netlists (508 cycles),
the clocked-spare tests, and flat timing:

.. list-table::
   :header-rows: 1

   * - flat timing
     - release 1.2
     - release 1.3
   * - setup, worst over modes and corners
     - +0.102 ns
     - +0.095 ns (func, slow, core_clk)
   * - hold, worst
     - +0.057 ns
     - +0.058 ns (fast)
   * - copies against the top's mean latency
     - -0.063 to +0.098 ns
     - -0.062 to +0.099 ns
   * - partition budgets, 80 rows
     - all pass
     - all pass

The kit's stricter antenna deck (``make antenna-strict-r1_3``, 1,623 s)
marks nothing on the 1.3 partition's GDS or on the top's.

Sign-off (``signoff run signoff/LEVEL_r1_3.toml``):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - partition ``--record`` (-j 8, 1,562 s)
     - SIGNOFF PASS, 30 checks, the kit's extra rule decks included (DRC
       1,558 s)
     - setup +0.095 ns, hold +0.053 ns, IR 0.138% VSS, mutants 93.3% of 30
       and 95% of 20 (the three survivors of 1.2), 565,407 um2 of cells
   * - partition ``--release`` (-j 4, 841 s)
     - SIGNOFF PASS, 31 checks
     - as recorded
   * - top ``--record --only`` all but ``levels`` (-j 6, 2,073 s), started
       beside the partition's ``--record``
     - SIGNOFF FAIL: ``frozen`` (its start, the 1.2 database, equals the
       final one), ``lvs`` (no passed partition run yet), ``drc`` (8,192
       off-grid ``metal1_pin`` boxes inside the kit's SRAM cell
       ``RM_IHPSG13_1P_BLDRV`` in the partition, checked without that run)
     - setup +0.173 ns, hold +0.065 ns; power 29.5 mW and IR 0.172% without
       the partitions
   * - top ``--record --only levels,power,ir``
     - levels, power and ir pass (267 s)
     - power 279.2 mW (1.2: 277.0), IR 0.897% VDD and 0.840% VSS
   * - top ``--release`` (-j 8), the ``[frozen]`` table from the 1.1
       database
     - SIGNOFF PASS, 32 checks (DRC 931 s), ``levels`` and ``record``
       among them
     - setup +0.173 ns, hold +0.065 ns, power 279.2 mW, IR 0.897% VDD

The off-grid boxes lie in the kit's SRAM view in the 1.2 GDS as well; the
release-1.2 record names the same cell for the kit's deep-mode runner.
