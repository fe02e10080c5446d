ctp_quad at D = 4, second route: port buffers and wider repair margins
======================================================================

The partition again from RTL to GDS, at commit 884b7f3 (a buffer of its own on
each ``scan_out``, repair margins of 40% on slew and 30% on capacitance), 4
threads, 36 minutes in all (25 in detailed routing, which ended with no
violations). Its sign-off ran with the port budgets rebudgeted from flat timing
(commit 6a6a310), which the flow of this run had not yet used.

.. list-table::
   :header-rows: 1

   * - figure
     - ctp_quad-d4-route
     - this run
   * - standard cells
     - 26,212
     - 26,371
   * - flow's final setup WNS (its own parasitics)
     - -0.18 ns
     - +0.05 ns
   * - sign-off setup WNS, func, slow
     - -0.609 ns (2 endpoints)
     - -0.355 ns (5 endpoints, ``u_link_status``)
   * - sign-off hold WNS, fast
     - met
     - -0.179 ns (80 endpoints at input registers)
   * - slew and capacitance pins over the limit (slow)
     - 16 and 1
     - 0 and 1 (305.3 fF against 300 fF)
   * - ports without a buffer
     - 7 (``scan_out``)
     - 0

Sign-off
--------

``signoff run signoff/ctp_quad.toml -D variant=v2 --record`` (all checks, 4 jobs)::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed      (0.13% static drop, ideal supplies on the TopMetal1 pins)
    PASS  drc          3 of 3 items passed
    PASS  gatesim, rtl, mutants, coverage, bench, crossings, antenna, grid, routing
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _35130_/X 305.3 fF (at most 300)
    FAIL  slack        35 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.3553 ns, u_link_status.group_key_q[1]/Q to
                 u_link_status.stat_bin[3]/D; 5 of 9164 endpoints miss, by 1.066 ns in all
            fail hold/func/fast_1p32V_m40C: -0.17858 ns, bin_time[14] to u_link_input.bin_time_q[14]/D;
                 80 of 9163 endpoints miss, by 7.645 ns in all

The readout check that missed by 0.61 ns in ctp_quad-d4-route now passes; the
wider margins sized its drivers up. The hold misses are at the input registers
and come from the rebudget: the early input delays went from 0 to -0.2 ns
(links) and -0.4 ns (south inputs), and this layout was repaired to the old
ones. The next run of the flow repairs to the new budgets.
DRC, LVS and antennas pass; the run's figures are the partition's row in
``runs/signoff.csv``.
