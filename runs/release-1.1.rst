release-1.1
===========

.. image:: release-1.1.png

The release build of 1.1: ``make signoff`` from a fresh clone of commit
2576a33, with ``build/`` empty (a link to an empty folder), on this machine (15
cores). The clone stood in the project's usual folder, so sign-off compared
the locked limits (``lock`` PASS in all four runs). It built release 1.0 from
RTL to GDS at both levels as the start, made the readout change on both levels
with their timing rounds, wrote the 1.1 partition views one session a corner,
ran ``signoff run`` on both 1.1 levels (``--record``, then ``--release``), the
own checks of the 1.1 pair, the kit's stricter antenna deck on the 1.1 top GDS
and the 1.1 hand-off views, and ended with status 0 after 3 h 40 min. Commit
2576a33 holds the flow inputs of 0469e3a; the commits between them changed
records and documents only. A run of ``.ci/run`` on a clean clone of the same
commit passed beside it (22 steps, 0 failed).

The picture is the 1.1 top's final database (``r1_1/6_final.odb``), written
by the OpenROAD viewer offscreen (``scripts/picture.tcl``) on this build.

Wall time and steps
-------------------

From ``build/logs/signoff.times`` (all times UTC, 2026-12-28 to 29). The 1.0
top ran beside the 1.1 partition, the 1.1 partition's sign-off beside the 1.1
top's rounds, and the own checks and the stricter antenna deck beside the 1.1
top's sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
     - exit
   * - release 1.0 partition to GDS with its two ECO rounds
     - 21:11:57
     - 3,551 s (59 min)
     - 0
   * - release 1.1 partition: change, two timing rounds, views one session a
       corner (``ctp_quad-r1_1-layout ctp_top-abstract-r1_1``)
     - 22:11:08
     - 3,206 s (53 min)
     - 0
   * - release 1.0 partition views and top to GDS with three ECO rounds
     - 22:11:08
     - 3,693 s (62 min)
     - 0
   * - release 1.1 partition sign-off, ``--record`` then ``--release``
     - 23:12:41
     - 2,628 s (44 min)
     - 0
   * - release 1.1 top: change and three rounds (``ctp_top-r1_1-layout``)
     - 23:12:41
     - 2,665 s (44 min)
     - 0
   * - own checks of the 1.1 pair (``own-checks-r1_1``)
     - 23:57:06
     - 820 s (14 min)
     - 0
   * - stricter antenna deck on the 1.1 top GDS (``antenna-strict-r1_1``)
     - 00:10:46
     - 1,309 s (22 min)
     - 0
   * - release 1.1 top sign-off, ``--record`` then ``--release``
     - 23:57:06
     - 3,099 s (52 min)
     - 0
   * - hand-off views of 1.1 (``handoff-r1_1``)
     - 00:48:45
     - 166 s (3 min)
     - 0
   * - ``make signoff`` in all
     - 21:11:57
     - 13,174 s (3 h 40 min)
     - 0

Databases
---------

Every final database of the build equals, byte for byte (md5), the one that
earlier builds gave and that the documents' figures come from:

.. list-table::
   :header-rows: 1

   * - database
     - md5
     - the same as
   * - ``ctp_quad/.../eco/6_final.odb`` (release 1.0 partition)
     - ``6f63411dac190f8f1b6d47d489abbc5b``
     - release-1.0
   * - ``ctp_top/.../eco/6_final.odb`` (release 1.0 top)
     - ``53a3c21f125af17bca7bdcb4dff1c6c1``
     - release-1.0
   * - ``ctp_quad/.../r1_1/6_final.odb`` (release 1.1 partition)
     - ``d3d609b4c3b64ca7c4340d5c597a5ae5``
     - r1_1-eco-trials (the signed-off partition)
   * - ``ctp_top/.../r1_1_fix/6_final.odb`` (1.1 top, the change)
     - ``d8f17800cb961f8b69eda4809cc79ab8``
     - r1_1-eco-trials
   * - ``ctp_top/.../r1_1_eco1/6_final.odb`` (round one, func)
     - ``643c41b971e7059fa2e6ef9163f685cb``
     - r1_1-eco-trials
   * - ``ctp_top/.../r1_1_eco2/6_final.odb`` (round two, shift)
     - ``25e965b1e9f6eed91b7a179c47dd0391``
     - r1_1-eco-trials
   * - ``ctp_top/.../r1_1/6_final.odb`` (release 1.1 top)
     - ``e2b55a97fe8d6a02e9d2c908780be8b6``
     - r1_1-eco-trials (the signed-off top)

So the figures marked r1_1-eco-trials for the signed-off 1.1 pair are also
figures of this run. Both ``--record`` runs rewrote ``runs/signoff.csv`` in the
clone with the committed figures: the file was unchanged.

Sign-off
--------

From the four runs inside ``make signoff``::

    SIGNOFF PASS ctp_quad_r1_1: 30 passed; not applicable: rebuilt, levels, faults, record   (--record)
    SIGNOFF PASS ctp_quad_r1_1: 31 passed; not applicable: rebuilt, levels, faults           (--release)
    SIGNOFF PASS ctp_top_r1_1: 31 passed; not applicable: rebuilt, faults, record            (--record)
    SIGNOFF PASS ctp_top_r1_1: 32 passed; not applicable: rebuilt, faults                    (--release)

Both ``--release`` reports state ``release: true`` with nothing left unrun.
``lock`` (0 of 2 locked files missing or changed), ``frozen`` (ports, pins,
pin order, outline and placement: 0 changes beyond ``frozen.except``; 742
allowed changes at the partition, 656 at the top), ``record`` (23 figures
within tolerance at each level) and, at the top, ``levels`` (the partition's
report says PASS) passed. Figures from the two ``--release`` reports:

