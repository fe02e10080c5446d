r1_1-eco-trials
===============

First runs of the release 1.1 functional ECO (``flow/release.mk``) on the
routed databases of release 1.0, whose checksums match the release-1.0 record.
The top's change was first tried on the release 1.0 partition views, ahead of
the partition, to test the flow.

Change found
------------

Sign-off's equivalence check of each release 1.0 layout against the new
netlist (``make LEVEL-r1_1-points``, 41 s and 60 s) gave the changed registers:

.. list-table::
   :header-rows: 1

   * - level
     - next state differs
     - only in the new netlist
     - only in the layout
     - cells copied
     - clock gates copied
   * - ctp_quad
     - 68 (readout scan state)
     - 182 (request queue)
     - 42 (request registers, span bits 15:7)
     - 751
     - 8
   * - ctp_top
     - 39 (request pointer and window, stale flag, time base state)
     - 0
     - 66 (overdue counters, stale flags, fragment tracking)
     - 374
     - 1

The new netlist's buffers are left out of the copy. Three registers of the
event builder's recoded state machine carry synthesis numbers that differ
between the two netlists; the planner matches them by their output nets.

Partition
---------

Each trial starts from the same plan and differs in placement or routing.

#. Removing emptied nets inside the incremental global route stopped
   ``global_route -end_incremental`` with a segmentation fault in
   ``GlobalRouter::updateDirtyRoutes``. Emptied nets now go after the route.
#. New cells at the mean of their connections, then legalized: the
   incremental route had not ended after 12 minutes. It disabled the
   non-default rule of one clock net after another, each time with fifty more
   passes. A full global route of the same placement overflowed by 14 in one
   column of global cells, x 626 to 634 um, y 130 to 237 um. That is the west
   end of the channel between the two hit store banks (y 15 to 134 and 227 to
   346 um), by which every bank net leaves and which release 1.0 already
   filled to within a track.
#. Global placement of the new cells among the locked old ones (density 0.75,
   routability driven), route passes capped at 10: global route took 37 to
   99 s and still overflowed, detailed routing reached 0 violations after
   735 s, and then the antenna repair of 10 to 12 nets was routed again and
   stopped with ``DRT-0352 Input route guides are congested``. The queue's
   flops were spread from x 81 to 1170 um.
#. Rerouting the 533 old nets with pins on both sides of the channel's ends
   made the full global route of that placement worse (overflow 578), and was
   dropped.
#. Means over signal nets only: a clock gate's net had pulled the queue's
   window fields, which serve the ports and the window registers west of the
   banks, and its pointer fields, which serve the hit store's write side in
   the channel, towards each other. Without clock, reset and wide nets, all 92
   window-field flops lie west of the banks and 77 of the 80 pointer-field
   flops in the channel. Touched clock nets lose their non-default rule.
   Global route took 239 s and still reports congestion, and the first
   detailed route pass left 22,908 violations, so the trial was stopped.

#. The same means, then global placement among the locked old cells, and
   antenna diodes placed beside the sinks of each violating net and routed in
   a global route that allows the congestion: routed clean (674 s, then 427 s
   and 262 s for three antenna rounds, 24 diodes). On sign-off this layout
   passed ``equiv`` (35 s), ``frozen`` (772 removed cells listed),
   ``placement`` and ``crossings``. It failed ``structure`` on the nine upper
   bits of ``rdo_req_end``, which the 7-bit span no longer reads (now listed
   with that reason), and on one undriven pin: the old request logic
   (``request & ~busy``) stayed alive through the enable of a clock gate whose
   leaves had lost their registers but kept the tree's dummy load cells. The
   sweep now counts neither dummy loads nor diodes as loads and repeats over
   the whole block until nothing is left that drives nothing. It failed
   ``antenna`` on five nets left after the third round, whose diodes had
   followed only the touched nets: they now follow every net that the check
   reports, in up to five rounds.

#. The same with those fixes: 769 dead cells removed, detailed routing clean
   (921 s, then two antenna rounds, 23 diodes). On sign-off:

   ::

       PASS  structure    7 of 7 items passed, 11 s
       PASS  placement    3 of 3 items passed, 13 s
       PASS  crossings    4 of 4 items passed, 23 s
       PASS  antenna      1 of 1 items passed, 26 s
       PASS  equiv        6 of 6 items passed, 37 s
       FAIL  frozen       5 of 6 items passed, 54 s
               fail listed: 4 frozen.except names that match no change: ANTENNA_39, ANTENNA_40, ANTENNA_41, ANTENNA_42
       PASS  routing      6 of 6 items passed, 124 s
       FAIL  rtl          5 of 6 items passed, 152 s
               fail registers: 1 of 4712 registers' next states differ from the RTL: u_readout_scan.room[9]

   Sign-off does not count removed antenna diodes as placement changes, so
   the [frozen] list now leaves them out. The ``rtl`` miss was real: the bench
   had meanwhile found a width fault in the room at scan start (a 9-bit
   difference evaluated at ten bits, so a scan that should have had 512
   entries of room had none), and the RTL had been fixed, but every trial so
   far had copied its cones from the netlist synthesized before the fix.
   ``equiv`` compares with that netlist and could not see it. The change was
   synthesized again, and the next trial runs on that netlist.

