ctp_top at D = 4, first route to GDS
====================================

The top from synthesis to the assembled GDS with the views of the routed,
stitched partition (ctp_quad-d4-route), 4 threads, 41 minutes in all (22 in
detailed routing). The flow files are those of 884b7f3, except that this run's
placement came before the buffer on each ``scan_out`` was added to the stitch.

.. image:: ctp_top-d4-route.png

Clock tree
----------

The tree builder alone gave a tree of 3.4 ns at the leaves, with the
register-clock branch 2.6 ns later than the core registers (its gate sits at a
leaf, with a second level of gates below it), and the partitions' registers
1.4 ns later than the top's, from the insertion delay in their views. With the
partitions' insertion delay given to the builder, its latency balancing strung
1,356 delay buffers and latencies of up to 25 ns. Buffering every 250 um instead
of 100 um shortened the tree, and ``flow/ctp_top/clock_taps.tcl`` then moves
each clock gate, the register-clock gate and each partition's clock pin up its
own path from the root (the plan, Clock tree). In a trial on the placed top::

    [INFO FLW-0981] 1572 ungated core_clk registers, mean arrival 2.834 ns
    [INFO FLW-0982] Clock gates at depth 0: 25 of 35 moved up the tree
    [INFO FLW-0982] Clock gates at depth 1: 37 of 93 moved up the tree
    [INFO FLW-0987] Mean arrival after the taps: ungated core_clk 3.208 ns, reg_clk 3.013 ns

reg_clk hold went from -1.19 to +0.04 ns and the time-base paths from the
partitions from -1.29 to -0.63 ns before repair. After repair the tree step
ended at -0.002 ns of setup and +0.05 ns of hold (the flow's own estimate).

Global route and the band (R8)
------------------------------

With a 300 um band, Metal3 at an adjustment of 0.4 and the routed partition
views, global route ended 10,193 tracks over; 27 nets were pushed across
partition 2 because the band under it was full. Metal3 back at 0.3 left 1,823
over the event buffers of slices 1 and 2, where a buffer blocks Metal2 to
Metal4. The band went to 360 um (die height 1,220.94 to 1,281.42 um), after
which global route ended with no overflow. The cut over each event buffer::

    buffer           layer   wires  usable  load
    slice 0 buffer   all       337     982   34%
    slice 1 buffer   all       659    1003   66%   (Metal3 80%)
    slice 2 buffer   all       644     983   66%   (Metal3 80%)
    slice 3 buffer   all       128     982   13%

Detailed routing ended with no violations (14,266 after the first pass, mostly
Metal2 shorts and spacing at the cells). ``make scan-shift-ctp_top`` flushes
all eight chains of 2,797 to 2,802 flops through the four partitions, ``make
check-channels`` reads 39.84 um and ``make check-tm2-ctp_top`` finds no
TopMetal2 line wider than 5 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 27,219 (567,582 um2)
   * - cells as placed in all, with four partitions
     - 132,067
   * - flow's final setup WNS / TNS (its own parasitics)
     - -1.62 / -24.1 ns, on ``scan_en`` into the partitions, which the flow
       leaves free and sign-off holds at 0
   * - flow's final hold WNS
     - -0.29 ns
   * - global route overflow
     - 0
   * - detailed route violations
     - 0

Sign-off
--------

The sign-off of this database is in ctp_top-d4-signoff.