.. list-table::
   :header-rows: 1

   * - figure
     - ctp_quad
     - ctp_top
   * - setup slack, worst mode and corner (ns)
     - +0.102 (func, slow)
     - +0.173 (func, slow)
   * - hold slack, worst mode and corner (ns)
     - +0.051 (shift, fast)
     - +0.065 (shift, fast)
   * - port-register skew (ns)
     - 0.311
     - 0.327
   * - clock slew (ps)
     - 44.8
     - 56.0
   * - static IR drop at the stated supply entry, VDD and VSS
     - 0.125%, 0.138% (1.5% share)
     - 0.889% (10.7 mV), 0.832% (1.0% share)
   * - mutants caught, all and control
     - 93.3% (28 of 30), 95% (19 of 20)
     - 100% (30 of 30), 95% (19 of 20)
   * - line and branch coverage
     - 100%, 98.6%
     - 99.8%, 98.8%
   * - ECO: cells added, removed, resized, moved
     - 1,459, 733, 18, 9
     - 801, 654, 3, 2
   * - ECO: nets routed again (sign-off's count)
     - 3,153
     - 2,173
   * - placed cells (sign-off's count)
     - 28,045
     - 30,367
   * - die area (um2)
     - 1,240,195
     - 7,497,230
   * - wire length (um)
     - 1,602,383
     - 3,280,060
   * - power (mW)
     - 61.88
     - 277.01
   * - DRC and router violations
     - 0, 0
     - 0, 0

The mutation survivors are those listed in the README (Release 1.1,
Weaknesses): at the partition ``u_link_merge.write_valid`` and
``u_column_stretch.recency`` never reset (as in 1.0) and ``finish`` held at 0
where it sets the truncated flag; at the top the partition request queue's
full guard held open in ``u_quad3``.

Own checks
----------

Every own check of ``own-checks-r1_1`` passed::

    scan_shift: 8 passed, 0 failed        (partition, chains of 581, 580, 582, 582, 582, 565, 579, 580 flops)
    scan_shift: 8 passed, 0 failed        (top, full chains of 2,902, 2,899, 2,908, 2,907, 2,843, 2,840, 2,895, 2,899 flops)
    [ERROR FLW-0968] The chains hold 4569 of 4570 scan flops ...   (the clocked-spare test, which must fail, and did)
    Utilization: 52.94%, target 52% +/- 1.0
    Widest channel: 39.84 um, limit 40.0 um
    check_tm2_spacing: pass                 (partition, then top)
    check_settings_clear: clean, 553 setting data inputs at their reset values and 82 clock gates open ...
    check_settings_clear: fail, 553 setting data inputs not at their reset value ...   (the bad-input test, which must fail)
    FOURSTATE PASS: 508 cycles, control outputs known and reset values as specified (15.6 s)
    flat_timing: no misses                  (four sessions of 142,559 cells)

Flat timing, with sign-off's extraction of each corner on each copy: setup
+0.102 ns (func, slow), hold +0.057 ns (func and shift, fast), all 80
partition port-group rows within budget (five groups, four copies, two
modes, two corners), and each copy's mean register latency against the top's:

::

    func  slow  u_quad0 +0.098  u_quad1 -0.040  u_quad2 +0.042  u_quad3 +0.020
    func  fast  u_quad0 +0.058  u_quad1 -0.037  u_quad2 -0.015  u_quad3 +0.011
    shift slow  u_quad0 +0.075  u_quad1 -0.063  u_quad2 +0.019  u_quad3 -0.003
    shift fast  u_quad0 +0.045  u_quad1 -0.050  u_quad2 -0.028  u_quad3 -0.002

The top's own registers sit at 2.599 ns (core_clk, slow), 1.141 ns (fast),
2.622 and 1.154 ns (scan_clk), as the integration note states.

The kit's stricter antenna deck on the 1.1 top GDS (``antenna-strict-r1_1``,
KLayout, 1,309 s)::

    rule Ant.b_Metal4 2 worst 200.3 limit 200
    rule Ant.b_Metal5 2 worst 200.3 limit 200
    rule Ant.b_TopMetal1 2 worst 200.3 limit 200
    rule Ant.b_TopMetal2 2 worst 200.3 limit 200
    violations 8
    gates over a ratio limit 2

These are the 8 marks at ``fanout3682/A`` inside the partition that the README
lists under Release 1.1; the kit's antenna deck of sign-off passes at both
levels. The target reports the deck's result and does not fail on it.

Hand-off
--------

``make handoff-r1_1`` wrote ``build/release-1.1/handoff`` with its manifest,
collected at 2576a33, which names both 1.1 sign-off runs as SIGNOFF PASS on
these databases: the assembled top GDS with the partition's GDS in its four
placements, the partition's LEF and its slow, typical and fast Liberty views
(one OpenROAD session a corner), netlists with and without scan, SPEF and SDC
of each level at three corners and in both modes, the partition's budgets,
and the flat timing reports.

Not run
-------

* The top's DRC runs the kit's main rules only (``decks.extra_rules = false``,
  as at a release of a design over 10,000 cells). The partition's
  ``--record`` run ran the kit's extra rules as well and passed (DRC 1,836
  s); its ``--release`` run left them out, as sign-off does at a release of
  over 10,000 cells.
* Flat timing has no typical corner and no crosstalk.
* ``make parasitics-correlation`` and ``make cell-classes`` were not run on
  this build.
* The bench runs of the change (``release-1.1-sim``,
  ``release-1.1-r12-on-1.0``, ``release-1.1-probe-test``) are not part of
  ``make signoff``; they ran in the ``.ci/run`` beside it and passed.
* The GDS files carry their write dates, so they were not compared with
  earlier builds; the databases they are written from are equal.
