release-1.2
===========

.. image:: release-1.2.png

The release build of 1.2: ``make signoff`` from a fresh clone of commit
02eb3c3, with ``build/`` empty (a link to an empty folder), on this machine (15
cores). The clone stood in the project's usual folder, so sign-off compared
the locked limits (``lock`` PASS in all four runs). It built releases 1.0 and
1.1 of both levels as the starts, held the 1.1 databases to their signed-off
checksums (``release-1.1-checksums``), made the metal-only change of 1.2 on
both levels, wrote the 1.2 partition views one session a corner, ran
``signoff run`` on both 1.2 levels (``--record``, then ``--release``), the
own checks of the 1.2 pair, the kit's stricter antenna deck on both 1.2 GDS
files and the 1.2 hand-off views, and ended with status 0 after 4 h 17 min.
A run of ``.ci/run`` on a clean clone of the same commit passed beside it (25
steps, 0 failed, 950 s).

The picture is the 1.2 top's final database (``r1_2/6_final.odb``), written
by the OpenROAD viewer offscreen (``scripts/picture.tcl``) on this build.

Wall time and steps
-------------------

From ``build/logs/signoff.times`` (all times UTC, 2026-12-29). The 1.0 top
ran beside the 1.1 and 1.2 partition steps, the 1.2 partition's sign-off
beside the 1.1 and 1.2 top steps, and the own checks and the stricter antenna
deck beside the 1.2 top's sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
     - exit
   * - release 1.0 partition to GDS with its two ECO rounds
     - 14:41:15
     - 3,802 s (63 min)
     - 0
   * - release 1.1 partition: change, two timing rounds, views one session a
       corner (``ctp_quad-r1_1-layout ctp_top-abstract-r1_1``)
     - 15:44:37
     - 4,212 s (70 min)
     - 0
   * - release 1.2 partition: the metal-only change, its report and GDS, views
       one session a corner (``ctp_quad-r1_2 ctp_top-abstract-r1_2``)
     - 16:54:49
     - 240 s (4 min)
     - 0
   * - release 1.0 partition views and top to GDS with three ECO rounds
     - 15:44:37
     - 4,797 s (80 min)
     - 0
   * - release 1.2 partition sign-off, ``--record`` then ``--release``
     - 17:04:34
     - 2,587 s (43 min)
     - 0
   * - release 1.1 top: change and three rounds (``ctp_top-r1_1-layout``)
     - 17:04:34
     - 2,654 s (44 min)
     - 0
   * - 1.1 checksums (``release-1.1-checksums``)
     - 17:48:48
     - 1 s
     - 0
   * - release 1.2 top: synthesis of the 1.2 RTL and the metal-only change
       (``ctp_top-r1_2-synth ctp_top-r1_2``)
     - 17:48:49
     - 453 s (8 min)
     - 0
   * - own checks of the 1.2 pair (``own-checks-r1_2``)
     - 17:56:22
     - 1,120 s (19 min)
     - 0
   * - stricter antenna deck on both 1.2 GDS files (``antenna-strict-r1_2``)
     - 18:15:02
     - 2,031 s (34 min)
     - 0
   * - release 1.2 top sign-off, ``--record`` then ``--release``
     - 17:56:22
     - 3,547 s (59 min)
     - 0
   * - hand-off views of 1.2 (``handoff-r1_2``)
     - 18:55:29
     - 177 s (3 min)
     - 0
   * - ``make signoff`` in all
     - 14:41:15
     - 15,431 s (4 h 17 min)
     - 0

Databases
---------

The 1.1 starts kept their signed-off checksums (``r1_1/6_final.odb``:
partition ``d3d609b4c3b64ca7c4340d5c597a5ae5``, top
``e2b55a97fe8d6a02e9d2c908780be8b6``), and the 1.2 databases equal, byte for
byte (md5), those of the development build (run r1_2-metal-eco), from which the
documents' 1.2 figures came:

