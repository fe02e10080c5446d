flat-timing-trunk
=================

``make flat-timing`` on the final pair: the partition of ctp_quad-d4-route3
and the top of ctp_top-d4-trunk after its three ECO rounds (the ``eco`` result
folders). Sign-off extracted both levels for the target (``--only
parasitics``), and each session read the SPEF of its own corner for the top and
for each copy by its instance path: the slow sessions maximum RC, the fast
sessions minimum RC. 138,374 cells, about two and a half minutes a session,
two sessions of two threads at a time. The target ends with
``flat_timing: 24 misses`` and fails, for the reasons below. No timing path
misses.

Slack
-----

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
     - pre-rebuild pair (flat-timing-corners), setup / hold
   * - func, slow
     - +0.095
     - +0.217
     - -0.105 / -0.054
   * - func, fast
     - +2.206
     - +0.063
     - +2.085 / -0.147
   * - shift, slow
     - +3.303
     - +0.215
     - +2.654 / -0.050
   * - shift, fast
     - +7.374
     - +0.016
     - +7.104 / -0.144

Setup and hold close at both corners in both modes, with no violating endpoint
in any path group (``core_clk``, ``reg_clk``, ``scan_clk``, asynchronous and
path-delay groups). The hold misses of the pre-rebuild pair at the top's
outputs came from the port reference, which the partitions' late clock had
moved by 0.44 ns. With the trunk the reference moves by 0.02 ns.

Clock latency
-------------

Mean of the early and late arrival at each register's clock pin (ns), offset
from the top's own mean. The target is 0.15 ns for every copy.

.. list-table::
   :header-rows: 1

   * - place
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - top, core_clk or scan_clk
     - 2.629
     - 1.162
     - 2.635
     - 1.165
   * - u_quad0
     - 2.757 (+0.127)
     - 1.226 (+0.065)
     - 2.757 (+0.122)
     - 1.226 (+0.061)
   * - u_quad1
     - 2.640 (+0.011)
     - 1.139 (-0.023)
     - 2.640 (+0.006)
     - 1.139 (-0.026)
   * - u_quad2
     - 2.593 (-0.036)
     - 1.117 (-0.044)
     - 2.593 (-0.041)
     - 1.117 (-0.047)
   * - u_quad3
     - 2.630 (+0.001)
     - 1.154 (-0.008)
     - 2.630 (-0.005)
     - 1.154 (-0.011)
   * - top, reg_clk
     - 2.669
     - 1.183
     - 
     - 

Every copy is within 0.13 ns of the top at both corners, against +0.36 to
+0.70 ns at slow on the pre-rebuild pair. ``u_quad0`` is the latest, as in the
flow's own estimate (+0.05 ns there), and the extraction adds 0.08 ns to it.

How the budgets count
---------------------

Both SDC files count their port budgets from ``at_mean_arrival``, the register
nearest the mean clock arrival of the registers that the session sees. In the
top's own sign-off the partitions are views, so only the top's registers make
the mean. In a flat session the copies' registers count too. With the trunk the
two means differ by +0.021 ns at slow and -0.002 ns at fast (reference
registers ``u_quad1/u_classify.tank_set[110]`` and
``u_quad3/u_column_stretch.recency[595]``), so the top's output budgets count
from the same clock flat as at sign-off. This matches the interface, which times
every data port of ``ctp_top`` to the rising edge of one ``clk`` for the whole
strip: with the partitions' registers at the top's latency, that clock is the
mean of all registers alike. The partition's budgets count from each copy's own
mean, as ``ctp_quad.sdc`` gives them.

Partition budgets in all four positions
---------------------------------------

