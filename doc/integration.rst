Ozonation-CTP integration
=========================

``ctp_top`` is a strip of 5,850.72 x 1,281.42 um that sits in the chip between
the link deserializers to the north and the readout and control block to the
south. Four copies of the hardened partition ``ctp_quad`` stand in a row in its
upper two thirds, one under each group of nine links, and the band below them
holds the compare slices, the four event buffers and the centre logic. Every
signal pin lies on the north or the south edge, and the strip is supplied
through its TopMetal2 straps. Ports, registers and the event format are given
in the interface note (*Ozonation-CTP interface*). Figures below name the run
that made them (records in ``runs/``). Release 1.3 mends the alignment
inside the partition and is signed off in its development build
(`Release 1.3`_). The released design is release 1.2,
built by ``make signoff`` from a clean checkout of commit 02eb3c3 (run
release-1.2, SIGNOFF PASS with ``--release`` at both levels, the locked
limits compared). It is release 1.1 with the metal-only ID change of
`Release 1.2`_; every timing, supply and outline figure of release 1.1 holds
for it unchanged. Release 1.1, built by ``make signoff`` from a clean checkout
of commit 2576a33 (run release-1.1), is release 1.0 with the readout change
of `Release 1.1`_ made on its routed databases; that build reproduced the signed-off 1.1
databases of r1_1-eco-trials byte for byte, so figures marked with that run's
1.1 pair are figures of the release. Release 1.0 was built by ``make
signoff`` from a clean checkout of commit 34fb032 (run release-1.0), which
reproduced the databases of ctp_quad-d4-route3 and ctp_top-d4-phase and the
flat timing of flat-timing-phase. The sections after `Release 1.1`_ give
release 1.0's figures under those runs' names; what release 1.1 changed for
the chip (clock insertion delays, scan chain lengths, supply straps, views)
is in `Release 1.1`_, and `Supply entry and IR drop`_ gives both releases'
figures. Figures marked with other runs come from earlier builds.

Release 1.3
-----------

Release 1.3 mends how each partition picks the newest hit of a cycle for the
alignment of the time base (the interface, Time base and alignment). Nothing
changes at the strip's pins or in its registers, and ``ID`` still reads
``0x43545002``. The change was made as a functional ECO inside the partition,
on its signed-off release 1.2 database. The partition's outline, pins, pin
order and LEF are those of release 1.2, and the top's database is release
1.2's unchanged, so the top's clock tree, supply straps and wires stay as
they were. The partition's GDS and Liberty views are new: in the slow view,
arcs of ``scan_en`` move by up to 0.050 ns and the others by up to 0.037 ns.
Flat timing of the 1.3 pair meets every budget (run r1_3-alignment-eco).
Both 1.3 levels pass sign-off in that build, but no release build of 1.3 from
a clean checkout has been run, so release 1.2 stays the released design until
one has (README, Release 1.3).

Release 1.2
-----------

Release 1.2 changes only what software reads from ``ID``: ``0x43545002``
(revision 2) in place of ``0x43545001``, which releases 1.0 and 1.1 both read
(the interface, Registers). Driver software can tell the release 1.1 readout
from release 1.0's only by this value. The change was made in metal alone, on
the signed-off release 1.1 databases of both levels, as if their base-layer
masks were made: every cell keeps its name, master and place, fill and antenna
diodes included. At the top, three pins move onto a spare NOR2 and inverter
and a spare cluster's low tie, and five nets are routed again on Metal1 to
Metal5. Inside the partition, one net reaches a gate through a Metal5 jump,
which clears the kit's stricter antenna deck.

For the chip, the GDS and the views are new, and nothing else changes. The
outline, the pins and their order, the supply straps, the partition's LEF,
the clock tree and the port budgets are those of release 1.1, and every view
in `Hand-off views`_ is written again from the release 1.2 databases (``make
handoff-r1_2``, into ``build/release-1.2``). The partition's Liberty views
differ from release 1.1's only in two constraint values of ``scan_en``, by at
most 0.3 ps. Release 1.2 is signed off at both levels in its release build
(run release-1.2, commit 02eb3c3), whose databases equal those of the
development build (run r1_2-metal-eco). The kit's extra rule decks, which
release sign-off leaves out at this size, pass on the partition. On the top
they mark 21 pSD.k islands (minimum pSD area) at the east end of the top's
rows under the SRAM band, where two single fill cells abut on a row's last
site; these lie in the base layers of release 1.1 and need a base-layer
release to fix. The latch-up deck did not finish on the top (README, Release
1.2).