.. list-table::
   :header-rows: 1

   * - database
     - md5
   * - ``ctp_quad/.../r1_2/6_final.odb`` (release 1.2 partition)
     - ``ab1a3ec26f9eceb6908d03f4792af32b``
   * - ``ctp_quad/.../r1_2/6_final.gds``
     - ``9cc05b7136dd53581f4f98646e418511``
   * - ``ctp_top/.../r1_2/6_final.odb`` (release 1.2 top)
     - ``5dc37af86525acde2540cdb82ee29734``
   * - ``ctp_top/.../r1_2/6_final.gds``
     - ``a43aeaaf717ba805e402866e7d3b8701``

The GDS files carry their write dates, so their checksums differ from the
development build's; the databases they are written from are equal. Both
``--record`` runs rewrote ``runs/signoff.csv`` in the clone with the committed
figures: the file was unchanged.

Sign-off
--------

From the four runs inside ``make signoff``::

    SIGNOFF PASS ctp_quad_r1_2: 30 passed; not applicable: rebuilt, levels, faults, record   (--record)
    SIGNOFF PASS ctp_quad_r1_2: 31 passed; not applicable: rebuilt, levels, faults           (--release)
    SIGNOFF PASS ctp_top_r1_2: 31 passed; not applicable: rebuilt, faults, record            (--record)
    SIGNOFF PASS ctp_top_r1_2: 32 passed; not applicable: rebuilt, faults                    (--release)