#. The same flow on the resynthesized netlist: 752 cells copied, 769 dead
   cells removed, detailed routing clean (then two antenna rounds, 41
   diodes). Every check that was run passes:

   ::

       PASS  structure    7 of 7 items passed, 11 s
       PASS  placement    3 of 3 items passed, 17 s
       PASS  crossings    4 of 4 items passed, 27 s
       PASS  antenna      1 of 1 items passed, 30 s
       PASS  equiv        6 of 6 items passed, 41 s
       PASS  frozen       6 of 6 items passed, 60 s
               note: placement: frozen.except allows 807 changes
       PASS  routing      6 of 6 items passed, 138 s
       PASS  rtl          6 of 6 items passed, 142 s

   The [frozen] table in ``signoff/ctp_quad_r1_1.toml`` is the one written
   from this layout. The first timing round then stopped on sign-off's
   extraction of it:

   ::

       fail slow_1p08V_125C: 450 of 27208 loaded nets have no or partial parasitics (unrouted or open?): net3602, net2637, net2091, net1860, net1859 and 445 more

   The nets named are old ones that gained loads in the change: a scan enable
   net with 14 new flops on it (23 pins, over the fanout limit of eight),
   reset nets with new flops and diodes, a scan data net. The SPEF itself
   was complete: every pin of ``net1859`` has a resistor path to its driver.
   Reading it into OpenSTA gave the cause:

   ::

       [WARNING STA-1648] ... instance u_readout_scan.request\[89\]$_DFFE_PN0P_:CLK not found.

   OpenROAD's Verilog reader keeps the brackets of an escaped name escaped
   (``u_tank_ring.flag\[851\]$_DFF_PN0_``), and the planner had created the
   182 new flops under the netlist's spelling (``request[89]$_DFFE_PN0P_``).
   The extraction writes both alike, so OpenSTA found no instance for the
   new flops' pins and called each of their nets partial. The planner now
   writes the database's spelling, and a new flop's scan enable moves to the
   nearest copy of the enable with room (67 of 182 moved).

#. With the names fixed, extraction passed, and the first timing round
   started from ``-4.298`` ns setup and ``-2.992`` ns hold. The hold misses
   were on the new queue flops, whose clock came 2.7 ns late: each new clock
   gate (``sg13g2_slgcp_1``) drove eight ``buf_8`` spread over the queue's
   flops (0.49 pF, 3.06 ns of slew, 2.28 ns of gate delay). The setup misses
   were on copied nets that synthesis had buffered and the copy had not
   (``request_read[0]``, 49 loads, 5.06 ns of slew), which the round's
   ``repair_design`` buffers. The round was stopped.

#. A copy of the gate for each group of eight flops, with the enable shared
   and the gate at the group's centre in place of the last buffer of the
   tree (8 gates, 35 copies): extraction passed, and the round started from
   ``-5.368`` ns setup (the unbuffered copies) and ``-0.970`` ns hold. The
   gated flops now came 0.63 ns after the mean register (1.924 against
   1.293 ns at the slow corner), since one gate drove five flops and 0.096 pF.
   As the request flops are the partition's port registers, whose skew
   sign-off limits to 0.5 ns, the round was stopped again.

#. Groups of four, each gate in place of the last two buffers of the tree
   (8 gates, 76 copies, 15 clock buffers): a gate driving three flops over
   0.101 pF still took 0.607 ns, and its flops came 0.63 ns after the mean
   register. Stopped after the change.

#. Each gate driving a ``buf_16`` at its group's centre, three levels above
   the registers (84 gate buffers): the new flops' clocks arrived 1.43 to
   1.78 ns after the clock pin at the slow corner (mean 1.58), the old
   registers' 1.20 to 1.55. Both timing rounds ran (round one from
   ``-10.593`` ns on the unbuffered copies, round two from ``-1.152``), and
   sign-off of that layout (``--record``) passed every check but two:

   ::

       FAIL  electrical   14 of 19 items passed, 131 s
               fail slew/func/slow_1p08V_125C: 169 pins over; worst r1_1_gate5/SCE 4.832 ns (at most 2.507), ...
               fail port_buffers: 5 ports meet logic with no buffer or pad between: rdo_req_end[0], rdo_req_end[1], rdo_req_start[0], rdo_req_start[1], rdo_req_valid
       FAIL  slack        38 of 39 items passed, 132 s
               fail setup/func/slow_1p08V_125C: -0.7656 ns (at least 0), rdo_req_end[0] to u_readout_scan.request[69]$_DFFE_PN0P_/D; 9 of 9525 endpoints miss, by 3.454 ns in all

   The gates' scan enable net had 111 pins on one ``buf_1``, and the
   rounds' ``repair_design`` left it. The copied cones had taken the request
   ports' own nets, so the sweep removed each port's hold and input buffers
   with the old request registers, and the ports then drove the queue's
   load logic directly. ``drc``, ``lvs``, ``ir``, ``rtl``, ``equiv``,
   ``frozen``, ``clocks`` and the bench passed on this layout.

#. A new load on a port takes the end of the port's buffer and hold chain,
   and every touched signal net over eight loads gets a ``buf_4`` for each
   group of eight at the group's centre (173 buffers; 695 dead cells
   removed, the 74 others being the ports' chains).

#. The same, with routing blockages over the die outside release 1.0's
   occupied area (x 8.015 to 1,415.185 um) while the change routes, so that
   the partition's abstract would stay that of release 1.0 (see the top,
   below). Detailed routing stalled at 549 violations, 497 of them shorts on
   Metal4: the router applies wide-metal spacing to a 5 um blockage.
