Parasitics correlation of the final pair
========================================

``make parasitics-correlation`` on the final databases of both levels
(ctp_quad-d4-route3 and ctp_top-d4-final, the top with the partition's
abstract), against sign-off's slow extraction of the same databases (maximum
RC). One OpenROAD session for each level reads the routed database and
writes the flow's placement estimate, then removes the detailed wires in
memory, routes globally with the level's own layer adjustments and writes the
global route estimate. It then times each estimate, the flow's extraction
(``6_final.spef``) and sign-off's extraction at both corners. The comparison
matches 26,994 of 26,994 routed nets on the partition and 30,790 of 30,790
on the top. Two sessions of two threads each ran at a time, about 4 minutes
in all for the three passes.

With sign-off's extraction the sessions reproduce sign-off's own figures,
so the timing setup is the same::

    signoff, worst of both corners        (ctp_quad)
    worst slack max 0.121
    worst slack min 0.058
    signoff, worst of both corners        (ctp_top)
    worst slack max -0.105
    worst slack min 0.051

The flow's extraction is sign-off's typical extraction, value for value. The
slow file is that same extraction with ``*C_UNIT 1.12 PF`` in its header,
and the fast file has 0.88. So ``6_final.spef`` reads every capacitance at
0.893 of the slow corner, every resistance at 1.000, and wire delays at 0.90 to 0.97.

Nets by class, with the flow's layer RC
---------------------------------------

Each figure is the sum over the class for the estimate divided by the sum for
the slow extraction. The delay is the worst Elmore delay from the driver to a
load of each net, with the wire's capacitance and the loads' pin capacitance
(slow Liberty).

.. list-table::
   :header-rows: 1

   * - class
     - nets, partition / top
     - placement C / R / delay, partition
     - placement C / R / delay, top
     - global route C / R / delay, partition
     - global route C / R / delay, top
   * - signal under 100 um
     - 22,456 / 22,191
     - 0.91 / 0.42 / 0.56
     - 0.90 / 0.49 / 0.60
     - 1.37 / 0.67 / 0.79
     - 1.25 / 0.75 / 0.82
   * - signal 100 to 500 um
     - 3,260 / 5,684
     - 0.96 / 1.00 / 1.55
     - 0.80 / 1.47 / 1.91
     - 0.99 / 0.85 / 1.05
     - 0.77 / 1.21 / 1.34
   * - signal over 500 um
     - 300 / 1,531
     - 0.78 / 1.89 / 2.29
     - 0.80 / 2.34 / 2.73
     - 0.72 / 1.09 / 1.09
     - 0.58 / 1.23 / 1.05
   * - clock
     - 978 / 1,384
     - 0.89 / 0.72 / 1.07
     - 0.78 / 1.13 / 2.38
     - 1.21 / 0.84 / 1.26
     - 0.92 / 1.09 / 1.77

The spread of the per-net capacitance ratio is wide. For the global route
estimate of short nets it runs from 1.00 to 3.71 between the 10th and the 90th
percentile on the partition, because global route counts whole GCells.

Layers
------

We fit the extracted capacitance and resistance of the signal nets to their
routed length on each layer, with one term for the pin count (capacitance) and
one for the via count (resistance). Metal1 and TopMetal1 carry under 0.5% of
the length (157 um of TopMetal1 on the top) and are left out.

.. list-table::
   :header-rows: 1

   * - layer
     - routed length, partition / top (mm)
     - C flow (fF/um)
     - C slow fit, partition / top
     - R flow (ohm/um)
     - R slow fit
   * - Metal2
     - 355 / 531
     - 0.169
     - 0.144 / 0.166
     - 2.54
     - 0.44
   * - Metal3
     - 562 / 1,303
     - 0.183
     - 0.192 / 0.203
     - 1.54
     - 0.44
   * - Metal4
     - 245 / 196
     - 0.167
     - 0.152 / 0.170
     - 0.63
     - 0.43
   * - Metal5
     - 213 / 1,070
     - 0.086
     - 0.189 / 0.209
     - 0.68
     - 0.44
   * - via (Via1 to Via4)
     - 187,828 / 196,036 vias
     - 
     - 
     - 2.0 ohm
     - 20.0 ohm

The resistance fit is exact (fit over extraction 1.00 at the 10th, 50th and
90th percentile). The capacitance fit leaves 0.85 to 1.51 on the partition and
0.87 to 2.34 on the top, since coupling depends on the neighbours. Each pin adds
0.12 fF (partition) or 0.27 fF (top).

Three errors of the flow's layer RC stand out:

* Metal5 capacitance is 0.086 fF/um against 0.19 to 0.21 fF/um extracted.
  The top's band runs along the strip on Metal3 and Metal5, so its long nets
  read 0.58 of the extracted capacitance from global route.