Release 1.1
-----------

Both levels of release 1.1 are signed off (SIGNOFF PASS with ``--release``
in run release-1.1; the README, Release 1.1); release 1.2 replaces it as the
released design. Release 1.1 changes the readout inside the strip, and at its pins only the
width of the supply straps. The outline, the signal pins and their order, the
supply entry points, the clock and reset ports, the scan ports and the
register map are those of release 1.0. The 84 TopMetal2 supply straps, which
are the strip's supply pins, are 4.9 um wide instead of 4 um, about the same
centres and with the same ends (`Supply entry and IR drop`_), so the chip's
straps that continue them should be widened to match. What the chip sees
otherwise is the event stream (the interface, Hit store and readout):

* A readout held up by ``evt_ready`` for any time returns every hit of its
  window that the ring still holds. In release 1.0 a request held 7,936
  cycles or more came back empty and flagged overwritten.
* At the full hit rate and with the reset window, every event of a burst of
  four triggers keeps its hits down to adjacent columns; with the widest
  window the triggers must be 450 columns apart. Release 1.0 needed about
  100 columns.
* The time base stays in IDLE after run is set again until the queued
  requests have left, so a stopped and restarted run no longer returns an
  event empty and unflagged.

Inside the strip, each partition now takes up to four readout requests into a
queue (``rdo_req_*`` pulses may come in consecutive cycles). The partition's
pins do not change. The change was made as a functional ECO on the routed
release 1.0 databases of both levels, with every unchanged cell kept in name,
master and place. Every view in `Hand-off views`_ is written again from the
release 1.1 databases (``make handoff-r1_1``, into ``build/release-1.1``).
The scan chains keep their ports and order; in release 1.1 a partition chain
holds 565 to 582 flops and a full chain 2,840 to 2,908, of which 515 to 580
at the top (``make own-checks-r1_1``). Each level also holds spare-cell
clusters (``spare_<level>_*``) whose scan flops stay out of the chains and are
never clocked.