#. Fences of minimum width, one spacing outside that area on every layer:
   detailed routing swung between 75 and 104 violations (76 Metal4 shorts)
   from the tenth pass to the 26th and was stopped. Without the fences it
   had reached 3 violations by the sixth pass, so the nets near the east
   edge need the margin that release 1.0 left free. The fences were
   dropped; the abstract question stays open at the top.
#. Without fences (the port and fanout fixes only): the change's detailed
   route took 64 passes and ended with two shorts on Metal5, where
   ``net3547`` (ahead of the gate copies' scan enable tree) crosses the
   supply straps over the bank channel at x = 701.3 um. The fanout step had
   buffered 67 nets, most of them data nets of the copied cones that the
   rounds' ``repair_design`` would have buffered with timing in view; the
   scan enable net is the one that ``repair_design`` leaves, since case
   analysis holds it constant. The timing rounds now route again every net
   that the previous route's report names.
#. The timing rounds on that change, with the report's nets routed again:
   round one started from ``-7.729`` ns setup (unbuffered copies) and
   ``+0.013`` ns hold, and its route ended clean after 64 passes and three
   antenna rounds. Sign-off's extraction of it then read ``-2.767`` ns,
   from ``u_readout_scan.room[5]`` and the request ports into the queue,
   against ``+0.053`` ns estimated. Round two left ``-0.251`` ns estimated
   on four endpoints behind ``rdo_req_end[0]`` (the port's subtraction and
   the queue's load select ahead of ``request[69]``), routed clean, and
   wrote the [frozen] table (733 removed and 25 moved start cells). The
   first checks of its sign-off (``--record``, stopped with the session):

   ::

       PASS  structure, crossings, antenna, grid, frozen, equiv, routing, placement, parasitics, corners
       FAIL  electrical   17 of 19 items passed, 274 s
               fail slew/func/slow_1p08V_125C: 7 pins over; worst r1_1_gate_clone_15/SCE 2.781 ns (at most 2.507), ...
       FAIL  slack        38 of 39 items passed, 274 s
               fail setup/func/slow_1p08V_125C: -2.4392 ns (at least 0), u_readout_scan.room[1]$_DFFE_PN0P_/Q to u_readout_scan.room[5]$_DFFE_PN0P_/D; 29 of 9525 endpoints miss, by 36.61 ns in all

   The port buffers pass now. The room path misses by far more than the
   round's estimate (-0.251 ns), so a net on it is estimated far shorter than
   it was routed; that net, and the seven gate copies' scan enables still
   over the slew limit after the fanout step, are the next work.
#. The cause, read on that layout. The room path's new cells sit in the
   bank channel between the two SRAMs (y = 141.5 to 219.2 um, 77.8 um of
   rows), which the change filled: its cells cover 76% of the channel's
   area, against 60% in release 1.0, and 90% to 100% of 50 um tiles over
   x = 650 to 1,300 um. Round two's legalization found no free site within
   181 um of a new ``buf_8`` (``rebuffer5760``) and put it above the upper
   SRAM, so the ``nor4_2`` ahead of it drove 187 fF over 360 um of route
   (2.0 ns) and its own output crossed back over the SRAM. The round's report
   after legalization still read -0.251 ns, since moving a cell does not
   renew its nets' estimates. The gate copies' scan enables had joined the
   nearest copy of ``test_mode`` with room, a ``buf_1`` 600 um away, and the
   fanout step left that net (seven loads). The step's other 173 buffers
   took 1,286 um2 of the channel.
#. Round two again on the same input, as a trial (variant ``r1_1_dev2``, not
   a release step), with the pins of the round's new and changed cells
   connected again after legalization so that ``repair_design`` estimates
   their nets anew: the report went from -0.251 ns to -0.779 ns, now on
   ``rdo_req_end[0]`` to ``request[68]`` through the port's 7-bit
   subtraction, eleven cells deep behind 2.5 ns of input budget. A round
   that only runs ``repair_design`` again after legalization keeps the old
   figure (variant ``r1_1_dev1``: -0.251, -0.269, -0.267 ns over three
   passes).

   Three changes follow. The queue entry keeps the window end's low seven
   bits instead of the span, and the span is taken from them when a scan
   starts, so the ports meet only the load select (the plan, Release 1.1
   readout change; the bench's 12 runs and the mutants run again on it, and
   the three mutants on those lines were rewritten to the new lines). The
   fanout step now buffers only the nets of ``test_mode``'s tree, which the
   flow's constraints hold constant, so ``repair_design`` leaves them: each
   group of new loads farther than 200 um from the driver gets a ``buf_8``
   beside the driver. And each timing round of release 1.1 refreshes its
   estimates after legalization and repairs again, up to three passes, while
   setup misses (``ECO_SETTLE_PASSES``), with the slow-wide-gate buffers of
   the top's rounds at the partition too (``ECO_GATE_SLEW``).
#. The release steps with those changes (``make ctp_quad-r1_1-layout``).
   Sign-off's equivalence points named 68 changed registers. The change
   added 927 cells, removed 42 registers and 695 dead cells, copied the 8
   new clock gates 76 times with 84 gate buffers, and put 14 buffers on
   ``test_mode``'s tree; legalization moved a new cell at most 122.5 um.
   2,366 nets were routed again (detailed route clean, then 54 antenna
   diodes). Round one started from ``-10.154`` ns (the copies unbuffered)
   and, settling, read -0.047, -0.018 and +0.060 ns on the legalized places;
   it touched 380 nets (188 wires removed) and added 13 diodes. Sign-off's
   extraction of it read ``-0.303`` ns setup and ``+0.002`` ns hold. Round
   two settled at -0.033 and then +0.085 ns, touched 24 nets (17 wires
   removed) and routed clean. The [frozen] table lists 733 removed and 9
   moved start cells; in all the change added 1,459 cells and resized 18
   start cells, fill and antenna diodes not counted
   (``scripts/frozen_except.tcl``).

Partition sign-off
------------------

Sign-off of that layout (``signoff run signoff/ctp_quad_r1_1.toml --record``,
8 jobs, 30 checks in 1,883 s) on the RTL and bench before the hit-count
assertion below:

::

    PASS  frozen       6 of 6 items passed, 130 s
            note: placement: frozen.except allows 742 changes
    PASS  electrical   19 of 19 items passed, 136 s
    PASS  slack        39 of 39 items passed, 138 s
    PASS  ir           2 of 2 items passed, 547 s
    PASS  mutants      2 of 2 items passed, 568 s
    figures: ... cell_area_um2=5.5825e+05 power_mw=61.879 setup_slack_ns=0.10181 hold_slack_ns=0.050877 ...
    SIGNOFF PASS ctp_quad_r1_1: 30 passed; not applicable: rebuilt, levels, faults, record

The record's 21 figures went into ``runs/signoff.csv`` as ``ctp_quad_r1_1``.
The signed-off partition's layout (``scripts/picture.tcl`` on
``r1_1/6_final.odb``, reduced to 1,000 pixels and 64 colours):

