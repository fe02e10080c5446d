flat-timing-trunk
=================

``make flat-timing`` on the final pair: the partition of ctp_quad-d4-route3
and the top of ctp_top-d4-trunk after its three ECO rounds (the ``eco`` result
folders; the first run at commit 857b755, the second at c84bdc5 with the
partition's corrected shift budgets). Sign-off extracted both levels for the target (``--only
parasitics``), and each session read the SPEF of its own corner for the top and
for each copy by its instance path: the slow sessions maximum RC, the fast
sessions minimum RC. 138,403 cells, about three minutes a session,
two sessions of two threads at a time. The target fails on misses of the
partition budgets and of the reset assertion paths, for the reasons below
(24 in the first run, 14 after the shift budgets were corrected). No timing
path misses.

Slack
-----

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
     - pre-rebuild pair (flat-timing-corners), setup / hold
   * - func, slow
     - +0.121
     - +0.220
     - -0.105 / -0.054
   * - func, fast
     - +2.206
     - +0.063
     - +2.085 / -0.147
   * - shift, slow
     - +3.298
     - +0.213
     - +2.654 / -0.050
   * - shift, fast
     - +7.373
     - +0.014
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
     - 2.630
     - 1.162
     - 2.636
     - 1.165
   * - u_quad0
     - 2.756 (+0.126)
     - 1.227 (+0.065)
     - 2.756 (+0.120)
     - 1.227 (+0.061)
   * - u_quad1
     - 2.641 (+0.011)
     - 1.139 (-0.023)
     - 2.641 (+0.005)
     - 1.139 (-0.026)
   * - u_quad2
     - 2.593 (-0.037)
     - 1.117 (-0.045)
     - 2.593 (-0.043)
     - 1.117 (-0.048)
   * - u_quad3
     - 2.617 (-0.013)
     - 1.148 (-0.015)
     - 2.617 (-0.019)
     - 1.148 (-0.018)
   * - top, reg_clk
     - 2.674
     - 1.186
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
two means differ by +0.018 ns at slow and -0.004 ns at fast (the slow
reference register is ``u_quad1/u_tank_ring.flag[581]``), so the top's output budgets count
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
    links          u_quad0  3.191  3.900   link_data[255]  -0.002  -0.200  pass
    links          u_quad1  3.310  3.900   link_data[255]   0.107  -0.200  pass
    links          u_quad2  3.360  3.900   link_data[255]   0.153  -0.200  pass
    links          u_quad3  3.335  3.900   link_data[255]   0.130  -0.200  pass
    south inputs   u_quad0  4.240  2.500   scan_in[0]       0.099  -0.400  MISS
    south inputs   u_quad1  1.512  2.500   scan_in[5]       0.189  -0.400  pass
    south inputs   u_quad2  1.501  2.500   scan_in[7]       0.392  -0.400  pass
    south inputs   u_quad3  1.434  2.500   scan_in[6]       0.302  -0.400  pass
    readout valid  u_quad0  4.469  6.000   rdo_valid        1.577   0.000  pass
    readout valid  u_quad1  4.921  6.000   rdo_valid        1.423   0.000  pass
    readout valid  u_quad2  4.372  6.000   rdo_valid        1.506   0.000  pass
    readout valid  u_quad3  4.595  6.000   rdo_valid        1.034   0.000  pass
    full sums      u_quad0  3.364  5.000   psum_full[55]    1.229   0.000  pass
    full sums      u_quad1  3.268  5.000   psum_full[46]    0.788   0.000  pass
    full sums      u_quad2  3.243  5.000   psum_full[64]    0.783   0.000  pass
    full sums      u_quad3  2.487  5.000   psum_full[35]    0.549   0.000  pass
    other outputs  u_quad0  3.202  3.000   scan_out[7]      0.785   0.000  MISS
    other outputs  u_quad1  3.324  3.000   scan_out[7]      0.797   0.000  MISS
    other outputs  u_quad2  3.098  3.000   scan_out[7]      0.751   0.000  MISS
    other outputs  u_quad3  2.870  3.000   scan_out[3]      0.534   0.000  pass

The links now reach every copy within 3.36 ns (4.87 ns at ``u_quad2`` before,
through hold delay cells that the partitions' late clock had called for). The
misses are all on scan ports and are misses by construction:

* In func each chain enters ``u_quad0`` straight from a top pin whose own
  budget is 3.4 ns, more than the partition's 2.5 ns before any wire, and hops
  from one partition's ``scan_out`` to the next one's ``scan_in`` across a
  channel, which the two partitions' budgets leave too little of. The ports
  carry nothing in func, and the flat paths pass. The fast corner gives the
  same ``scan_in`` miss at ``u_quad0`` (3.931 ns).
* In shift the partition's budgets were 10 ns late and 0 ns early on every
  input, the same as the top's pins, so in a first run every link (10.19 to
  10.36 ns at slow, 10.04 to 10.15 ns at fast) and ``u_quad0/scan_in``
  (10.84 ns) missed by the top's wire, and the links of ``u_quad0`` came
  0.002 ns (slow) and 0.022 ns (fast) early, by the copy's later clock. That
  budget was wrong, not the top: a copy's inputs come through the top's pins
  and wire. The shift budgets now allow 1 ns for the wire (11 ns) and keep the
  early budgets of func (-0.2 and -0.4 ns), and the partition's sign-off was
  run again with them (SIGNOFF PASS). A second run of the target then left no
  shift miss, and ends with ``flat_timing: 14 misses``: the five func scan-port
  misses above and the nine reset assertion misses below.

The func misses need the top restitched so that top registers face the
partitions' scan ports, which rebuilds the top, so they stand in
``signoff/pending`` (``flat-timing-budgets``).

Reset assertion
---------------

Paths from each reset synchronizer's flops through the asynchronous clear arcs
to data pins that the same reset does not clear (``sta_preset_clear_arcs_enabled``),
func, slow::

    synchronizer         clock     setup    worst path
    core reset           core_clk  -5.518   u_core_reset.stage2 -> u_quad0/.../u_macro/A_MEN
    core reset           reg_clk   -3.669   u_core_reset.stage2 -> u_register_file.u_read_data.q[5]
    register clock gate  core_clk  -5.877   u_register_clock.u_gate_reset.stage2 -> u_timebase.candidate[63]
    register reset       core_clk  -3.125   u_register_clock.u_register_reset.stage2 -> u_timebase.candidate[63]
    u_quad0 reset        core_clk  -2.308   u_quad0/u_reset_sync.stage2 -> u_quad0/.../u_macro/A_MEN
    u_quad3 reset        reg_clk   -0.386   u_quad3/u_reset_sync.stage2 -> u_register_file.u_write_address.q[10]/SCD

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