The strip's clock insertion delays are longer in release 1.1, since the top
puts one more delay stage ahead of its tree to meet the partitions' longer
trees. The chip's tree should be balanced to these figures in place of the
release 1.0 ones in `Clock`_ (flat timing of release 1.1, ``make
own-checks-r1_1``, sign-off's extraction per corner):

.. list-table::
   :header-rows: 1

   * - registers
     - slow (ns)
     - fast (ns)
   * - top's registers on ``core_clk``, mean
     - 2.599
     - 1.141
   * - top's registers on ``reg_clk``, mean
     - 2.762
     - 1.233
   * - partitions' registers, mean of each copy
     - 2.559 to 2.697
     - 1.104 to 1.199

The copies lie within -0.063 to +0.098 ns of the top's mean in both modes and
corners. In mode ``shift`` the top's registers sit at 2.622 ns (slow) and
1.154 ns (fast).

Outline and pins
----------------

The die runs from (0, 0) to (5,850.72, 1,281.42) um. All 1,992 signal pins are
on Metal4 at a 2.88 um pitch, and the east and west edges carry none
(ctp_top-d4-resets).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - x (um)
     - order, west to east
   * - north
     - 1,764
     - 33.12 to 5,814.72
     - links 0 to 35, each as ``link_valid[l]`` then ``link_data[48l]`` to
       ``link_data[48l+47]``, directly above the matching pins of its partition
   * - south
     - 228
     - 2,600.16 to 3,253.92
     - ``axi_araddr[0:11]``, ``axi_arready``, ``axi_arvalid``,
       ``axi_awaddr[0:11]``, ``axi_awready``, ``axi_awvalid``, ``axi_bready``,
       ``axi_bresp[0:1]``, ``axi_bvalid``, ``axi_rdata[0:31]``, ``axi_rready``,
       ``axi_rresp[0:1]``, ``axi_rvalid``, ``axi_wdata[0:31]``, ``axi_wready``,
       ``axi_wstrb[0:3]``, ``axi_wvalid``, ``core_rst_n``, ``evt_data[0:5]``,
       ``clk``, ``evt_data[6:63]``, ``evt_last``, ``evt_ready``, ``evt_valid``,
       ``reg_phase``, ``reg_rst_n``, ``scan_en``, ``scan_in[0:7]``,
       ``scan_out[0:7]``, ``test_mode``, ``trig_time[0:31]``, ``trig_valid``

Bit ranges such as ``[0:11]`` run from the lower bit in the west. The link
pins of quadrant ``q`` lie over ``u_quadq``, so a deserializer's wires drop
straight onto the strip's north edge in the deserializers' own order.

Partition and its placements
----------------------------

``ctp_quad`` is 1,420.32 x 873.18 um (ctp_quad-d4-route). Its 441 link pins
(nine links of 49) are on the north edge at a 2.88 um pitch and its 311 other
pins on the south edge at 1.44 um, all on Metal4. Its ``clk`` pin is on the
south edge at x = 595.20 um. The four copies are placed unflipped (``R0``) with
channels of 39.84 um between them (ctp_top-d4-resets):

.. list-table::
   :header-rows: 1

   * - instance
     - links
     - lower left (um)
     - upper right (um)
   * - ``u_quad0``
     - 0 to 8
     - (24.96, 381.78)
     - (1,445.28, 1,254.96)
   * - ``u_quad1``
     - 9 to 17
     - (1,485.12, 381.78)
     - (2,905.44, 1,254.96)
   * - ``u_quad2``
     - 18 to 26
     - (2,945.28, 381.78)
     - (4,365.60, 1,254.96)
   * - ``u_quad3``
     - 27 to 35
     - (4,405.44, 381.78)
     - (5,825.76, 1,254.96)

Port budgets and pin order
--------------------------

Every partition input is captured in a register at its edge, except
``rdo_ready`` (see `Known weaknesses`_) and ``rdo_req_*``, which pass the
request queue's load select first, and every output leaves from a register, so
one set of budgets holds for all four copies. A budget counts from the mean
clock arrival at the partition's registers, not from its ``clk`` pin. In mode
``shift`` every output has 10 ns of the 40 ns scan period and every input 11
ns, which leaves the top 1 ns of wire behind its own pins' 10 ns, with the
early budgets of ``func``.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - latest (ns)
     - earliest (ns)
   * - ``link_valid``, ``link_data``
     - north
     - 3.9 in
     - -0.2 in
   * - ``bin_time``, ``cfg_*``, ``rdo_req_*``, ``rdo_ready``, ``scan_en``,
       ``scan_in``, ``test_mode``
     - south
     - 2.5 in
     - -0.4 in
   * - ``rst_n``
     - south
     - 3.0 ns path from the pin, not timed against the clock
     -
   * - ``rdo_valid``
     - south
     - 6.0 out
     - 0.0 out
   * - ``psum_full``
     - south
     - 5.0 out
     - 0.0 out
   * - other outputs
     - south
     - 3.0 out
     - 0.0 out

We first wrote the budgets from the floorplan, with 3.5 ns for the links,
2.5 ns for the south inputs and 3.0 ns for the outputs, and none earlier than
the clock. Flat timing of the first routed pair (flat-timing-first) then read
the real arrivals on the worst of the four copies. Links arrived up to 3.85 ns
and south inputs as early as -0.37 ns after the copy's mean clock, and
``rdo_valid`` and ``psum_full`` left after 5.92 and 4.83 ns. The partition
was rebudgeted once from this (commit 6a6a310) to the values in the table. The
other inputs and outputs needed at most 1.1 and 2.5 ns and kept the
specification's floors.

On the final pair every port of all four copies is within these budgets in
both modes at both corners (flat-timing-phase). The links arrive at most
3.36 ns after the copy's mean clock, and ``rdo_valid`` leaves after at most
4.94 ns. The scan ports face a top register on either side (see `Scan and
test`_).

``ctp_quad_budgets.sdc`` states these budgets for mode ``func`` as a tool reads
them, derived from the constraints that sign-off applied to the final
partition. ``ctp_quad_pins.tsv`` lists every pin by edge in order from west to
east, with its layer, position and the budgets of both modes. Both are
generated from the partition's LEF and its sign-off constraints by ``make
handoff``, which also reads the SDC back in OpenSTA against the partition's
netlist.

Clock
-----

``clk`` enters at the south edge, x = 2,925.60 um, and feeds two structures.
The tree builder's tree drives the top's own registers, clock gates and SRAMs.
A trunk of placed buffers, 50 um below the partitions' south edges, drives each
partition's ``clk`` pin through a padded branch. A partition's registers lie
its own insertion delay behind that pin, so each branch is padded until they
see the latency of the top's registers. The register clock (``reg_clk``,
15 ns) is made inside the strip by a clock gate and never leaves it.