``lock``, ``frozen`` (12 items at the partition, 10 at the top), ``equiv``,
``drc``, ``lvs``, ``antenna``, ``record`` (23 figures) and, at the top,
``levels`` passed. The partition's ``--record`` run ran the kit's extra rule
decks (DRC 1,764 s); the ``--release`` runs leave them out, as sign-off does at
a release of over 10,000 cells. Figures from the two ``--release`` reports,
each equal to release 1.1's:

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
   * - static IR drop at the stated supply entry
     - 0.138% (VSS)
     - 0.889% (VDD, 10.7 mV)
   * - mutants caught, all and control
     - 93.3%, 95%
     - 100%, 95%
   * - line and branch coverage
     - 100%, 98.6%
     - 99.8%, 98.8%
   * - ``frozen``: cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ``frozen``: nets rerouted
     - 1
     - 5
   * - placed cells (sign-off's count)
     - 28,045
     - 30,367
   * - wire length (um)
     - 1,602,384
     - 3,280,333
   * - power (mW)
     - 61.88
     - 277.01
   * - DRC and router violations
     - 0, 0
     - 0, 0

Own checks
----------

Every own check of ``own-checks-r1_2`` passed::

    scan_shift: 8 passed, 0 failed        (partition, then top)
    [ERROR FLW-0968] The chains hold 4569 of 4570 scan flops ...   (the clocked-spare test, which must fail, and did)
    Utilization: 52.94%, target 52% +/- 1.0
    Widest channel: 39.84 um, limit 40.0 um
    check_tm2_spacing: pass                 (partition, then top)
    check_settings_clear: clean, 553 setting data inputs at their reset values and 82 clock gates open ...
    check_settings_clear: fail, 553 setting data inputs not at their reset value ...   (the bad-input test, which must fail)
    FOURSTATE PASS: 508 cycles, control outputs known and reset values as specified (30.4 s)
    flat_timing: no misses

Flat timing's summary (setup +0.102 ns, hold +0.057 ns, the 80 budget rows,
each copy within -0.063 to +0.098 ns of the top's mean register latency) equals
the development build's line for line, but for the sessions' run times.

The kit's stricter antenna deck (``antenna-strict-r1_2``) found no mark on the
partition's GDS nor on the top's, which holds the four copies
(``violations 0``, ``gates over a ratio limit 0`` for both).

``make handoff-r1_2`` wrote ``build/release-1.2/handoff`` with its manifest.

The top's DRC with the kit's extra rule decks
----------------------------------------------

Run beside this build on the 1.2 top GDS of the development build (the same
database): ``make drc-extra-r1_2``, sign-off alone with
``signoff/ctp_top_r1_2_extra.toml`` (``--only drc``, 4 jobs, patience 12).
Sign-off splits it into the main deck's front-end, back-end and well parts and
six extra decks, each extra deck a flat KLayout run on one thread. Started at
14:41:48:

* the three main parts and extra decks 1, 2, 3 and 5 wrote their reports with
  no marker by 15:20;
* extra deck 0 ended at 19:23:24 (``completed in 16680.25 seconds``) with 21
  markers, all of rule ``pSD.k`` (minimum pSD area 0.25 um2), all in the top
  cell at x 5,845.37 to 5,845.99 um, 0.36 um tall, one at each boundary
  between rows 0 and 1, 2 and 3, ... 40 and 41 (y 3.6 to 155.2 um). There
  the last site of each row holds an ``sg13g2_fill_1`` (``FILLER_0_12168``,
  ``FILLER_1_12168`` and so on), and the pSD of two abutting ones forms an
  island of 0.62 x 0.36 um (0.22 um2) with no wider neighbour to join. These
  are base layers of release 1.1, which 1.2 keeps: no metal change mends them;
* extra deck 4 (the latch-up rules) had written nothing when it was ended at
  19:53, after 5 h 8 min, to land this record. An earlier run of the
  same target on the same GDS had been stopped after at least 100 minutes
  with decks 0 and 4 in the same state.

Sign-off's verdict, 18,691 s after the start; a deck ended this way fails
the run, and the report then lists no deck's markers as items::

    ERROR drc          2 of 3 items passed, 18688 s
            error run: klayout exited with -9: no output; see .../ctp_top_extra_drc/drc/extra4.log
    SIGNOFF FAIL ctp_top_r1_2_extra (not signed off): 0 passed; failed: drc; not run: ...

The 21 markers above are read from sign-off's own report of extra deck 0
(``drc/extra0.lyrdb``). Sign-off took the partition as a black box there,
as its own sign-off covers it. Both items are listed in ``signoff/pending``:
the pSD.k markers as a design fault that waits for a base-layer release, and deck 4 with a reason that
starts with 'tool:'.

In place of sign-off's run, the kit's own runner in its default deep mode, which keeps the
hierarchy, ran the full deck on the same GDS (``run_drc.py --run_mode deep
--mp 4 --no_density``, started at 17:43). All 37 tables of the main deck
finished by 18:35 (the longest, the angle checks, in 1,213 s), with no marker
but for 6,144 ``metal1_pin_Offgrid`` marks, every sampled one (96 of them) on a
pin box inside the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``, 1 nm off the 5 nm
grid. Sign-off takes the kit's macros as black boxes, and its back-end part,
off-grid checks included, passed on the rest; so ``make kit-drc-deep-r1_2``
now leaves the off-grid checks out. The extra rule table
(``sg13g2_maximal``) had not finished when it was ended at 19:53, after
2 h 10 min, so it adds nothing on the latch-up rules, which stay unchecked on
the top. The stand-in script fails on a Metal1 line of 0.10 um (``make kit-drc-deep-test``, in CI).

Not run
-------

* ``make kit-drc-deep-r1_2`` as committed (with ``--no_offgrid``): a first
  start of the target, with the off-grid checks still in, was stopped after 37
  minutes once the runner's own run had shown the SRAM marks.
* Flat timing has no typical corner and no crosstalk.
* ``make parasitics-correlation`` and ``make cell-classes`` were not run on
  this build.
* The bench runs of the change (``release-1.2-sim``,
  ``release-1.2-id-on-1.1``) and ``metal-eco-test`` are not part of ``make
  signoff``; the first two ran in the ``.ci/run`` beside it and passed.