* Metal2 and Metal3 resistance is 3.5 to 5.8 times the extracted 0.44 ohm/um.
* Via resistance is 2 ohm against the extracted 20 ohm. A net holds about
  seven vias on average, so the resistance of short nets reads 0.42 to 0.75.

The estimate's length also differs from the routed length. Global route reads
1,853.6 mm for the partition's signal nets against 1,374.7 mm routed (1.35),
and 3,549.7 against 3,100.3 mm on the top (1.14). It has 150,016 and 153,090
vias against 187,828 and 196,036 routed. The placement estimate's Steiner length is
1,296.2 and 2,985.5 mm (0.94 and 0.96 of routed).

Slack at the worst endpoints
----------------------------

The difference is the source's slack minus the extraction's at the
extraction's 100 worst endpoints (positive reads better than the extraction).
Hold is at the fast corner against the fast extraction.

.. list-table::
   :header-rows: 1

   * - level, check
     - extraction WNS
     - placement WNS, difference mean / p95 / max
     - global route WNS, difference mean / p95 / max
     - flow extraction WNS, difference mean / p95 / max
   * - partition, setup
     - +0.120
     - +0.189, +0.35 / +0.88 / +0.93
     - +0.135, +0.07 / +0.34 / +0.65
     - +0.384, +0.24 / +0.31 / +0.33
   * - top, setup
     - -0.105
     - -0.140, +0.33 / +0.89 / +1.00
     - -0.341, +0.02 / +0.55 / +0.78
     - +0.162, +0.28 / +0.40 / +0.44
   * - partition, hold
     - +0.058
     - +0.080, +0.04 / +0.11 / +0.28
     - +0.057, +0.04 / +0.11 / +0.22
     - +0.070, +0.01 / +0.03 / +0.04
   * - top, hold
     - +0.051
     - -0.227, +0.09 / +0.20 / +0.26
     - -0.022, +0.17 / +0.45 / +0.49
     - +0.067, +0.03 / +0.11 / +0.12