.. image:: ctp_quad-r1_1.png

Then, with the hit-count assertion in the bench (``--release``, a run of its
own, since sign-off takes ``--record`` and ``--release`` only apart):

::

    SIGNOFF PASS ctp_quad_r1_1: 31 passed; not applicable: rebuilt, levels, faults

with the same figures, the record compared with ``runs/signoff.csv``.

Mutants
-------

Sign-off's mutation run of the 1.1 partition (``--record``) passes with three
survivors: the link merge's write valid and the stretch counters left
unreset, as in release 1.0, and a new one:

::

    note: survivor 106 (control): .../rtl/quad/ctp_readout_scan.sv:284: u_readout_scan.finish stuck at 0
          as the condition of 'if (finish) begin', in the logic of u_readout_scan.truncated

The mutant differs only when a scan stops at 255 hits, which no 1.1 scan
reaches: it reads only the entries stored from its window start to its
request, at most one a cycle. The bench's truncation case already requires
TRUNCATED to stay 0 with over 255 late hits of a held window stored; the
bench now also asserts in every run, with ``BENCH_PROBES``, that no
partition's hit count reaches 255. The 12 runs pass with it, and the 13 hand
mutants are still caught. On a copy of the RTL whose scans start counting at
250, the ``readout`` run fails on it::

    ERROR cycle 482: quadrant 0's scan reached 255 hits, which no request's window allows

Top, on the release 1.1 views
-----------------------------

The top's change on the views of the partition before the port and fanout
fixes, with both its timing rounds (round one from ``-4.291`` ns setup and
``-0.222`` ns hold, the latter on a register-clock scan input that sign-off
does not see), was signed off as a probe (``--record``). Every check passed
but two:

::

    FAIL  macros       10 of 11 items passed, 1167 s
            fail lef/ctp_quad: 6 differences from the LEF that the layout was made with: the obstructions on Metal1, ... and 1 more
    FAIL  ir           1 of 2 items passed, 1238 s
            fail drop/VDD: 1.0017 % (at most 1), 12 mV at u_quad1 (2189.2, 818.575)

``slack``, ``electrical``, ``clocks``, ``drc``, ``lvs``, ``equiv`` and
``frozen`` passed. The top's database holds the partition's release 1.0
abstract, whose obstructions end at x = 1,415.185 um. The partition's
reroutes had reached 1,416.625 um on Metal3 through the margin between core
and die, so its new abstract differs. Loading the new abstract as a second
library and swapping the four instances to it did not change what the check
reads. Keeping the partition's new wires inside the release 1.0 bound
stalled its detailed routing (above), so the top's database has to take the
new abstract. The changed top is now written as DEF and read back onto the
release 1.1 libraries, with its don't-touch marks and block properties (the
scan chain lengths among them) carried over by script
(``flow/scripts/partition_view_*.tcl``, after the change and before its
report). On the top's change read back that way (variant ``r1_1_viewtest``):

::

    PASS  structure    7 of 7 items passed, 26 s
    PASS  frozen       6 of 6 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  placement    3 of 3 items passed, 120 s
    PASS  antenna      1 of 1 items passed, 136 s
    PASS  parasitics   3 of 3 items passed, 161 s
    PASS  routing      6 of 6 items passed, 187 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  macros       11 of 11 items passed, 210 s

The drop at the two middle copies rose with the queues' power. The horizontal
TopMetal2 straps, fed at both ends, carry the partitions' current over up to
2.9 mm, so the top's change now widens every strap from 4.0 to 4.9 um about
its centre (``flow/ctp_top/r1_1_grid.tcl``), under the 5 um of TM2.bR. The
supply pins and the strap ends stay where the integration note puts them.

Two clock fixes came in between. A pin that found no clock net with room
within reach had chained a buffer at every level up to the clock port; it now
gets one buffer, fed from the nearest net of the level above. And new flops
enter the scan chain in the shortest of the chains near them, which keeps the
chains at 565 to 596 flops (561 to 562 in release 1.0).

Top, on the signed-off partition
--------------------------------