The chip's clock tree balances the strip against the deserializers and the
readout block with the insertion delays below. Each is the mean clock latency,
from ``clk``, of the registers that face that block.

.. list-table::
   :header-rows: 1

   * - registers
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - run
   * - top's registers on ``core_clk`` (south-edge core ports), mean
     - 2.492
     - 1.658
     - 1.094
     - flat-timing-phase; typical from the sign-off of the earlier top,
       ctp_top-d4-resets
   * - top's registers on ``reg_clk`` (AXI4-Lite ports), mean
     - 2.626
     - 1.688
     - 1.155
     - flat-timing-phase; typical as above
   * - partitions' registers, which capture the links, mean of each copy
     - 2.500 to 2.638
     - not timed
     - 1.080 to 1.175
     - flat-timing-phase

The link inputs pass only the top's north-edge input buffers before the
partitions' link registers, so the deserializers see the partitions' figure.
The slow figures are at 1.08 V and 125 C with maximum RC, the typical ones at
1.2 V and 25 C, and the fast ones at 1.32 V and -40 C with minimum RC, each
with sign-off's extraction of its corner. Sign-off reads the same means for the
top's registers as flat timing at the slow and fast corners. The four copies
lie within -0.019 to +0.131 ns of the top's mean at both corners, inside the
target of 0.15 ns (*Ozonation-CTP plan*, Clock tree), and ``u_quad0`` is the
latest. In mode ``shift`` the scan clock takes the same tree and trunk, and the
top's registers sit at 2.590 ns (slow) and 1.145 ns (fast).

Register bus on the core clock
------------------------------

The AXI4-Lite ports are timed on ``reg_clk``, which rises on every second
rising edge of ``clk``. ``reg_phase`` is high in each core cycle that ends
with a register-clock edge. A master on the core clock must therefore sample
the strip's AXI4-Lite outputs and change its own AXI4-Lite outputs only at the
rising edges of ``clk`` that end a cycle in which it saw ``reg_phase`` high.
A handshake then behaves exactly as on the register clock. The AXI4-Lite inputs
and outputs each have 7.5 ns outside the strip within the 15 ns register
period, and ``reg_phase`` itself is a core output with 3.4 ns outside the
strip. The slave takes one write and one read at a time, and a read address is
accepted one register cycle after it is first seen valid.

Resets
------

Both resets are active low. Each is sampled on the core clock by a two-stage
synchronizer (``ctp_reset_edge``) for its assertion as well as its release, so
a reset takes effect at the second rising edge of ``clk`` at which it is low.
The port states in the table hold from that edge. What one domain samples from
the other (the counters, time base and trigger queue pointers that the
registers read, and the register fields that the core reads) is cleared
through data inputs one edge later, at the third edge. Each reset must stay
asserted for at least 4 core cycles, and ``clk`` must run throughout.

.. list-table::
   :header-rows: 1

   * - reset
     - alone, it
     - while asserted
   * - ``core_rst_n``
     - clears the core logic (time base to IDLE, ring, pipelines, trigger
       queue, event buffer pointers, counters) and keeps the register values;
       an event being sent is cut off without its trailer, so the event
       receiver is reset with ``core_rst_n`` or drops the incomplete event
     - ``trig_valid`` and ``evt_valid`` low, links and ``evt_ready`` ignored,
       the register bus works and the counters read zero
   * - ``reg_rst_n``
     - returns every register to its reset value, which drops run and
       trig_enable but leaves the core logic; the register clock passes every
       core pulse meanwhile. ``reg_rst_n`` is the AXI4-Lite interface's reset:
       the master is reset with it, and a transfer outstanding when it asserts
       is abandoned
     - the AXI4-Lite ready and valid outputs and ``reg_phase`` low, counters
       kept