At the top's worst endpoint the placement estimate reads +0.491 ns against the
extraction's -0.105 ns. This is the 0.6 ns that the ECO rounds saw on their
touched nets. The estimate's wire delays are too long (the high Metal2 and
Metal3 resistance), so the optimism must come from elsewhere. The likely
sources are the load capacitance (0.80 on the top's long nets) and the clock
nets (0.78 of the extracted capacitance on the top). We did not trace the
paths.

Derived settings
----------------

The proposal takes the pooled fit of both levels. The layer capacitance is
scaled by 0.850 so that the global route estimate of the signal nets matches
the extraction in total. Layer resistance is scaled by the routed length over
the global route length (0.828), and via resistance by the routed via count
over the global route's (1.266). The placement estimate gets the extracted
capacitance over the Steiner length. The estimate puts one via at each pin
and none along the wire, so its wire resistance is set in a second pass. The
first proposal is timed again, and its wire resistance is scaled by the
extraction's wire delay over the estimate's on the nets over 100 um and on the
clock nets. The result is in ``build/correlation/setRC_slow.tcl``::

    set_layer_rc -layer Metal2 -resistance 3.64948E-04 -capacitance 1.41140E-04
    set_layer_rc -layer Metal3 -resistance 3.64790E-04 -capacitance 1.72766E-04
    set_layer_rc -layer Metal4 -resistance 3.57434E-04 -capacitance 1.28252E-04
    set_layer_rc -layer Metal5 -resistance 3.64469E-04 -capacitance 1.77239E-04
    set_wire_rc -signal -resistance 6.38898E-04 -capacitance 2.05290E-04
    set_wire_rc -clock -resistance 5.80447E-04 -capacitance 1.78473E-04
    set_layer_rc -via Via1 -resistance 2.53893E-02
    set_layer_rc -via Via2 -resistance 2.53893E-02
    set_layer_rc -via Via3 -resistance 2.53893E-02
    set_layer_rc -via Via4 -resistance 2.53893E-02

Metal1, TopVia1 and TopVia2 keep the platform's values. The flow's settings
are unchanged. The platform file is shared by both levels and is also sourced
by ``flow/scripts/eco.tcl`` and the top's abstract step.

Before and after, timed again with the proposal (ratio to the slow extraction,
C / R / delay):

.. list-table::
   :header-rows: 1

   * - class, level
     - placement, flow RC
     - placement, proposal
     - global route, flow RC
     - global route, proposal
   * - signal 100 to 500 um, partition
     - 0.96 / 1.00 / 1.55
     - 1.14 / 0.67 / 0.80
     - 0.99 / 0.85 / 1.05
     - 0.96 / 1.40 / 1.03
   * - signal 100 to 500 um, top
     - 0.80 / 1.47 / 1.91
     - 0.95 / 0.68 / 0.84
     - 0.77 / 1.21 / 1.34
     - 0.82 / 1.23 / 0.91
   * - signal over 500 um, partition
     - 0.78 / 1.89 / 2.29
     - 0.92 / 0.74 / 0.93
     - 0.72 / 1.09 / 1.09
     - 0.91 / 1.15 / 1.05
   * - signal over 500 um, top
     - 0.80 / 2.34 / 2.73
     - 0.95 / 0.82 / 1.06
     - 0.58 / 1.23 / 1.05
     - 0.83 / 0.98 / 0.87
   * - clock, top
     - 0.78 / 1.13 / 2.38
     - 0.93 / 0.63 / 0.94
     - 0.92 / 1.09 / 1.77
     - 0.88 / 1.48 / 1.27
   * - setup at the 100 worst endpoints, partition (mean / p95 / max, ns)
     - +0.35 / +0.88 / +0.93
     - +0.05 / +0.64 / +0.70
     - +0.07 / +0.34 / +0.65
     - +0.13 / +0.26 / +0.28
   * - setup at the 100 worst endpoints, top
     - +0.33 / +0.89 / +1.00
     - +0.01 / +0.36 / +0.53
     - +0.02 / +0.55 / +0.78
     - +0.21 / +0.54 / +0.66
   * - hold at the 100 worst endpoints, top, fast
     - +0.09 / +0.20 / +0.26
     - +0.09 / +0.24 / +0.31
     - +0.17 / +0.45 / +0.49
     - +0.08 / +0.29 / +0.33

The proposal brings the placement estimate of nets over 500 um within 8% in
capacitance and within 7% in wire delay. It does not bring
every class within a few percent:

* Nets of 100 to 500 um still read 0.80 to 0.84 of the extracted delay from
  placement. A single resistance per micron cannot carry both the wire and
  the vias along it.
* Global route needs a different capacitance factor on each level, because
  its length is 1.35 times the routed length on the partition and 1.14 times
  on the top. With the pooled value the partition's signal capacitance is
  over by about 19% on short nets, and the top's long nets are under by 17%.
  Separate values for each level (0.72 and 0.92 of the layer fit) could go in
  through the flow's ``LAYER_PARASITICS_FILE``, but ``eco.tcl`` sources the
  platform file directly.
* The partition's placement estimate reads -0.505 ns setup, 1.0 ns pessimistic,
  on the column stretch registers (``u_column_stretch.stretched[129]``, +0.518 ns
  extracted). 130 endpoints read under +0.1 ns. Repair on that estimate would
  buffer paths that pass.

Margins
-------

The mean error at the 100 worst setup endpoints drops to +0.01 ns (top) and
+0.05 ns (partition) with the proposal, but the spread remains. At the 95th
percentile the placement estimate still reads 0.36 ns (top) and 0.64 ns
(partition) better than the extraction, and global route 0.54 and 0.26 ns.
Because every net is estimated in these runs, they bound what an ECO round
sees on its few touched nets. The top's rounds saw up to 0.6 ns on their
worst path. We propose the following:

* SETUP_SLACK_MARGIN 0.3 ns at the top with the proposal (0.1 now) and
  ECO_SETUP_MARGIN from 0.05 to 0.3 ns at the top. With the flow's layer RC
  the top's ECO estimate would need 0.6 ns.
* SETUP_SLACK_MARGIN of the partition left at 0.15 ns. Its global route
  estimate reads 0.26 ns better at the 95th percentile with the proposal, and
  0.34 ns with the flow's layer RC.
* HOLD_SLACK_MARGIN 0.1 ns kept on both levels. The hold spread at the fast
  corner is +0.24 to +0.29 ns at the 95th percentile on the top and under
  0.17 ns on the partition. Most nets keep their extracted parasitics in the
  ECO's hold repair, and there the flow's extraction reads within 0.12 ns.

Not compared
------------

* The fast corner was timed for hold only. The per-net tables are at the slow
  corner. The fast extraction has the same values at 0.88 pF a unit.
* The ECO's own mix (touched nets estimated and the rest extracted) was not
  repeated. Every net is estimated here, which overstates an ECO round's
  error.
* OpenSTA's net delay on sampled nets was not compared. Elmore delay stands
  in for it, and the slack at the worst endpoints covers the cells' response.
* Coupling capacitance is grounded in every timing run.
* The proposal was not run through the flow, so its effect on placement,
  repair and routing is unknown. Metal1, TopMetal1 and the top vias were not
  fitted.

``make parasitics-correlation-test`` gives the partition's session the top's
extraction and must stop with the comparison's own failure line::

    correlate_parasitics: fail, only 13798 of 26994 routed nets match a net of
    /work/main/build/signoff/ctp_top/parasitics/slow_1p08V_125C.spef
