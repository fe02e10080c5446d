Flat timing of the first routed pass
====================================

``make flat-timing`` on the routed databases of ctp_quad-d4-route (partition)
and ctp_top-d4-route (top): the top's netlist with the four partition copies
as their own netlist, the top's SPEF and the partition's SPEF on each copy by
its instance path, ``constraints/ctp_top.sdc`` with propagated clocks, one
OpenSTA session for each mode and corner. 132,079 cells, about one minute a
session. The kit's extraction rules hold one corner, so the same nominal
extraction is used at the slow and the fast corner; sign-off extracts each
corner itself, so these figures are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
     - worst setup path
   * - func, slow
     - -1.153 / -716.9
     - -0.167 / -3.85
     - reset recovery inside u_quad2 (2,300 endpoints), then the partitions' readout
       check (-0.76) and the AXI read data (-0.64)
   * - func, fast
     - +2.316
     - -0.107 / -3.40
     -
   * - shift, slow
     - -17.3 (path delay group)
     - -0.167
     - the reset bound from the top's pins through both levels' bypasses
   * - shift, fast
     - -13.2 (path delay group)
     - -0.107
     - as above

Clock latency of the registers (func, slow)::

    clock      place       count      min     mean      max   offset
    core_clk   top          3790    1.644    2.211    2.824   +0.000
    core_clk   u_quad0      4493    2.477    2.611    2.799   +0.400
    core_clk   u_quad1      4493    2.018    2.153    2.340   -0.059
    core_clk   u_quad2      4493    2.295    2.429    2.616   +0.217
    core_clk   u_quad3      4493    2.144    2.278    2.466   +0.067
    reg_clk    top           641    1.659    2.095    2.223   +0.000

The clock taps of the top (the plan, Clock tree) put every partition's
registers within 0.4 ns of the top's mean, and the register clock's within
0.12 ns.

Diagnosis:

* The reset of each partition leaves its synchronizer through a chain of eight
  ``buf_1`` fanout buffers (about 0.45 ns each) to 4,500 reset pins; flat, its
  recovery misses by up to 1.15 ns. The partition's reset tree needs stronger
  buffers.
* In shift mode the top's reset bound of 10 ns reaches every partition register
  through both levels' reset bypasses, where each level's own sign-off bounds
  only its own part. The top's bound in shift is now 30 ns (commit 58ffba0);
  the flat shift figure was not run again.
* Hold misses of up to 0.17 ns are the top's own (trigger to trigger queue),
  as in the top's sign-off.

Port budget read-off, worst of the four copies, func, from the copy's mean
register latency (ns)::

    group          slow max  at                         slow min  at
    links             3.853  u_quad3/link_data[410]       -0.165  u_quad0/link_data[395]
    south inputs      1.080  u_quad3/rdo_req_end[0]       -0.370  u_quad0/bin_time[0]
    south outputs     5.923  u_quad0/rdo_valid             0.828  u_quad3/stat_dropped[1]
    scan and test     4.320  u_quad0/scan_in[1]            0.182  u_quad0/scan_in[2]

Per output port, the largest -max read-offs were ``rdo_valid`` 5.92,
``psum_full`` 4.83 and then at most 2.5 ns. From this the partition was
rebudgeted once (commit 6a6a310): links -max 3.9 and -min -0.2 ns, south inputs
-min -0.4 ns with -max kept at the specification's floor of 2.5 ns,
``rdo_valid`` -max 6.0 ns, ``psum_full`` -max 5.0 ns, other outputs kept at the
floor of 3.0 ns. The partition's views and layout from before the rebudget
were used for this flat run; the rebudgeted partition has not been timed flat
again.
