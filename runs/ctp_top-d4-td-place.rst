ctp_top-d4-td-place
===================

A trial of timing-driven global placement at the top (``GPL_TIMING_DRIVEN =
1``, variant ``td``), placed beside the base placement of the same commit
(48596bc) on the final partition views, to decide whether the top should place
timing-driven. Four threads.

With the setting, the flow first strips every buffer (``remove_buffers``) and
then runs the resizer's real repair inside global placement, twice::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0106] Timing-driven: worst slack -1.6117623e-09
    [INFO GPL-0107] Timing-driven: repair_design delta area: 27619.795 um^2 (+6.60%)
    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    [INFO GPL-0106] Timing-driven: worst slack -3.2597771e-09
    [INFO GPL-0107] Timing-driven: repair_design delta area: -33687.004 um^2 (-5.02%)
    [ERROR FLW-0962] Scan chain 0 passes 0 of 4 partitions.

The run stopped in the top's own step after global placement, which stitches
the scan chains from the final register positions. The resizer had buffered
the nets that join one partition's ``scan_out`` to the next one's ``scan_in``,
so the stitch script no longer found the chain's way through the partitions.
The worst slack that the placer read also doubled from the first iteration to
the second (-1.61 to -3.26 ns, ideal clocks), where the base placement, which
is not timing-driven, met setup after the flow's own repair (+0.012 ns, one
endpoint at 0.0 ns TNS, 5 setup buffers).

Decision: the top keeps ``GPL_TIMING_DRIVEN = 0``. Timing-driven placement
would need the stitch to follow buffered partition connections, and it gave no
better slack here. The partition also keeps it off; it was not tried there in
this round.

.. list-table::
   :header-rows: 1

   * - placement
     - worst slack at placement (ns)
     - result
   * - base, not timing-driven
     - +0.012 after repair
     - placed, chains stitched
   * - td, timing-driven
     - -3.26 (placer's own, second iteration)
     - stopped at FLW-0962