Worst arrival of each port group at each copy, from the copy's own mean clock
(func, slow; ns)::

    group          copy     late   budget  at               early  budget  status
    links          u_quad0  3.193  3.900   link_data[255]  -0.000  -0.200  pass
    links          u_quad1  3.313  3.900   link_data[255]   0.110  -0.200  pass
    links          u_quad2  3.362  3.900   link_data[255]   0.155  -0.200  pass
    links          u_quad3  3.324  3.900   link_data[255]   0.120  -0.200  pass
    south inputs   u_quad0  4.240  2.500   scan_in[0]       0.099  -0.400  MISS
    south inputs   u_quad1  1.513  2.500   scan_in[5]       0.190  -0.400  pass
    south inputs   u_quad2  1.499  2.500   scan_in[7]       0.389  -0.400  pass
    south inputs   u_quad3  1.423  2.500   scan_in[6]       0.289  -0.400  pass
    readout valid  u_quad0  4.469  6.000   rdo_valid        1.577   0.000  pass
    readout valid  u_quad1  4.920  6.000   rdo_valid        1.422   0.000  pass
    readout valid  u_quad2  4.367  6.000   rdo_valid        1.503   0.000  pass
    readout valid  u_quad3  4.609  6.000   rdo_valid        1.050   0.000  pass
    full sums      u_quad0  3.375  5.000   psum_full[55]    1.229   0.000  pass
    full sums      u_quad1  3.298  5.000   psum_full[46]    0.775   0.000  pass
    full sums      u_quad2  3.303  5.000   psum_full[64]    0.785   0.000  pass
    full sums      u_quad3  2.501  5.000   psum_full[35]    0.564   0.000  pass
    other outputs  u_quad0  3.203  3.000   scan_out[7]      0.785   0.000  MISS
    other outputs  u_quad1  3.321  3.000   scan_out[7]      0.793   0.000  MISS
    other outputs  u_quad2  3.086  3.000   scan_out[7]      0.754   0.000  MISS
    other outputs  u_quad3  2.894  3.000   scan_out[3]      0.548   0.000  pass

The links now reach every copy within 3.36 ns (4.87 ns at ``u_quad2`` before,
through hold delay cells that the partitions' late clock had called for). The
misses are all on scan ports and are misses by construction:

* In func each chain enters ``u_quad0`` straight from a top pin whose own
  budget is 3.4 ns, more than the partition's 2.5 ns before any wire, and hops
  from one partition's ``scan_out`` to the next one's ``scan_in`` across a
  channel, which the two partitions' budgets leave too little of. The ports
  carry nothing in func, and the flat paths pass. The fast corner gives the
  same ``scan_in`` miss at ``u_quad0`` (3.931 ns).
* In shift the partition's budgets are 10 ns on every input, the same as the
  top's pins, so every link (10.19 to 10.36 ns at slow, 10.04 to 10.15 ns at
  fast) and ``u_quad0/scan_in`` (10.84 ns) miss by the top's wire. The links
  carry nothing in shift.

The fix is in the top and in the shift budgets: stitch each top chain so that
top registers face the partitions' scan ports, and set the partition's shift
budgets from the top's wire. Both rebuild the top, and the second also changes
the partition's constraints, so they stand in ``signoff/pending``
(``flat-timing-budgets``).

Reset assertion
---------------

Paths from each reset synchronizer's flops through the asynchronous clear arcs
to data pins that the same reset does not clear (``sta_preset_clear_arcs_enabled``),
func, slow::

    synchronizer         clock     setup    worst path
    core reset           core_clk  -5.505   u_core_reset.stage2 -> u_quad0/.../u_macro/A_MEN
    core reset           reg_clk   -3.653   u_core_reset.stage2 -> u_register_file.u_read_data.q[5]
    register clock gate  core_clk  -5.760   u_register_clock.u_gate_reset.stage2 -> u_timebase.candidate[63]
    register reset       core_clk  -2.889   u_register_clock.u_register_reset.stage2 -> u_timebase.candidate[63]
    u_quad0 reset        core_clk  -2.308   u_quad0/u_reset_sync.stage2 -> u_quad0/.../u_macro/A_MEN
    u_quad3 reset        reg_clk   -0.411   u_quad3/u_reset_sync.stage2 -> u_register_file.u_write_address.q[10]/SCD

Every hold figure is positive, and the fast corner passes (setup +2.353 ns at
worst). Since both resets now assert at a core clock edge, every such path
starts at a clock edge and is timed, but at the slow corner the clear spreads
through the reset trees for longer than a cycle before it reaches the SRAM
enables, the register read data and the time base's alignment candidate. A
capture there can see a changing value in the cycles after a reset is asserted
alone. The fix is to clear the counters and the register settings through
their data pins, with the register clock kept running until they are cleared.
It stands in ``signoff/pending`` (``flat-timing-reset-assertion``).

What was not checked
--------------------

* No typical corner and no crosstalk in the flat sessions.
* The reset assertion paths end at register data pins and SRAM pins; top
  outputs and clock-gate enables are not read there.
* The port read-off for late inputs includes the wire into the copy and the
  drive that the partition's SDC adds at the pin, so it is conservative.