The views of the signed-off 1.1 partition were written one corner a session
(``make ctp_top-abstract-r1_1``), and the top's steps ran on them (``make
ctp_top-r1_1-layout``). The change added 375 cells and removed 66 registers
and 594 dead cells; with the fanout step limited to ``test_mode``'s tree it
routed clean. Round one started from ``-4.290`` ns setup (the copies
unbuffered) and ``-0.224`` ns hold, and settled at +0.162 ns after one pass.
Its ``repair_design`` had put 31 buffers on 12 nets over the fanout limit,
into the crowded south band at x = 3,080 to 3,260 um, and its detailed route
kept 41 violations, 35 of them Metal2 shorts among those buffers' nets and
their neighbours', from the eighth pass on, each pass in the router's stubborn
tiles taking about eight minutes; it was stopped. A copy capped at six passes
(variant ``r1_1_dev3``, not a release step) wrote the report that placed them
there. The change's own route, which routes all its nets at once, had routed
the earlier top's fanout buffers clean, so the top's change again buffers
every touched net over eight loads (``ECO_FANOUT_ALL``), and the partition's
keeps the step to ``test_mode``'s tree.

With that, the change buffered 28 nets and routed clean. Round one started
from ``-0.484`` ns setup and settled at +0.178 ns after one pass, touching 32
nets (20 free cells), but its detailed route fell from 61 violations to 3 by
the sixth pass, swung between 3 and 14 up to the 64th, and ended with 14 (8
shorts, 6 spacing) among unchanged nets of the south band at x = 2,951 to
3,060 um (``slice_threshold`` bits among them), and the round stopped on
unrouted nets. The rounds of release 1.1 now cap a route at 24 passes, and
route the nets that its report names again, wires removed, up to twice
(``ECO_ROUTE_END_ITER``, and the retries since replaced, below). The partition's rounds had
routed clean within 10 passes, so the cap does not change them.

Round one again with the cap and the retries: the route followed the same
passes to 6 violations at the 19th, and each retry routed the 8 nets that the
report named again and ended on the same 6: four Metal5 shorts at x = 3,002.8
to 3,003.0 um (y = 304 to 327 um) between ``slice_threshold`` and
``threshold`` bits and two nets of the round, and two Metal2 spacing marks
near them. The round stopped on unrouted nets again.

A copy of the round capped at eight passes and writing its database (variant
``r1_1_dev5``, not a release step) ended with Metal2 shorts at the pins of
the round's hold buffer ``hold9``, placed flush between the south band's
counter registers (``u_counters.future_sum``), and at a clock leaf at x =
3,227 um. The top's rounds now keep one site of padding on each side of the
cells they place (``ECO_PADDING``).

With the padding, round one's route went from 94 violations to 8 by the
fourth pass and ended its 24 passes at 12; the first retry of the named nets
stayed at 9 through its passes, and the run was stopped in the second. A
retry now also routes again every other signal net whose pins span a box
within 3 um of a violation, clock nets apart (194 nets on the report of
``r1_1_dev5``), and a route is capped at 12 passes.

That round's route stopped at 8 violations after 8 passes; the first retry
routed 245 nets again and came back to 8 (from 27), the second 10 nets, and
the round stopped on unrouted nets. The 8 are Metal2 shorts at cell pins, two
marks each: between a clock leaf (``clknet_6_39__leaf_clk``, which the
retries left) and ``align_offset[2]`` at x = 3,227 um, the round's own gate
buffer net and ``slice_bin[7]`` at 3,200 um, and two pairs of old nets at
2,573 and 2,645 um. Retries now route clock nets near a violation again too,
without their non-default rule.

With that, the first retry routed 261 nets again (from 22 back to 8) and the
second 10, and the same 8 marks stayed at the same four places, so the
cause lies at those cells and their pins, not in the routes around them. On
``r1_1_dev5``'s database, both places where its route kept marks, and three
of the four places of the last try, hold a delay cell that the round's hold
repair added (``hold5``, ``hold6``, ``hold7``, ``hold9``,
``sg13g2_dlygate4sd3_1``), placed flush against an unchanged cell; the fourth
is on the net of the round's buffer behind a slow gate. The
round's hold repair works on eight endpoints within its 0.05 ns margin, the
worst a register file flop's scan input (-0.219 ns), which sign-off does not
time; it cannot mend that one (RSZ-0064). A copy of the round with its hold
repair left out (variant ``r1_1_dev6``, not a release step; settled setup
+0.178 ns, hold -0.219 ns on that scan input) routed from 24 violations to 2
by the fourth pass and kept those 2 through both retries: one Metal2 short
between ``slice_bin[7]`` and the net of the round's buffer behind a slow gate
(``eco_gate``), at x = 3,200.1 um. So six of the last try's eight marks came
with the hold repair's delay cells, and the other two with that buffer. Not
yet read: the pin access of both kinds of cell beside their neighbours, and
whether the other seven hold endpoints need the delay cells. The top's round
was left there.

Cause of the top round's marks
------------------------------

Copies of round one that write their database before and after the detailed
route (variants ``r1_1_dev7`` to ``r1_1_dev11``, not release steps) showed
three causes, none of them in the routes around the marks:

