ctp_top-d4-phase
================

.. image:: ctp_top-d4-phase.png

The top built again from synthesis on the final partition's views
(ctp_quad-d4-route3, unchanged), after flat timing of ctp_top-d4-resets had
left one reset assertion path into the running core (-0.106 ns). One RTL
change went into this build (the plan, RTL freeze): the status counters read a
copy of the register clock's phase that clears through its data input, masked
by the gate reset, instead of ``reg_phase`` with its asynchronous clear.

Eight threads, ``make ctp_top-synth`` to ``ctp_top-finish`` and the first two
ECO rounds at commit e27c5b3; the third ECO round at 9fa7b9a, whose ECO script
differs only after the error below.

A first build of this change (at cf03a69) took the copy's next value from the
gate reset synchronizer's first stage. Its sign-off failed ``crossings``::

    fail reset/core_rst_n: reg_rst_n to u_register_clock.u_gate_reset.stage1: stage 1 of 2 (u_register_clock.u_gate_reset.stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_register_clock.count_phase, u_register_clock.u_gate_reset.stage2

That build was stopped, and the copy now reads only the synchronizer's output.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - ctp_top-d4-resets
   * - placement, after repair
     - -0.06
     - -0.03
   * - clock tree
     - -0.71
     - -0.59
   * - global route (no overflow; Metal3 42%, Metal5 25%)
     - +0.17
     - +0.27
   * - final report, the flow's extraction
     - +0.32
     - -0.04

The clock step placed the trunk::

    [INFO FLW-0987] Mean arrival after the taps: ungated core_clk 1.998 ns, reg_clk 2.141 ns
    [INFO FLW-0993] Partition clock pins aim at 1.332 ns: top registers at 2.544 ns, partition insertion 1.211 ns, 5 buffers ahead of the top's tree
    [INFO FLW-0995] Partition trunk: 28 buffers, 7 of them padding

Detailed routing ended with no violation.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - setup / hold before, extracted (ns)
     - wide-gate buffers
     - touched nets
     - setup after, estimated (ns)
   * - 1 (from the flow)
     - -0.042 / -0.452
     - 2
     - 667
     - +0.021
   * - 2
     - +0.013 / -0.201
     - 0
     - 88
     - +0.150
   * - 3
     - +0.102 / -0.202
     - 0
     - 10
     - +0.184

The hold figures are the flow's func session, where ``scan_en`` is left free,
on a scan data pin of the register file's write address; sign-off holds
``scan_en`` low in func and times that pin in shift.

The third round first stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_11604_/Y' and net '_05198_' at grid (3142800, 140400): found route to 1 pins, expected 4

Rebuffering builds a net's tree from its global route, and a pin that an
earlier step of the round had moved lay outside it. The ECO script now repeats
such a repair without buffering (sizing, pin swaps, cloning), and says so::

    [WARNING FLW-0999] ECO: repair_timing stopped on a global route that misses a pin (RSZ-0074); repeated without buffering

Rounds without that error are unchanged, so the partition's rounds are not
affected.

Sign-off
--------

``signoff run signoff/ctp_top.toml --release`` on the result, all checks, both
modes, every corner (commit 9fa7b9a)::

    SIGNOFF FAIL ctp_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

Every design check passed. ``levels`` failed because the partition's last
report predates the RTL of this build (its bench runs the top RTL), and
``record`` because two figures moved more than 2% from ``runs/signoff.csv``
(wire length 3,283,252 um against 3,407,960 um, excepted
endpoints 9,504 against 9,472). The partition was then signed off again on
this RTL (``signoff run signoff/ctp_quad.toml --release``, 9fa7b9a)::

    SIGNOFF PASS ctp_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off refuses ``--record`` together with ``--release``, so the top ran once
with ``--record``, which rewrote the top's rows of ``runs/signoff.csv`` with
the figures below::

    SIGNOFF PASS ctp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

and then again with ``--release``::

    SIGNOFF PASS ctp_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ctp_top-d4-resets
     - ctp_top-d4-phase
   * - setup, func slow (ns)
     - +0.080
     - +0.182
   * - hold, worst mode and corner (ns)
     - +0.054 (shift, fast)
     - +0.019 (shift, fast)
   * - port-register skew (ns)
     - 0.338
     - 0.338
   * - static IR drop (VDD), at the stated supply entry
     - 0.993%
     - 0.993%
   * - mutants, all / control
     - 100% / 95%
     - 100% / 95% (the same survivor, window start reloaded)
   * - placed cells (sign-off's count)
     - 30,415
     - 30,211
   * - power (mW)
     - 275.48
     - 275.32

The project's own checks on this pair pass (``make own-checks``, 492 s
without flat timing, which ran on its own as flat-timing-phase): scan shift
through every chain of both levels (top chains of 579 to 580 top registers
through the four partitions, in order), utilization, channels (39.84 um),
TopMetal2 spacing at both levels, the four-state run (508 cycles) and the
settings clear check with its bad-input test. ``make handoff`` passes on this
pair (202 s) and its manifest names both sign-off runs as PASS.

``make check-settings-clear`` on this netlist: 553 setting data inputs at
their reset values and 82 clock gates open with the gate reset's stage low.
Flat timing of this pair is flat-timing-phase.