Counting edge 0 as the first rising edge of ``clk`` with the input high, the
first hit after ``core_rst_n`` is accepted in the cycle that ends at edge 4.
After ``reg_rst_n`` the register clock's half-rate edges start at edge 3,
writes are accepted from edge 7, and a read address presented by then is
accepted at edge 9.

Both synchronizers and the clears through data inputs are in the final top
(ctp_top-d4-phase). The partition is unchanged (ctp_quad-d4-route3) and
receives the core reset from the top's synchronizer as ``rst_n``. Flat timing
finds no path from either reset's clear into a clock that keeps running
(flat-timing-phase).

Scan and test
-------------

``test_mode`` and ``scan_en`` are both 0 in mission mode and both 1 while
shifting. ``test_mode`` opens every clock gate and bypasses the reset
synchronizers, so the tester must hold both resets inactive while shifting.
In shift mode ``clk`` carries the scan clock, timed at 40 ns, and every port
has 10 ns of that period outside the strip.

The strip has eight chains. Chain ``i`` runs from ``scan_in[i]`` through a
strip of the top's registers and then through chain ``i`` of ``u_quad0``,
``u_quad1``, ``u_quad2`` and ``u_quad3`` in turn, with a top register beside
each partition scan pin, to ``scan_out[i]``. A partition chain holds 561 or 562
flops (ctp_quad-d4-route3) and a full chain 2,823 to 2,828, 579 or 580 of them
at the top (ctp_top-d4-phase, ``make scan-shift-ctp_top``). In mission mode
``scan_out`` is driven but carries nothing.

Supply entry and IR drop
------------------------

The strip has one supply pair, ``VDD`` at 1.2 V and ``VSS``. Its pins are 42
TopMetal2 straps of each net, 4 um wide (4.9 um in release 1.1), running east
to west from x = 4.80 to 5,845.92 um at a 30 um pitch, with ``VDD`` and
``VSS`` alternating every 15 um (ctp_top-d4-resets). They join the top's vertical TopMetal1 straps (2.2 um,
75.6 um pitch) in the band and in the rows above the partitions, and the
partitions' TopMetal1 straps, which are the partitions' own supply pins,
wherever they cross. The strip draws 275.3 mW on sign-off's workload, of which
each partition takes 61.3 mW (ctp_top-d4-phase, ctp_quad-d4-route3).

We assume that the chip's grid meets the strip all round. The chip's TopMetal2
straps continue the strip's at both ends of every strap, and the chip's
TopMetal1 straps land on the northernmost and southernmost strap of each net at
the x of the strip's TopMetal1 straps. Inside the partition the top's TopMetal2
straps feed its TopMetal1 pins through TopVia2 wherever the two cross, at the
same places in all four copies. Sign-off's IR check takes exactly these points
as ideal sources, from the ``[power]`` tables in
``signoff/ctp_top.sources.toml`` and ``signoff/ctp_quad.sources.toml``.
``make power-sources`` writes both files from the routed databases with
``scripts/power_sources.tcl``.

Of the 2.5% static drop allowed, 1.5% goes to the partition and 1.0% to the
top.

.. list-table::
   :header-rows: 1

   * - share
     - sources (VDD, VSS)
     - limit
     - VDD
     - VSS
     - run
   * - top, at the partitions
     - 244, 240
     - 1.0%
     - 0.993%
     - 0.93%
     - ctp_top-d4-phase (sign-off)
   * - partition
     - 504, 551
     - 1.5%
     - 0.125%
     - 0.137%
     - ctp_quad-d4-route3 (sign-off)
   * - both
     -
     - 2.5%
     - 1.118%
     - 1.063%
     -
   * - top, release 1.1 (4.9 um straps)
     - 244, 240
     - 1.0%
     - 0.889%
     - 0.832%
     - release 1.1 top, ``r1_1`` (sign-off, ``--record``)
   * - partition, release 1.1
     - 504, 551
     - 1.5%
     - 0.125%
     - 0.138%
     - release 1.1 partition, ``r1_1`` (sign-off)
   * - both, release 1.1
     -
     - 2.5%
     - 1.014%
     - 0.970%
     -

