ctp_top-d4-resets
=================

.. image:: ctp_top-d4-resets.png

The top built again from synthesis on the final partition's views
(ctp_quad-d4-route3, unchanged), after flat timing of ctp_top-d4-trunk had left
two items open: the partition's scan ports over their func budgets, and the
reset assertion spreading for longer than a core cycle into the domain that
keeps running. Three changes went into this build (the plan, RTL freeze, third
batch, and Scan):

* What one domain samples from the other every cycle is cleared through data
  inputs at a clock edge. The register settings clear from the gate's reset on
  a register clock that passes every core pulse in reset, and the counters,
  the time base and the trigger queue's write and read pointers clear from the
  core reset on the core clock.
* The top's chains run through a strip of top registers and then through the
  partitions, with a top register on the core clock beside every partition scan
  pin (64 picked, 93.5 um from their pin at most, 44.0 um on average).
* The empty ``clk_partitions`` net is removed after the trunk (C11).

Eight threads, ``make ctp_top-synth`` to ``ctp_top-finish`` (commit e66ad07)
and ``make ctp_top-eco`` (three rounds, commit 7a3812d with the gate step
below).

Flow
----

A first build with the whole trigger-queue block cleared through data inputs
read -1.03 ns at global route, from ``u_trigger.holdoff_count`` into
``u_trigger_queue.event_number[23]``: with a synchronous clear, synthesis folded
the trigger into the event number's carry chain as its enable. Only the write
pointer clears through its data input now, and the rebuilt flow read:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - ctp_top-d4-trunk
   * - placement, after repair
     - -0.03
     - -0.04
   * - clock tree
     - -0.59
     - -1.10
   * - global route (no overflow; Metal3 42%, Metal5 26%)
     - +0.27
     - +0.22
   * - final report, the flow's extraction
     - -0.04
     - +0.349

The clock step placed the trunk as before::

    [INFO FLW-0987] Mean arrival after the taps: ungated core_clk 2.007 ns, reg_clk 2.081 ns
    [INFO FLW-0993] Partition clock pins aim at 1.394 ns: top registers at 2.606 ns, partition insertion 1.211 ns, 6 buffers ahead of the top's tree
    [INFO FLW-0995] Partition trunk: 32 buffers, 10 of them padding

Detailed routing ended with no violation.

ECO rounds
----------

The first three rounds, with the steps of ctp_top-d4-trunk only, left sign-off
at -0.172 ns setup (func, slow) on 16 clock-gate enables of the trigger queue::

    fail setup/func/slow_1p08V_125C: -0.17166 ns (at least 0), u_trigger.cluster_mask[52]$_DFF_PN0_/Q to u_trigger_queue.g_entry[0].u_entry.u_gate.u_cell/GATE; 16 of 11552 endpoints miss, by 1.298 ns in all

The path is the trigger's 81-bit cluster reduction across the band. Two
``nor4_2`` and two ``nand4_1`` stages drive long wires and take 0.56 to 0.83 ns
each (14 to 57 fF, up to 0.81 ns of slew), and ``repair_timing`` did not buffer
them in any round (the third round's own estimate stayed at -0.079 ns). The
ECO now gives each NAND or NOR of three or four inputs on a path within the
setup margin, whose output slews slower than 0.4 ns, a ``buf_4`` beside it
(``ECO_GATE_SLEW``). On the flow's estimates one such buffer took the worst
enable from +0.05 to +0.38 ns. The three rounds were run again from the flow's
database:

.. list-table::
   :header-rows: 1

   * - round
     - setup / hold before, extracted (ns)
     - wide-gate buffers
     - touched nets
     - setup after, estimated (ns)
   * - 1 (from the flow)
     - -0.422 / -0.333
     - 8
     - 549
     - +0.057
   * - 2
     - +0.050 / -0.091
     - 1
     - 83
     - +0.100
   * - 3
     - +0.076 / -0.091
     - 1
     - 21
     - +0.119

The hold figure of -0.091 ns is the flow's func session, where ``scan_en`` is
left free, on one scan data pin of the register file; sign-off holds
``scan_en`` low in func and times that pin in shift.

Sign-off
--------

``signoff run signoff/ctp_top.toml`` on the result, all checks, both modes,
every corner (commit 7a3812d), after the partition's own sign-off was run again
at e66ad07 (SIGNOFF PASS, 29 checks, with the bench of this RTL)::

    SIGNOFF PASS ctp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The first sign-off of this build, before the gate step, also failed ``equiv``:
the partitions' scan inputs, which the stitch now drives from top registers,
are macro inputs that the check compares. They carry nothing while
``scan_en`` is low, and the ``[[inserted]]`` entry now holds them low as it
does ``scan_en`` and ``test_mode``.

.. list-table::
   :header-rows: 1

   * - figure
     - ctp_top-d4-trunk
     - ctp_top-d4-resets
   * - setup, func slow (ns)
     - +0.123
     - +0.080
   * - hold, worst mode and corner (ns)
     - +0.020 (shift, fast)
     - +0.054 (shift, fast)
   * - port-register skew (ns)
     - 0.332
     - 0.338
   * - static IR drop (VDD), at the stated supply entry
     - 0.993%
     - 0.993%
   * - mutants, all / control
     - 100% / 95%
     - 100% / 95% (the same survivor, window start reloaded)
   * - placed cells (sign-off's count)
     - 29,367
     - 30,415
   * - power (mW)
     - 274.95
     - 275.48

The project's own checks on this pair (``make own-checks``) pass but for flat
timing (flat-timing-resets, one reset assertion row): scan shift through every
chain of both levels (top chains of 579 to 580 top registers through the four
partitions, checked in order by ``scripts/check_top_chains.tcl``), utilization,
channels, TopMetal2 spacing at both levels and the four-state run.

The kit's stricter antenna deck (the kit's ``antenna.drc`` with a diode counted
only where it joins below the gate's metal, built from the kit's deck at run
time) was run by hand on the top GDS: 1,803 s, 3.9 GB. It reports one net,
two gate inputs near the clock pin at the south edge (x 2,827 um), at a
cumulative ratio of 202.2 against 200 (Ant.b), within the 220 that such a
ratio may reach here. It is not a make target.

``signoff run --release`` on this pair, into folders of its own (commit
4815dec): ``SIGNOFF PASS ctp_top: 31 passed`` and ``SIGNOFF PASS ctp_quad: 30
passed``. This is the release bars on this build, not the clean-checkout
release run.

What was not checked: the top's DRC runs the kit's main deck only, as before.