- The incremental global route removes the wire of every net that an edit
  touched on the way (a buffer that the repair inserted and took back, a
  flop resized in place, a cell that legalization moved and put back), but
  routes again only the nets whose pins end up elsewhere, and the detailed
  router routes only nets with a global route. Round one left 19 nets
  without a wire that way, ``scan_en`` and a resized flop's D input among
  them, so the round stopped on unrouted nets whatever its marks. The
  retries, which removed the wires of the nets at the violations, added to
  them (274 nets without a wire on ``r1_1_dev7``'s database). Each net left
  with neither wire nor global route now gets guides over its pins'
  bounding box, on Metal1 for pin access and on every routing layer, and is
  routed in it (``eco.tcl``, UNGUIDED NETS). The rounds of release 1.0 and
  of the signed-off partition ended with every net routed, so none of their
  nets was in that state and the step does nothing there.
- The 8 marks sat on the input or output pins of the round's hold buffers
  and of its buffer behind a slow gate, under the Metal2 wire of an
  unchanged net: a 17 um vertical wire of ``_02194_`` over ``hold7``'s input,
  clock leaf wires over ``hold5``'s input and the gate buffer's. Those nets
  have no global route, so the detailed router keeps their wires and cannot
  reach the pins. The top's rounds now route again every unchanged net with
  a Metal1 or Metal2 shape or a first-level via over a cell that the round
  adds or moves (``ECO_COVERING_WIRES``, 49 nets on round one).
- Routing again in the same session misleads. A copy whose retries moved
  the cells at the marks with more padding (``r1_1_dev10``) ended with 23
  violations, among them the old shorts at the places that the cells had
  left; a detailed route in a new session on the database it wrote found 7,
  none at those places. The retries are removed: a round whose capped route
  ends with violations now stops and writes its database as
  ``6_0_eco_stopped.odb``.

With the guides and the covering nets (``r1_1_dev11``), round one's detailed
route went from 411 violations to 0 in four passes, and needed no antenna
diode.

Round two, supply connections and spare flops
---------------------------------------------

Round two on that first round found no setup miss, and its settling pass then
stopped in ``repair_design`` on a net whose route it could not follow
(``RSZ-0074``). A round that has added or changed no cell now skips the
settling passes. With that, round two touched no net and routed clean; the
[frozen] table listed 654 removed start cells and 1 moved (a flop resized by
round one).

Sign-off of that top (``--record``, not a release step) passed 29 checks and
failed two: ``grid`` (651,066 supply pins of fill cells on no net) and ``ir``
(the round's hold and gate buffers with no supply). The top's change is read
back from DEF onto the 1.1 partition views, and that round trip had dropped
the database's global supply connections, so the rounds' ``global_connect``
connected nothing (``ODB-0378``). The round trip now carries them over like
the don't-touch marks, and stops if none arrive (``FLW-1026``, seen to stop
an import whose attributes were written without them). The change and both
rounds were run again from there.

The own checks on that first pair failed three items, all on the spare
cells: the partition's and the top's scan checks counted the 12 and 24 spare
flops as scan flops outside the chains, and flat timing's setup check counted
their 72 clock pins, held on a low tie, as unclocked. A spare flop now counts
as such by its name and its clock on a ``sg13g2_tielo`` output together
(``scripts/spare_flops.tcl``), and flat timing leaves out only such clock pins
from ``check_setup``'s list, naming how many. Two tests show a clocked spare
still failing: ``check-spare-flops-test`` (a spare's clock moved onto a chained
flop's clock net: ``FLW-0968``) and ``flat-spare-test`` (a spare's clock on
``scan_en`` in the flat netlist: the setup check fails and names that pin).
On the first pair, the partition's scan shift then passed its 8 chains.

Top sign-off
------------

The change, run again with the supply connections carried over, and both
rounds (``make ctp_top-r1_1-fix ctp_top-r1_1-eco1 ctp_top-r1_1-eco``, commit
5370be7) gave the same figures: round one from ``-0.484`` ns setup, settled
at +0.178 ns, 32 touched nets, 49 covering nets, 68 nets routed in guides over
their pins, 411 violations to 0 in four passes, no antenna diode; round two
no change; 654 removed and 1 moved start cells under ``except``, 701 cells
added and 2 resized in all. Sign-off:

::

    SIGNOFF PASS ctp_top_r1_1: 31 passed; not applicable: rebuilt, faults, record   (--record)
    SIGNOFF PASS ctp_top_r1_1: 32 passed; not applicable: rebuilt, faults           (--release)

Setup +0.177 ns, hold +0.011 ns (shift, fast corner, ``axi_wdata[15]``), static
IR 0.889% VDD and 0.832% VSS against the 1.0% share (0.993% in release 1.0
with 4 um straps), 30 of 30 mutants caught in all and 19 of 20 in control (the
survivor is the partition request queue's full guard, which the top never
reaches), frozen passing with 655 names under ``except``. The record's 21
figures went into ``runs/signoff.csv`` as ``ctp_top_r1_1``. Layout picture:
``runs/ctp_top-r1_1.png``.

Own checks on the pair (``make own-checks-r1_1``): all pass but flat timing,
whose latency table puts ``u_quad0``'s registers +0.194 ns (func, slow) and
+0.172 ns (shift, slow) after the top's mean against 0.15 ns; setup +0.102
ns and hold +0.040 ns at worst, every budget met. Every copy's registers sit
about 0.05 ns later than in release 1.0 (``u_quad0`` +0.146 ns there), while
the top's mean stayed at 2.49 ns. ``u_quad0``'s branch has no pad to remove:
it hangs straight off the west end of the trunk, so the trunk rule's other
means, a delay stage ahead of the top's tree, is the remedy. A copy of round
one with one more ``sg13g2_buf_16`` stage at the clock port (``ECO_TREE_PADS``,
variant ``r1_1_dev12``, not a release step) routed clean (609 violations to
0 in four passes); flat timing on it (sign-off's extraction of that
database, the signed-off partition) found no miss:

::

    func  slow  u_quad0 +0.098  u_quad1 -0.040  u_quad2 +0.043  u_quad3 +0.021
    func  fast  u_quad0 +0.058  u_quad1 -0.037  u_quad2 -0.014  u_quad3 +0.011
    shift slow  u_quad0 +0.077  u_quad1 -0.061  u_quad2 +0.021  u_quad3 -0.001
    shift fast  u_quad0 +0.048  u_quad1 -0.047  u_quad2 -0.025  u_quad3 +0.001
    worst setup +0.102 ns, worst hold +0.003 ns (shift, fast)

The same stage in the release steps (``ECO_TREE_PADS = 1`` on round one, not
committed) failed sign-off: round one routed clean, but round two, on the
later clock, repaired 44 hold endpoints with 43 delay cells, then placed 6
antenna diodes and routed a second time in the same session, and sign-off
(``--record``) found 19 open nets and one Metal2 short (``net8900``, an
antenna diode's net, with ``u_trigger.cluster_hit[36]``), with hold -0.009 ns
(shift, fast, ``axi_wdata[15]``). That is the in-session second route of the
antenna step, listed as a weakness. The signed-off databases were put back,
and the delay stage is not in the release steps.

The stricter antenna deck on the signed-off 1.1 top GDS (23 min) reported 8
marks, on the two gate fingers of ``fanout3682/A`` (``sg13g2_buf_1``, net
``net4026``) inside the partition, ratio 200.3 against 200 on Metal4, Metal5,
TopMetal1 and TopMetal2 (``build/release-1.1/antenna/summary.txt``).

A build from a clean clone of df68913 (not a release record; stopped after
the 1.1 partition) gave ``6f63411dac190f8f1b6d47d489abbc5b`` and
``53a3c21f125af17bca7bdcb4dff1c6c1`` for the release 1.0 ``eco/6_final.odb``
of partition and top, as the release-1.0 record, and
``d3d609b4c3b64ca7c4340d5c597a5ae5`` for the 1.1 partition's
``r1_1/6_final.odb``, the signed-off one byte for byte (its GDS has another
checksum, not compared further). Its steps took 3,772 s (1.0 partition), 5,271 s (1.0 top,
beside the next) and 4,519 s (1.1 partition with its views), at 4 and 8
threads beside this work.

Top with the delay stage
------------------------

The failed release step had three causes, each fixed in the flow:

* The antenna step's second detailed route in the same session. A round with
  antenna violations left after its route now writes ``6_0_eco_routed.odb``
  and ends (``ECO_ANTENNA_SESSION``, top only), and ``eco_antenna_round.tcl``
  places the diodes and routes them once in a new session, with the round's
  covering-wire and guide steps.
* The short at a diode's pin. The covering-wire step skipped the diodes,
  whose master type is ``CORE_ANTENNACELL``, not ``CORE``: the first run with
  the new session stopped (FLW-0991) on two Metal2 shorts between ``net8900``
  and ``net9547`` at ``antenna_r1_1_4/A``, the same place as the earlier
  short. Diodes now count, and the next run rerouted 7 and 11 unchanged nets
  over them in the two antenna sessions.
* The hold miss at ``axi_wdata[15]``. In shift the port budgets count from
  ``scan_clk``'s mean arrival over every register, the partitions' included,
  and the delay stage moves only the top's registers later, so the register
  file's capture edge moves away from that mean. A func round cannot see it.
  The top now takes a round in shift mode (``ECO_MODE = shift``) between its
  two func rounds.

The last func round also stopped once in its settling pass on RSZ-0074
(``_19876_/Y`` on ``_03891_``: found route to 1 pins, expected 2). Settling
now ends there with a warning (FLW-1031) and the round goes on; that round had
no setup miss to settle.

Rounds (``make ctp_top-r1_1-eco1 ctp_top-r1_1-eco2 ctp_top-r1_1-eco``, each
from sign-off's extraction of the one before):

.. list-table::
   :header-rows: 1

   * - round
     - mode
     - start setup / hold (ns)
     - cells added
     - route
     - antenna diodes
   * - ``r1_1_eco1``
     - func
     - -0.484 / -0.219
     - 1 delay stage, 5 gate buffers, 8 hold buffers
     - 609 violations to 0 in four passes (207 s), 72 covering nets
     - none
   * - ``r1_1_eco2``
     - shift
     - +4.351 / -0.051
     - 39 hold buffers
     - 463 to 0 (162 s), 69 covering nets
     - 4, on ``axi_wdata[16..19]``, routed in their own session (24 to 0, 162 s)
   * - ``r1_1``
     - func
     - +0.170 / -0.265
     - 13 hold buffers
     - 920 to 0 (182 s), 133 covering nets
     - 7, on ``net8900`` and ``net10527``, in their own session (58 to 0, 175 s)

The func hold figures are the flow's, which times the register clock's scan
inputs that sign-off does not (``-0.222`` ns before, above). The frozen table:
654 removed and 2 moved start cells, 801 cells added and 3 start cells
resized (fill and diodes not counted). Odb checksums: ``r1_1_eco1``
``643c41b971e7059fa2e6ef9163f685cb``, ``r1_1_eco2``
``25e965b1e9f6eed91b7a179c47dd0391``, ``r1_1``
``e2b55a97fe8d6a02e9d2c908780be8b6``.

Sign-off of that top (``signoff run signoff/ctp_top_r1_1.toml``):

::

    SIGNOFF PASS ctp_top_r1_1: 31 passed; not applicable: rebuilt, faults, record   (--record)
    SIGNOFF PASS ctp_top_r1_1: 32 passed; not applicable: rebuilt, faults           (--release)

    slack setup/func/slow_1p08V_125C pass 0.1732 ns (at least 0)
    slack hold/shift/fast_1p32V_m40C pass 0.065027 ns (at least 0), u_trigger.cluster_mask[71]$_DFF_PN0_/Q to u_trigger_queue.g_entry[3].u_entry.q[107]$_DFF_PN0_/D
    ir drop/VDD 0.88917 % (at most 1), 10.7 mV at u_quad1
    ir drop/VSS 0.83242 % (at most 1), 9.99 mV at u_quad2
    mutants control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
    frozen placement pass 0 changes
        note: placement: frozen.except allows 656 changes

The shift round took the AXI write ports out of the worst hold paths (the ten
worst in shift at the fast corner all lie between the trigger and its queue).
The record's figures replaced the earlier ``ctp_top_r1_1`` rows of
``runs/signoff.csv`` (hold 0.011 to 0.065 ns, setup 0.177 to 0.173 ns, cell
area 606,563 to 608,298 um2). The partition was signed off again on the same
database with the bench of this commit (``--record``, then ``--release``,
both SIGNOFF PASS with the same figures), since the bench's queue-full probe
changed.

Own checks on the pair (``make own-checks-r1_1``): all pass. Flat timing has no
miss (setup +0.102 ns, hold +0.057 ns at worst):

::

    func  slow  u_quad0 +0.098  u_quad1 -0.040  u_quad2 +0.042  u_quad3 +0.020
    func  fast  u_quad0 +0.058  u_quad1 -0.037  u_quad2 -0.015  u_quad3 +0.011
    shift slow  u_quad0 +0.075  u_quad1 -0.063  u_quad2 +0.019  u_quad3 -0.003
    shift fast  u_quad0 +0.045  u_quad1 -0.050  u_quad2 -0.028  u_quad3 -0.002

The scan chains keep their lengths (8 top chains of 515 to 580 flops, full
chains of 2,840 to 2,908). The stricter antenna deck on this top's GDS (1,572
s) gave the same 8 marks at ``fanout3682/A`` inside the partition, ratio
200.3. ``make handoff-r1_1`` wrote the hand-off views of this pair (193 s).
Layout picture: ``runs/ctp_top-r1_1.png``.

A clean-checkout ``make signoff`` of 0469e3a, the commit that holds these
flow inputs, started at 17:07 UTC beside the sign-off runs above, is a
rehearsal, not the release record. Its steps took 4,300 s (1.0 partition),
4,764 s (1.0 top) and 4,124 s (1.1 partition with its views, beside the 1.0
top), and its odb files equal the ones signed off here byte for byte: the 1.0
partition and top (``6f63411d...``, ``53a3c21f...``), the 1.1 partition
(``d3d609b4...``), and the top's ``r1_1_fix`` (``d8f17800...``),
``r1_1_eco1`` (``643c41b9...``) and ``r1_1_eco2`` (``25e965b1...``, with its
antenna session). Its last top round, sign-off and own checks were still
running when this record was written, and are not part of it; they left no
result, since the machine was replaced before they ended. The release record
is run release-1.1: a clean checkout of 2576a33, which has these flow inputs,
gave the same odb files byte for byte, the top's last round included
(``e2b55a97...``), and SIGNOFF PASS at both levels.

A clean clone of 00924ee, started as a rehearsal before this change, gave the
release 1.0 partition's checksum again (``6f63411dac190f8f1b6d47d489abbc5b``,
3,884 s) and was stopped during the 1.1 partition, since its top steps were
the ones replaced here.

Top, on the release 1.0 views
-----------------------------

Variant ``r1_1_fixdev`` (not a release step): 375 cells added, 66 registers
and 587 cells of the old cones removed, detailed routing clean after 482 s and
a second pass for three antenna nets. The chains hold 515 to 580 flops. On
sign-off:

::

    PASS  equiv        6 of 6 items passed, 20 s
    FAIL  structure    6 of 7 items passed, 23 s
            fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": wire12220.A
    PASS  crossings    4 of 4 items passed, 27 s

``wire12220`` was a repeater on the removed ``trailer_written`` register's
scan path whose only loads left were two antenna diodes. The sweep now
removes diodes with a net's last real load. The [frozen] table written from
this database lists the 653 removed cells, and the check passed its placement
item with them.

Utilization
-----------

The new partition netlist, placed to its start in the release outline
(``r1_1_synth`` through ``3_1_place_gp_skip_io``), measures, from the RTL with
the room fixed:

::

    Utilization: 53.03%, target 52% +/- 1.0
    check_utilization: fail, 53.03% is outside 51.0% to 53.0%

The netlist synthesized before the fix measured 53.07%. With the queue entry
keeping the window end's low bits and the span taken at the scan's start
(Partition, above), the same target reads:

::

    Utilization: 52.94%, target 52% +/- 1.0
    check_utilization: pass

The queue's 140 net new flops come to about 8,900 um2 with scan, and the
selection and compares to about 4,100 um2. Folding the request registers into
the queue and narrowing the span were already in the change; dropping the
queue's full guard would save 34 um2.

Not run
-------

The top's second timing round and its sign-off with the widened straps and
the partition's new abstract, the own checks on the 1.1 pair, the stricter
antenna deck on the 1.1 top, the hand-off views of 1.1 and the
clean-checkout build.