The top's worst points lie on the inner partitions (VDD at ``u_quad1``, VSS at
``u_quad2``), where sign-off loads each partition as one point at its centre
with the 61.3 mW of its own run (61.88 mW in release 1.1, whose strip draws
276.9 mW; the wider straps take the top's drop down from 0.993% to 0.889%).

We chose these sources from three trials on the previous top
(ctp_top-d4-final), run in sign-off's own power and IR checks with the sources
placed in a copy of the top's configuration. Each source is an ideal feed point
on a TopMetal2 strap.

.. list-table::
   :header-rows: 1

   * - where the chip's grid meets the strip
     - points (VDD, VSS)
     - VDD drop
     - VSS drop
   * - every strap along its whole length (sign-off without sources)
     - 42 and 42 straps
     - 0.11%
     - 0.11%
   * - northernmost and southernmost strap of each net, at the strip's
       TopMetal1 straps (75.6 um pitch)
     - 160, 156
     - 8.80%
     - 4.29%
   * - both ends of every strap (x = 6.80 and 5,843.92 um)
     - 84, 84
     - 1.06%
     - 0.97%
   * - both of the above
     - 244, 240
     - 0.99%
     - 0.93%

Note that sign-off's model does not join the TopMetal2 straps through the
partitions' TopMetal1 straps. Between the band, the rows above the partitions
and the straps over them, current then passes only through the full-height
TopMetal1 straps at the die's ends and in the channels, and with the edge feed
alone each of these carried up to 52 mA. A feed at the strap ends needs no such
path, because the straps run straight over the partitions. In the partition,
feeding its TopMetal1 pins only at the crossings read 0.125% (VDD) and 0.137%
(VSS), against 0.125% and 0.136% with the whole pins fed.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply layers
   * - ``ctp_quad``
     - Metal2 to Metal5
     - Metal1 rails, Metal5 and TopMetal1 straps
   * - ``ctp_top``
     - Metal2 to TopMetal1 (410 um on TopMetal1, ctp_top-d4-resets)
     - Metal1 rails, Metal5 over the event buffers, TopMetal1 and TopMetal2

The partition's abstract blocks Metal1 to TopMetal1 over its whole area. The
chip may route nothing over the strip, because TopMetal2 carries the strip's
straps over the whole die, 11 um apart, and every layer below belongs to the
strip.
Signals meet the strip only at its north and south pins, and its supply only
at its TopMetal2 straps.

DRC
---

.. list-table::
   :header-rows: 1

   * - layout
     - decks
     - run
   * - ``ctp_quad.gds``
     - the kit's main and extra rule decks, 862 KLayout rules
     - ctp_quad-d4-route3
   * - ``ctp_top.gds``
     - the kit's main deck, 590 KLayout rules, with the partitions and SRAMs
       as black boxes
     - ctp_top-d4-resets

The top leaves out the kit's extra rule decks, as at a release of a design of
over 10,000 cells, because with them its DRC had not finished after 95
minutes (ctp_top-d4-signoff). The partition's GDS passes the extra rules in its
own sign-off. Neither level was checked for density. The kit's stricter
antenna deck, which counts a diode only where it joins below the gate's metal,
was run once by hand on the top GDS (ctp_top-d4-resets): one net near the
clock pin reaches a cumulative ratio of 202.2 against 200. We recommend
running the full decks on the chip.

Hand-off views
--------------

``make handoff`` collects the views of both levels from their final databases
into ``build/handoff``. The SPEF and the constraints come from sign-off's own
extraction and timing of each level (``signoff run ... --only parasitics``).
Each level's sign-off run is read from ``HANDOFF_SIGNOFF`` (by default
``build/signoff/LEVEL``), which must hold the run on the final database. The
target fails in any of these cases:

* an input is missing, or a flat timing session did not finish
* the partition's views or the flat timing reports are older than the
  databases they describe
* sign-off's extraction did not read the final database
* the synthesized netlist is not the one that the level's sign-off run compared
  with its final database
* ``ctp_top.gds`` does not hold the partition's own layout in all four
  placements
