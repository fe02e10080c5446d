ctp_quad at D = 4, first route and first sign-off, before scan stitching
========================================================================

The partition went through the clock tree, global and detailed routing, fill
and GDS for the first time, at commits 57a8a69 to cca8d14, with 4 threads. The
scan flops were in place but not yet stitched. This run decided the partition's
floorplan and the margins of the flow.

Global route on the first floorplan
-----------------------------------

The first floorplan stacked the two SRAMs against the east edge with their pin
edges facing away from each other: the lower bank faced a channel of rows
along the south edge, the upper bank faced the core. Global routing ended with
3,173 tracks of overflow::

    Layer         Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    Metal2           92941    41088     44.21%        0 /  3 /  765
    Metal3          163192    72793     44.61%        5 /  1 /  547
    Metal4          230407    36939     16.03%        0 /  3 / 1778
    Metal5          262531    36862     14.04%        5 /  0 /   83
    [ERROR GRT-0116] Global routing finished with congestion.

3,011 of the 3,173 lay in gcells of no capacity over the SRAMs: 83 nets crossed
the stack upright in every row of gcells (the hit store's address and data
nets, bank read data on their way to the readout port, the clock). A macro
blocks Metal2 to Metal4 and the partition routes no higher than Metal5, whose
tracks run across, so nothing can cross an SRAM from south to north. The banks
faced opposite ways, so every net that joins both banks, and every readout
signal from the upper bank to the south pins under the stack, had to cross.

Fix: the banks now face each other across a 60 um channel that opens to the
west, and every south pin lies west of the stack (commit cca8d14). Global route
then ended with one gcell over by one track at the channel's mouth; the
incremental route of the post-route repair stops on any overflow (GRT-0232), so
Metal3 keeps an adjustment of 0.4 instead of 0.5, after which the route ends
with none.

Route and first sign-off
------------------------

Detailed routing took 12.6 minutes and ended with no violations (6,159 after the
first pass). The flow's final report gave -0.04 ns of setup. A full ``signoff
run`` on this database (4 jobs) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and action
   * - placement, grid, antenna, parasitics, corners, macros, lvs, routing, ir, power, bench
     - pass
     -
   * - structure
     - fail
     - the unstitched scan pins (8,982 undriven), and constant readout bits and
       unread link bits that the format defines; the pins go with stitching, the
       bits are listed under ``[[allow]]``
   * - equiv
     - fail
     - 4,490 registers differ from synthesis through their floating scan enable;
       goes with stitching
   * - crossings
     - fail
     - in shift mode ``rst_n`` reaches every register through the reset bypass;
       listed as scheme ``other`` for that mode
   * - electrical
     - fail
     - 3 slew and 5 capacitance misses at the slow corner, and one SRAM data
       output at 66.9 fF against 64 fF at the fast corner; the flow now repairs
       with 20% margins
   * - slack
     - fail
     - setup -0.397 ns at the slow corner (``bin_time_q`` to the classifier),
       hold -0.040 ns at the fast corner; the flow's estimate read 0.36 ns
       better, so it now repairs to 0.15 ns of setup and 0.1 ns of hold

The run after stitching is recorded in ctp_quad-d4-route.
