r1_2-metal-eco
==============

.. image:: r1_2-metal-eco-top.png

.. image:: r1_2-metal-eco-quad.png

The release 1.2 change built on this machine from the release 1.1 databases
of run release-1.1 (the clean-checkout build of 2576a33, whose partition and
top ``r1_1/6_final.odb`` kept their checksums ``d3d609b4...`` and
``e2b55a97...``; ``make release-1.1-checksums``). It is the development build
of release 1.2, not its release build: ``make signoff`` from a clean checkout
has not run on it yet. The pictures are written by ``scripts/picture.tcl``
from the two 1.2 databases: the top around the register file (2,620 to 2,870
by 190 to 310 um) with the five rerouted nets highlighted, and the partition
around ``fanout3682`` (321 to 337 by 244 to 252 um) with ``net4026``
highlighted, its Metal4 run from the south ending in the Metal5 jump and the
stub that takes the cut.

Change
------

The partition's change edits one wire and routes nothing
(``make ctp_quad-r1_2``, 2 minutes with its final report and GDS)::

    [INFO FLW-1115] Metal ECO: net4026 reaches fanout3682/A through Metal5: Metal4 stops at (329.28, 248.64) um, stub at x 328.32 um
    [INFO FLW-1118] Metal ECO: 0 nets to route (), 1 wires edited (net4026), spare cells taken:

Its DEF differs from release 1.1's in the six lines of that net and nowhere
else. The views were then written again, one session a corner: the LEF is
unchanged, and each Liberty view differs from 1.1's in two constraint values
of the scan enable ``scan_en``, whose buffer tree the jumped net belongs to, by
at most 0.3 ps.

The top's change routes five nets (``make ctp_top-r1_2``)::

    [INFO FLW-1118] Metal ECO: 5 nets to route (net10949, net4119, spare_ctp_top_1_5_low, r1_2_id_term_n, r1_2_id_term), 0 wires edited (), spare cells taken: spare_ctp_top_1_5_nor2_1, spare_ctp_top_1_5_inv_1
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    Took 166 seconds: detailed_route ...
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - net
     - 1.1 wire (um)
     - 1.2 wire (um)
   * - ``net4119`` (the ID decode's buffered copy)
     - 470.9
     - 508.2
   * - ``spare_ctp_top_1_5_low``
     - 70.8
     - 233.5
   * - ``net10949``
     - 33.2
     - 72.6
   * - ``r1_2_id_term_n``, ``r1_2_id_term``
     - none
     - 5.8, 28.6

Two earlier top routes were discarded. A first trial set no routing layers in
its session, and the database holds TopMetal2 as its highest routing layer, so
``net4119`` took 17 um of TopMetal1 and 27 um of TopMetal2, which the top keeps
for its supply. The script then sourced the flow's global-route settings,
which also wrote a uniform layer adjustment of 0.3 into the database: the
partition's result then differed from the signed-off one in those settings
alone (same DEF, other checksum). The script now sets only the signal layers
(``set_routing_layers``), and a second session reproduces the partition's
database byte for byte. The top was routed again that way, on Metal2 to
Metal5.

Sign-off's ``frozen`` check reads the change per layer:

.. list-table::
   :header-rows: 1

   * - level
     - cells added, removed, resized, moved
     - nets rerouted
     - layers changed
   * - ctp_quad
     - 0, 0, 0, 0
     - 1
     - Metal3 and Metal4 (the moved cut's enclosures), Via3, Via4, Metal5
   * - ctp_top
     - 0, 0, 0, 0
     - 5
     - Metal1 to Metal5, Via1 to Via4

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
     - setup (ns)
     - hold (ns)
     - IR
   * - ctp_quad
     - ``--record``
     - SIGNOFF PASS, 30 checks (DRC with the kit's extra rules, 1,893 s)
     - +0.102
     - +0.051
     - 0.138%
   * - ctp_quad
     - ``--release``
     - SIGNOFF PASS, 31 checks
     - +0.102
     - +0.051
     - 0.138%
   * - ctp_top
     - ``--record``
     - SIGNOFF PASS, 31 checks, ``levels`` on the 1.2 partition's run
     - +0.173
     - +0.065
     - 0.889%
   * - ctp_top
     - ``--release``
     - SIGNOFF PASS, 32 checks
     - +0.173
     - +0.065
     - 0.889%

Slack, skew, slew, IR and the cell counts equal release 1.1's to the last
reported digit at both levels, and the top's equivalence check proves the
changed layout against the 1.2 synthesis.

The kit's stricter antenna deck (``make antenna-strict-r1_2``) finds nothing
on the partition's GDS (496 s; 377 s in a first run) and nothing on the top's GDS,
which holds the four copies (1,601 s). Release 1.1's top GDS had 8 marks on
the two gate fingers of ``fanout3682/A`` (ratio 200.3 against 200).

The top's DRC with the kit's extra rule decks (``make drc-extra-r1_2``,
``signoff/ctp_top_r1_2_extra.toml``, ``--only drc``, 4 jobs, patience 12)
started at 03:23 UTC. Sign-off splits it into the main deck's front-end,
back-end and well parts and six extra decks, each KLayout run flat on one
thread. By 04:47 the three main parts and four extra decks had written their
reports, and extras 0 and 4 were still running after 84 minutes; they were
stopped after at least 100 minutes (still running at 05:08), with nothing written. A first start
at 02:36 on the top's first route was stopped when the top was routed again.
The second run, beside the release build, is in run release-1.2.

Own checks of the 1.2 pair (``make own-checks-r1_2``, 1,271 s) all pass: scan
shift of both levels (partition chains 565 to 582 flops, full chains 2,840 to
2,908), chain order and its broken-chain test, utilization 52.94%, channels
39.84 um, TopMetal2 spacing, the settings' clear (553 inputs, 82 gates) and its
failing test, the clocked-spare tests, and four-state on the final netlists of
both levels (508 cycles), where the changed nets are known after reset. Flat
timing has no miss, and its summary equals release 1.1's but for one hold
figure of the reset-assertion paths (0.914 to 0.915 ns)::

    flat_timing: done, func at the slow corner, 142559 cells, 212 s
    flat_timing: no misses

The bench of 1.2 passes its 12 runs on the 1.2 RTL, and on the 1.1 RTL it
fails on ID (``make release-1.2-id-on-1.1``)::

    ERROR cycle 20: register 000 reads 43545001 with response 0 after reset, expected 43545002
    ERROR cycle 2798: ID after a write: register 000 reads 43545001, expected 43545002
    ERROR cycle 2812: ID after a write: register 000 reads 43545001, expected 43545002
    ERROR cycle 2996: write of HOLDOFF with a read of ID failed
    BENCH FAIL: 4 errors

The top's change, run again with the committed script into a scratch
variant, wrote the same ``6_1_fill.odb`` (``022590cf...``), as did the
partition's (``ab1a3ec2...``). ``make metal-eco-test`` stops the script on a
jump given 3 um of clearance (FLW-1114, the VSS Metal5 pad 2.8 um away) and on
a change file that names the wrong net at a pin (FLW-1104).

``make handoff-r1_2`` wrote the 1.2 hand-off views (224 s). The
clean-checkout ``make signoff`` is run release-1.2.
