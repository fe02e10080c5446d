Flat timing of the final pair
=============================

``make flat-timing`` on the final databases of both levels: the partition after
its two ECO rounds (ctp_quad-d4-route3) and the top after its two
(ctp_top-d4-final), each copy of the partition with the partition's SPEF by its
instance path, ``constraints/ctp_top.sdc`` with propagated clocks, one OpenSTA
session for each mode and corner, 138,085 cells, under a minute a session. As in
the first run, the kit's rules hold one corner, so the same nominal extraction
(the flow's own) is used at both corners; these are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS / TNS (ns)
     - hold misses
   * - func, slow
     - +0.129
     - -0.040 / -0.137
     - 6, the ``trig_time`` and ``evt_valid`` outputs
   * - func, fast
     - +1.984
     - -0.165 / -8.19
     - 90, the ``trig_time`` outputs and other core outputs
   * - shift, slow
     - +3.017
     - -0.033 / -0.103
     - 5
   * - shift, fast
     - +6.950
     - -0.161 / -7.88
     - 89

Against flat-timing-first, setup went from -1.153 ns to +0.129 ns: the
partitions' reset tree no longer misses recovery (worst +0.81 ns), and the
readout check and the AXI read data pass. Every path across the partition edge
passes in both directions; the worst boundary hold is +0.34 ns (the reset into
``u_quad2``), the worst boundary setup +1.98 ns.

Clock latency of the registers (func, slow)::

    clock      place       count      min     mean      max   offset
    core_clk   top          3790    1.831    2.078    2.376   +0.000
    core_clk   u_quad0      4493    2.602    2.749    2.965   +0.671
    core_clk   u_quad1      4493    2.314    2.461    2.677   +0.383
    core_clk   u_quad2      4493    2.596    2.743    2.960   +0.665
    core_clk   u_quad3      4493    2.292    2.439    2.655   +0.361
    reg_clk    top           654    1.877    2.337    2.470   +0.000

Diagnosis:

* The hold misses are all at top-level outputs. Their budgets count from the
  mean arrival of every register that the session sees, and the partitions'
  registers, 0.36 to 0.67 ns later than the top's, raise that mean by 0.43 ns
  over the top's own. Sign-off times the top with the partitions as views and
  counts from the top's own registers only.
* The taps left the partitions later than the first pass did (offsets +0.36 to
  +0.67 ns against -0.06 to +0.40 ns): the top of this pass was placed and its
  tree built on the views of the partition's first ECO round, and the taps of
  the two outer partitions found no tree buffer within 1,500 um early enough.
* The link inputs reach the partitions up to 4.88 ns after the copy's mean
  clock at the slow corner (``u_quad2/link_data[32]``), over the partition's
  budget of 3.9 ns, and still pass flat with +2.9 ns, because the partition's
  input registers have the rest of the cycle.
