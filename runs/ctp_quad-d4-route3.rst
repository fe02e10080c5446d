ctp_quad at D = 4, third route with the timing ECO
==================================================

.. image:: ctp_quad-d4-route3.png

The partition from RTL to GDS on the rebudgeted port constraints, with the
antenna cells at its inputs and the two ECO rounds, 4 threads. Synthesis to the
clock tree ran at commit da47271, and global route onwards at 4ae5089, whose
only change for the partition is the antenna cells before global route. The
first ECO round ran at 2ef99ac, the second at 9ef8c1c; the ECO script did not
change between them. Times: placement and tree 16
minutes, global and detailed route 35 minutes (0 violations), first ECO round
23 minutes, second 12 minutes.

Flow
----

::

    [INFO FLW-0991] Antenna cells at the partition edge: 480
    finish report_worst_slack: worst slack max -0.04       (the flow's own parasitics)

27,213 standard cells after the flow: 4,491 flops, 5,193 repair buffers, 1,067
clock buffers, 529 antenna cells.

ECO rounds
----------

Sign-off's parasitics of the flow's database gave -0.453 ns setup, and eight
SRAM data pins at up to 0.70 ns against their own 0.6 ns slew limit, since two
banks' ``A_DIN`` bits share one ``buf_4`` over a long net::

    ECO timing before           worst slack max -0.453   min 0.040   tns max -1.282
    repair_design               11 resized, 28 buffers in 48 nets
    [INFO FLW-0985] ECO: 8 macro pins over their slew limit got a buffer of their own
    repair_timing -setup        estimated +0.127
    repair_timing -hold         1 hold buffer

The full sign-off of the first round passed every group but slack, which its
own estimates had read as +0.127 ns::

    fail recovery/func/slow_1p08V_125C: -0.031815 ns, u_reset_sync.stage2 to u_column_stretch.recency[845]/RESET_B; 8 endpoints
    fail setup/func/slow_1p08V_125C: -0.024187 ns, u_hit_store.g_bank[1].u_sram.rdata[30] to u_readout_scan.check_hit; 1 endpoint

The second round started from the extraction of the first::

    ECO timing before           worst slack max -0.032   min 0.058   tns max -0.269
    [INFO FLW-0982] ECO: 8 nets touched, ..., 7 wires removed

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ctp_quad-d4-route2
     - first ECO round
     - second ECO round (final)
   * - setup WNS, func, slow
     - -0.355 ns
     - -0.032 ns (recovery)
     - +0.121 ns
   * - hold WNS
     - -0.179 ns
     - +0.066 ns
     - +0.066 ns
   * - pins over slew or capacitance limits
     - 1
     - 0
     - 0
   * - static IR drop, VSS and VDD
     - 0.13%
     - 0.14% and 0.12%
     - 0.14% and 0.12%
   * - cell area
     - 527,622 um2
     - 536,758 um2
     - 536,790 um2
   * - power on the workload
     - 60.8 mW
     - 61.5 mW
     - 61.3 mW

On the final round's database every group passed but ``gatesim``, whose
``test=axi`` run from seed 2 failed on both netlists::

    ERROR cycle 2944: after a write with a read presented in the same register cycle: register 000 reads 43545001, expected 6fe3c562

That was the bench: its same-cycle case drew a threshold word one past the end of
its list and wrote the read-only ID register (commit fc950fc). The run that
followed on the same database, ``signoff run signoff/ctp_quad.toml -j 4
--record``, ended::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 5 (all): rtl/quad/ctp_link_merge.sv:122: u_link_merge.write_valid is never reset
            note: survivor 29 (all): rtl/quad/ctp_column_stretch.sv:39: u_column_stretch.recency is never reset
            note: survivor 30 (all): rtl/quad/ctp_tank_ring.sv:45: bit 1 of '~read_slot[k]' inverted in ...
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS ctp_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures are the partition's row in ``runs/signoff.csv``. Three mutants
survive and still want better tests (see the README).