* OpenSTA warns when it reads ``ctp_quad_budgets.sdc`` against the partition's
  netlist

``MANIFEST`` names each file, the database and sign-off run it came from with
that run's verdict, and the commit at which it was collected. In release-1.0
it records ``SIGNOFF PASS`` for both levels' sign-off runs, collected at
commit 34fb032.

.. list-table::
   :header-rows: 1

   * - view
     - ``ctp_top``
     - ``ctp_quad``
   * - layout
     - ``ctp_top.gds``, with the four partitions
     - ``ctp_quad.gds``, ``ctp_quad.lef``
   * - timing model
     -
     - ``ctp_quad_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - netlist with scan, as routed
     - ``ctp_top.v``
     - ``ctp_quad.v``
   * - netlist before scan insertion
     - ``ctp_top_noscan.v``
     - ``ctp_quad_noscan.v``
   * - parasitics, one file a corner
     - ``ctp_top_CORNER.spef``
     - ``ctp_quad_CORNER.spef``
   * - constraints, one file a mode and corner
     - ``ctp_top_MODE_CORNER.sdc``
     - ``ctp_quad_MODE_CORNER.sdc``
   * - port budgets and pin order
     -
     - ``ctp_quad_budgets.sdc``, ``ctp_quad_pins.tsv``
   * - flat timing across both levels, each session's log, reports and tables
     - ``flat/MODE_CORNER/``, ``flat/summary.txt``
     -

Each Liberty view was written in an OpenROAD session of its own with only that
corner's libraries loaded and sign-off's parasitics of that corner. The
netlist before scan insertion is the synthesized one that sign-off proved
equal to the routed netlist with ``scan_en`` and ``test_mode`` at 0.

Known weaknesses
----------------

* The register settings clear at the third edge through data inputs whose
  other inputs still settle from the register interface's own asynchronous
  clear. Constant propagation through the final netlist shows that the gate
  reset alone sets each of those inputs (``make check-settings-clear``,
  ctp_top-d4-phase); the settling itself is not simulated.
* ``rdo_ready`` is not captured in a boundary register, because a registered
  ready would repeat words.
* The kit's SRAM Liberty states the ``A_DOUT`` capacitance limit in farads
  under a pF unit (6.4e-14). Every timing view here was made with copies that
  give 0.064 pF, and the chip's tools need the same correction.
* Mutants pass the bar on both levels, but some survive: three in the
  partition and one at the top (release-1.1, release-1.2), each argued
  equivalent and backed by a bench assertion, not by a formal proof (README,
  Release 1.1).
* The strip has 142,547 cells, 1.7 times the 84,000 of the specification at
  the smallest ring depth (release-1.2).
* The IR figures hold only if the chip's grid meets the strip at the points
  given in `Supply entry and IR drop`_, and the top's VDD drop leaves almost no
  margin there.

The rebuilds of the top fixed these weaknesses of the earlier pairs:

* The top missed setup by 0.105 ns from the trigger queue's read pointer to
  the event builder's output register (ctp_top-d4-final). The head entry is now
  registered.
* The partitions' registers were 0.36 to 0.67 ns later than the top's, and
  flat timing showed hold misses of up to 0.165 ns at the top's outputs
  (flat-timing-final). With the clock trunk every copy is within 0.15 ns of the
  top (flat-timing-trunk, flat-timing-resets, flat-timing-phase).
* The links reached ``u_quad2`` up to 4.88 ns after its mean clock, over the
  budget of 3.9 ns (flat-timing-final). They are within budget in every copy.
* The final layouts asserted both resets asynchronously (ctp_top-d4-final),
  and then cleared registers that the other domain samples up to 5.88 ns after
  a clock edge at the slow corner (flat-timing-trunk). Both resets now assert
  at a core clock edge, and those registers clear through their data inputs
  (ctp_top-d4-resets). The last such path, the register reset's clear of
  ``reg_phase`` into the status counters (-0.106 ns, flat-timing-resets), is
  gone since the counters read a copy of the phase that clears through its
  data input (ctp_top-d4-phase, flat-timing-phase).
* The partitions' scan ports missed their func budgets by up to 1.74 ns
  (flat-timing-trunk). The chains now pass a top register on either side of
  each partition (ctp_top-d4-resets).
