release-1.2-rebuild
===================

``make signoff`` of release 1.2 on a newly set-up machine (15 cores, empty
``build/``), from a fresh clone of commit 5dc0941 in the project's usual
folder, so sign-off compared the locked limits. Times from
``build/logs/signoff.times`` (UTC, 2026-12-30).

The run stopped at 05:53 with status 2 at ``r1_1-ctp_top``. The partition's
1.2 sign-off had started beside the top's 1.1 synthesis. Its
``release-1.2-source`` wrote the 1.1 sources again (``rm -rf``, copy, patch)
while that synthesis listed them, so the top's RTL files were missing there
and Yosys stopped at elaboration. Commit 2a6f777 makes the build write both
sources once before any step runs beside another, and makes
``release-1.2-source`` keep the 1.1 sources that it finds. The clone was moved
to 2a6f777, and the steps after the stop were run again in the Makefile's
order by a shell script that is not committed. The partition's sign-off was
left running, since its inputs had not changed. So this is a resumed build,
not one uninterrupted ``make signoff``.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - exit
   * - release 1.0 partition to GDS with its two ECO rounds
     - 4,258 s
     - 0
   * - release 1.1 partition, views
     - 3,658 s
     - 0
   * - release 1.2 partition, views
     - 246 s
     - 0
   * - release 1.0 partition views and top to GDS
     - 4,261 s
     - 0
   * - release 1.1 top (first try; sources rewritten under it)
     - 2 s
     - 2
   * - release 1.2 partition sign-off, ``--record`` then ``--release``
     - 2,712 s
     - 0 (SIGNOFF PASS, 31 passed)
   * - release 1.1 top, resumed at 2a6f777
     - 2,763 s
     - 0
   * - 1.1 checksums (d3d609b4..., e2b55a97...)
     - 0 s
     - 0 (both OK)
   * - release 1.2 top
     - 336 s
     - 0
   * - own checks of the 1.2 pair
     - 861 s
     - 0
   * - stricter antenna deck on both 1.2 GDS files
     - 1,514 s
     - 0
   * - release 1.2 top sign-off, ``--record`` then ``--release``
     - 3,024 s
     - 0 (SIGNOFF PASS, 32 passed)
   * - hand-off views of 1.2
     - 150 s
     - 0

Result: the 1.2 databases equal release-1.2's byte for byte (partition
``r1_2/6_final.odb`` ab1a3ec26f9eceb6908d03f4792af32b, top
5dc37af86525acde2540cdb82ee29734). The GDS files differ from release-1.2's
checksums (partition 7d77d68b..., top 71bdb66e...). That is expected if only
their header dates differ, but this was not compared. The top's
extra-rules DRC (``make drc-extra-r1_2``) was not run: it took over 5 h in
release-1.2 and would not have finished in this session.
