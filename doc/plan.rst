Ozonation-CTP plan
==================

Ozonation-CTP is the cluster trigger processor of a 900-tank air-shower array
laid out as a 30 x 30 grid. Thirty-six front-end links deliver timestamped hit
packets. The block keeps a short history of hit flags for each tank, and in each
7.5 ns core cycle it evaluates one time column of all 900 tanks against 81
overlapping 6 x 6 clusters, each with a threshold of its own. A trigger goes out
with its time bin, and the raw hits around it are read back from the hit stores
and sent as one event on a 64-bit stream. The design is built in IHP SG13G2 at
133.3 MHz as one top level, ``ctp_top``, holding four copies of one hardened
partition, ``ctp_quad``, and 12 SRAMs. Ports, registers, the event format and
the reset rules are given in the interface note (*Ozonation-CTP interface*).
Figures measured on the layouts name the run that made them (records in the
runs folder). Release 1.0 (run release-1.0, commit 34fb032) reproduced the
databases of ctp_quad-d4-route3 and ctp_top-d4-phase byte for byte and the
flat timing of flat-timing-phase, so figures marked with those runs are those
of the release; other runs are earlier builds.

The ring depth ``D`` (``RING_DEPTH``) sets how late a hit may arrive and moves
the size more than any other parameter. It was planned at 8, which accepts
hits up to 60 ns late, to be fixed between 4 and 12 after the first synthesis,
and is built at 4, which accepts hits up to 30 ns late (see `Ring depth`_).

Array geometry
--------------

Links are numbered 0 to 35 in the deserializers' order, which runs west to east
along the die. Link ``l`` belongs to quadrant ``q = l / 9`` as local link
``k = l mod 9`` and carries the 25 tanks of one 5 x 5 tile. The interface note,
section Hit packet, gives the local row ``u`` and column ``v`` of each tank.

Quadrant 0 is north-west, 1 north-east, 2 south-west and 3 south-east. Local
coordinates count outward from the array centre:

* the global row is ``14 - u`` in quadrants 0 and 1 and ``15 + u`` in 2 and 3
* the global column is ``14 - v`` in quadrants 0 and 2 and ``15 + v`` in 1 and 3

The local windows are thus mirrored about both centre lines, and all four
quadrants see the same windows. The mirroring is done entirely by the mapping of
links to tiles, so one partition netlist is placed four times without flipping.

Cluster ``(I, J)``, with ``I`` and ``J`` from 0 to 8, covers global rows ``3I``
to ``3I+5`` and columns ``3J`` to ``3J+5``. Its rows fall in local row window
``a = |I - 4|`` of each quadrant that it overlaps, and its columns in local
column window ``b = |J - 4|``. The windows ``w0`` to ``w4`` are unions of 3 x 3
blocks, as defined in the interface note, section Tank ring and coincidence.
Index 4 selects ``w0`` on both sides of a centre line. The cluster sum
``N(I, J)`` is the sum of ``S(|I-4|, |J-4|)`` over the quadrants that the
cluster overlaps.

.. list-table::
   :header-rows: 1

   * - clusters
     - number
     - quadrants
     - partial sums used
   * - ``I`` and ``J`` both different from 4
     - 64
     - one (16 in each)
     - ``psum_full``, 6 bits, 0 to 36
   * - ``I = 4``, ``J`` different from 4
     - 8
     - north and south on the side of ``J``
     - ``psum_row``, 5 bits, 0 to 18
   * - ``J = 4``, ``I`` different from 4
     - 8
     - west and east on the side of ``I``
     - ``psum_col``, 5 bits, 0 to 18
   * - ``I = J = 4``
     - 1
     - all four
     - ``psum_corner``, 4 bits, 0 to 9

An inner cluster with ``I > 4`` lies in a southern quadrant, and one with
``J > 4`` in an eastern quadrant. Each partition sends 25 window sums in 140
bits. The 17 straddling clusters need sums from two or four partitions and are
added at the centre of the top.

Trigger pipeline
----------------

The pipeline runs at one column per cycle with no stall or handshake anywhere
on the path. The table follows a hit of lateness ``D`` presented at the link
ports in cycle ``n``. The cycle given for each stage is the one in which its
register holds that hit or its column.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - level and place
     - work
   * - L0
     - n+1
     - partition, north edge
     - link input register and ``bin_time`` register, spacing check,
       lateness
   * - L1
     - n+2
     - partition
     - classify (on time, late, future), tank decode, slot
   * - L2
     - n+3
     - partition, ring
     - flag set, lateness-``D`` bypass into the column being read
   * - C0
     - n+4
     - partition, ring
     - column read, stretch counters, stretched-column register
   * - C1
     - n+5
     - partition
     - 25 popcounts of 3 x 3 blocks, 4 bits each
   * - C2
     - n+6
     - partition, south pins
     - 25 window sums ``S(a, b)``, registered at the outputs
   * - C3
     - n+7
     - top, slice under the partition
     - 16 inner clusters compared with their thresholds, 9 edge sums registered
   * - C4
     - n+8
     - top, centre
     - station for the 16 hit bits and 44 edge-sum bits of each slice
   * - C5
     - n+9
     - top, centre
     - 17 straddling sums added and compared, 81-bit cluster hit register
   * - C6
     - n+10
     - top, centre
     - any hit, holdoff and enable, ``trig_valid`` and ``trig_time`` registers

The stretched-column register (C0) is the latency reference. The trigger pin
follows it by exactly six cycles, one cycle inside the seven-cycle bound, so a
lateness-``D`` hit presented in cycle ``n`` has its column in C0 in cycle
``n+4`` and its trigger on the pins in cycle ``n+10`` (the interface note,
section Triggers). Seen from the time base, the trigger of column ``c`` leaves
when the partitions' bin time reads ``c + D + 10``.

Splitting the compare between the slices and the centre keeps the traffic along
the band to 60 bits per quadrant at C3, against 140 bits of window sums. The
thresholds of a slice's 16 inner clusters are wired from the register file and
timed as ordinary single-cycle paths, so a 6-bit field changes on one clock edge
and a compare does not see a mix of old and new bits. The holdoff counter and
the cluster mask for the event header are kept at C6.

Tank ring timing
----------------

Each partition keeps a ring of ``D`` slots of 225 flags, one flag per tank and
slot. A hit's lateness ``L = BT - bin`` (modulo 2^16) is measured at L0 against
the bin time ``BT`` of the cycle in which it was presented. The flag is written
at the end of L2, two cycles later.

In each cycle the ring reads and clears column ``BT_L2 - D - 2``, where
``BT_L2`` is the bin time seen at L2 in that cycle. The hits at L2 measured
their lateness two cycles earlier against ``BT_L2 - 2``, so the column being
read is the bin that was ``D`` late for them. Reading any later column would
drop hits of lateness ``D - 1`` and ``D`` onto a slot that has already been read
(the design review, R1).

Slots are addressed through a read-slot pointer that is cleared at core reset
and steps by one modulo ``D`` each cycle. The slot of a hit at L2 is

    ``slot = (read_slot + D - L) mod D``

because its bin lies ``D - L`` columns after the column being read. The pointer
does not depend on the bin value, so the 16-bit wrap of the bin does not disturb
it. Addressing by ``bin mod D`` would alias at the wrap for any ``D`` that does
not divide 2^16. For ``D = 12``, 65536 = 12 x 5461 + 4, so bin 65532 and bin 0
both map to slot 0 although they are only four bins apart. The ring holds 13
live bins, so both are live together. A hit in bin 0 then shows up in column
65532, and column 0 reads empty, once per wrap of 491.5 us (the design review,
R2). We use the pointer for ``D = 4`` and 8 as well, so that one scheme is
verified.

Two lateness values land on the slot being read:

* A lateness-0 hit belongs to bin ``c + D``, where ``c`` is the column being
  read. Its slot is read and cleared in that cycle, and the set wins over the
  clear, so the flag is read again ``D`` cycles later as column ``c + D``.
* A lateness-``D`` hit belongs to column ``c`` itself. It is ORed into the
  column at the read and is not written to the slot. Were it stored, the set
  would win there too, and the flag would be read a second time as column
  ``c + D``, which can fake a coincidence (the design review, R11).

The ring therefore holds ``D + 1`` live bins in ``D`` slots. Bin ``c`` leaves
through the read while bin ``c + D`` enters the same slot.

Each tank has a 4-bit counter that is loaded with 15 when its column flag is
set and counts down otherwise. The stretched flag is high while the column flag
is set or the count plus ``W`` exceeds 16, which gives the stretched column
defined in the interface note, section Tank ring and coincidence.

Time base and alignment
-----------------------

Links and core run on the same bin clock. Once the time base matches the links
it stays matched. The top keeps a 32-bit time base and sends its low 16
bits to the four partitions as ``bin_time`` through the same number of stations,
so all four see the same value in the same cycle.

The base is aligned to the links in the ALIGN state, not set by software,
because software cannot place it within 60 ns of the digitizers' time (the
design review, R6). In each cycle a partition reports on ``stat_bin`` the
bin of the newest hit that it accepted, since the newest bin belongs to the
least-late hit. Two hits are ranked by the sign of the difference of their
bins, which does not depend on the partition's copy of the base, as that copy
is not aligned in ALIGN. The top compares these reports with the bin time of the cycle in which the hits
were presented. The first hit in ALIGN loads the base outright.
After that the base is only moved forward, to the point where the least-late hit
seen so far has lateness ALIGN.offset. ALIGN.cycles after the first hit the base
runs freely and the state goes to RUN. The rules are given in the interface
note, section Time base and alignment.

Loading the base from the first hit alone is not enough. If the first hit is six
bins late, the base stays six bins behind the links for the whole run, later
prompt hits read as future and never enter the ring, and equal link delays in a
test hide the fault (the design review, R10). Moving forward only, on the
newest bin, lets unequal link delays settle the base on the most prompt link.

In RUN the LATE and FUTURE counters expose a wrong alignment. The spread of
delays across the links, plus the offset, must stay within ``D`` bins.

Hit store and readout
---------------------

Merge and store
~~~~~~~~~~~~~~~

Each partition merges its nine links into at most one stored hit per cycle. Each
accepted hit goes into a two-entry FIFO of its link, and a round-robin arbiter
grants one link per cycle in the order given in the interface note, section Hit
store and readout. A link presents at most one accepted hit every nine cycles
and the arbiter visits each link within nine grants. A hit therefore waits at
most 8 cycles, and the FIFOs cannot overflow. Hits that break the spacing are
dropped at L0 and counted.

The granted hit is written into a ring of 512 entries held in two 256x64 SRAMs.
Entry ``i`` lives in bank ``i mod 2`` at address ``i / 2``. A write always
takes its bank, and a read is made from the other bank. When the scan needs the
bank that is being written, the read waits a cycle.

A stored word holds 45 bits of packet, the 4-bit local link, the on-time flag
and a 14-bit write time, which fills the 64 bits. The write time is the low 14
bits of ``BT`` at the write. Because entries are written in time order, the
write time rises monotonically along the ring even where the bins do not. After
4096 cycles without a write a marker entry is written, so neighbouring entries
are less than 2^13 bins apart. A compare of write times modulo 2^14 then gives
the right sign between any two neighbours. The time base may jump when it is
aligned, so only entries written while ``cfg_run`` is high, since it last rose,
are ever scanned.

Readout request
~~~~~~~~~~~~~~~

The readout request for a trigger window ``[s, e]`` is issued when the time base
passes ``e + D + REQ_MARGIN``, with ``REQ_MARGIN`` = 24 bins. By then all
on-time hits of the window have passed the merge and are in the SRAM (see
`Readout margin`_). A request sent at ``e + D`` alone meets hits still waiting
in the merge (the design review, R3).

Each partition takes the request into a request queue of four entries in the
cycle in which it arrives, together with the newest entry written before it,
the number of scannable entries behind that one, and a flag that is set once
the writer has written that entry again. It scans backward from that entry, so the scan depends on the window only,
not on the hits written since (the design review, R4), and this holds however
long the request waits in the queue. The scan returns each entry whose bin lies
in the window and stops at the first entry written before ``s``. An on-time hit
of the window is written at or after its bin, so no such hit lies beyond that
entry. The other stop rules, the overwritten and truncated flags and the order
of the returned words are given in the interface note, section Hit store and
readout.

Every scanned entry was written before the request arrived, at most
``pre + post + D + 25`` bins after ``s`` plus the stations, and the entry that
stops the scan at most 4,097 bins before the entry after it. Both lie well
within the 2^13 bins in which the 14-bit write-time compare is exact, so a
request that waits no longer meets a wrapped compare (the design review, R12).
When the scan starts, its room before the writer is the distance from the
write pointer to the scan's first entry, or none once the flag is set. The
room then counts down with every write and read as before, and the scan stops
with *overwritten* when it is used up. The event is then flagged instead of
carrying hits of a later pass of the writer.

The top sends each request as soon as its window is stored, in trigger order,
and the partitions scan their queues as the event buffers take the fragments.
A trigger leaves the trigger queue when its event header is sent, which
follows the previous event's last fragment trailer. Every partition has then
finished the previous scan, so it starts the trigger's own scan as soon as the
request is in its queue, which may be after the header (the design review,
R18). The trigger that takes the freed place sends its request only after its
own window, at least sixteen cycles later. A partition therefore holds at most
five requests, one being scanned and four waiting.

Requests are timed in cycles from the trigger, while a partition scans only
entries of the run that was current when the request arrived. When CONFIG.run
falls, the time base stays in IDLE until every queued trigger's request has
left, so that a run restarted at once cannot move the scannable entries under
a request that is still on its way (R19).

In release 1.0 a partition latched its write pointer when the scan started, and
a request waited until the previous request's four fragments were complete. A
request that waited then scanned further back, and at the full hit rate
triggers closer than about 100 columns apart left later events of a burst
empty and flagged overwritten (a probe run of the workload test, made while the
bench was written and not kept as a test, showed 17 such events in a row after
triggers 45 to 62 columns apart). A request held up for 7,936 cycles or more
was flagged overwritten instead of keeping its hits. Release 1.1 removes both
(`Release 1.1 readout change`_).

Readout rate
~~~~~~~~~~~~

The scan reads between one half and one entry per cycle. Without writes the
read takes one entry per cycle, or four in five cycles while it returns hits,
because the output credit of four words covers the three read stages and the
queue. With a write in each cycle it returns hits at two in three cycles,
because a stopped read then meets the writer's bank. With a write in every
second cycle the backward read falls into step with the writes and gets only
the idle cycles, which gives one half (the design review, R9). All scan budgets
in this note use one half.

A scan covers the entries written from the window start to the request's
arrival, at most ``pre + post + 1 + D + REQ_MARGIN`` of them at the full store
rate (``D = 4``):

.. list-table::
   :header-rows: 1

   * - window
     - entries scanned, at most
     - scan cycles at one half entry per cycle
   * - pre = post = 4 (reset value)
     - 37
     - 74
   * - pre = post = 63
     - 155
     - 310

A scan must read its last entry before the writer reaches it. At the full hit
rate the writer stores one entry per cycle, so a request that needs ``N``
entries has ``512 - N`` cycles from its arrival. The scans of a burst run one
after another, and a scan also stops while its event buffer is full. The
closest spacing of triggers at which every event of a burst of four keeps all
its hits follows from these two limits.

With the reset window a request needs 37 entries and has 475 cycles. A fragment
holds about nine hits at the full rate, so the event buffers never stop a scan,
and the four scans, each at most 74 cycles plus a few for the read pipeline and
the trailer, end within about 330 cycles of the first request. Every later
request has the same room from its own later arrival. Every event of a burst of
four therefore keeps all its hits at any spacing, down to triggers in adjacent
columns (HOLDOFF = 0), against about 100 columns in release 1.0.

With the widest window a request needs 158 entries, with the stations and the
stop entry, and has 354 cycles. A fragment holds 127 hits and its trailer, an
event 516 words, and an event buffer two fragments. Quadrant 3's fragment
leaves its buffer last, so that quadrant's third scan can end only after the
first event has been sent and its fourth only after the second. A partition
that returns hits writes its buffer in two cycles of three, and each write
takes the buffer from the builder, so near the bound each of the first two
events takes about 810 cycles instead of 516. Quadrant 3's fourth scan then
finds room about 1,615 cycles after the first request. The fourth request
arrives ``3 x spacing`` after the first and must end within 354 cycles, which
needs about 420 columns, and we state 450 for a burst of four. At closer
spacings, and for longer bursts, the later events are flagged overwritten,
never short of hits without the flag (the design review, R17).

Events
------

A trigger is queued with its time, cluster mask and event number. The queue
holds four triggers, and a trigger leaves it when its event's header has been
sent, so a trigger whose request has left still holds its place until its event
is built. Each trigger's request goes to all four partitions once its window is
stored (see `Readout request`_).

Each partition returns its fragment over ``rdo_*`` to the event buffer of its
quadrant, one 256x64 SRAM in the slice below it. A fragment carries at most 255
hits and a trailer, so one fragment fits one buffer, and a buffer may hold the
start of the next fragment as well. The event builder at the
centre sends the three header words, the four fragments in quadrant order with
the quadrant field filled in, and the event trailer. An event is thus at most
1,028 words long. The word formats are given in the interface note, section
Event format. In each buffer a write wins over a read, as in the hit store.

When ``evt_ready`` is held low the back-pressure moves up the chain in this
order:

#. the builder stops and the event buffers fill
#. ``rdo_ready`` falls, and the scans stop where they are
#. the next scans wait, and the requests stay in the partitions' request queues
#. the trigger queue fills

Triggers are still issued on time. A trigger that finds the queue full uses up
its event number, has no event and is counted in LOST. A queued trigger whose
window the writer reached before its scan read it still gets an event. Its fragments
carry the overwritten flag and the event is counted in OVERWRITTEN. At any time
TRIGGERS equals EVENTS plus LOST plus the triggers that are queued or in flight.

Recovery after a stall is bounded. When ``evt_ready`` rises again and stays
high, the backlog is at most the four full buffers and four queued triggers,
5,136 words (1,024 + 4 x 1,028). A buffer read loses at most one cycle to each
write, so the stream sends at least one word per two cycles on average and the
backlog leaves within 10,272 cycles. The five requests that a partition can
hold scan at most 158 entries each, 316 cycles at one half entry per cycle.
Adding both, as if nothing overlapped, gives 11,852 cycles. The last event of the triggers queued
when ``evt_ready`` rises is therefore sent within 15,000 cycles, and from then
on the queue and buffers hold only work of triggers issued after the stall.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``core_clk``
     - port ``clk``
     - 7.5 ns
     - func
   * - ``reg_clk``
     - output of the register-clock gate, every second ``core_clk`` pulse
     - 15 ns
     - func
   * - ``scan_clk``
     - port ``clk``
     - 40 ns
     - shift

The register clock comes from a clock gate (``sg13g2_slgcp_1`` in
``ctp_clock_gate``) at the centre of the top. Its enable register toggles in
each core cycle, so the gated pulses fall on every second core rising edge and
the two clocks are synchronous. ``reg_phase`` is driven from the same enable and
tells a master on the core clock which core edges those are. There are no
asynchronous clock domains.

Resets
~~~~~~

The core and register domains have separate resets, ``core_rst_n`` and
``reg_rst_n``. Both are active low and asynchronous at the pins. Each is first
sampled on the free-running core clock by a two-stage synchronizer
(``ctp_reset_edge``) for its assertion as well as its release, so a reset that
is asserted alone changes registers of either domain only at a core clock
edge while the other domain runs (the design review, R13). Behind it, the
registers' own asynchronous resets come from further two-stage synchronizers
(``ctp_reset_sync``).

* ``core_rst_n`` is synchronized at the top and sent to the four partitions as
  ``rst_n``. Each partition resynchronizes it in two stages, so the recovery
  paths stay short across the strip and all four leave reset in the same
  cycle. The core logic of the top is released through the same depth.
* ``reg_rst_n`` first reaches the enable register of the register-clock gate
  through the synchronizer on the free-running core clock. The phase register
  is held low during reset, and the gate passes every core pulse so that the
  register settings clear at a clock edge (RTL freeze). The register logic is
  released by a second synchronizer on ``reg_clk`` once the clock runs at half
  rate again. A synchronizer on ``reg_clk`` alone would either not restart the
  clock or release it with a short first pulse (the design review, R5).

A core reset alone leaves the register bus working. The effect of each reset,
its minimum length, the port behaviour during it and the first cycle after it
are given in the interface note, section Resets.

Modes
~~~~~

* Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0.
* Mode ``shift`` holds both at 1. All clock gates pass the clock, the
  synchronizers are bypassed so that their reset inputs reach the registers
  directly, and all registers shift on ``scan_clk``.

Each level has eight scan chains. The partition declares ``scan_in[7:0]`` and
``scan_out[7:0]`` in its RTL. Top chain ``i`` runs from ``scan_in[i]`` through
a strip of the top's registers and then through chain ``i`` of ``u_quad0`` to
``u_quad3`` in turn, with a top register on the core clock beside each
partition scan pin, to ``scan_out[i]``. The partitions' scan ports then see a
nearby register on either side, as their port budgets assume, instead of a top
pin or another partition 1.4 mm away.

Floorplan and clocking
----------------------

Die
~~~

The die is a strip of 5,850.72 x 1,281.42 um, a ratio of 4.6, lying between the
link deserializers to the north and the readout and control block to the south
(`Die outline`_ derives it). The table gives the regions as built; the first
plan had a band of 300 um and a die 1,225 um tall (see `Die outline`_).

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - north rows and margin
     - 0 to 5,850.72
     - 1,254.96 to 1,281.42
     - the top's link input buffers (six rows)
   * - ``u_quad0``
     - 24.96 to 1,445.28
     - 381.78 to 1,254.96
     - partition for links 0 to 8
   * - ``u_quad1``
     - 1,485.12 to 2,905.44
     - 381.78 to 1,254.96
     - partition for links 9 to 17
   * - ``u_quad2``
     - 2,945.28 to 4,365.60
     - 381.78 to 1,254.96
     - partition for links 18 to 26
   * - ``u_quad3``
     - 4,405.44 to 5,825.76
     - 381.78 to 1,254.96
     - partition for links 27 to 35
   * - band
     - 0 to 5,850.72
     - 20 to 381.78
     - four slices, event buffers, centre logic
   * - south margin
     - 0 to 5,850.72
     - 0 to 20
     - south pins

The partitions stand in a row under their links with plain channels of
39.84 um between them, which hold no cells. The link order of the deserializers pins
each quadrant to its quarter of the strip.

Band
~~~~

Each quarter of the band is the slice of the partition above it and holds that
quadrant's compare logic (C3), its stations and its event buffer. The event
buffers lie at the bottom of the band at the outer end of their slices, at the
west end for slices 0 and 1 and at the east end for slices 2 and 3. They are
placed flipped (``MX``) so that their pins face north. About 220 um of rows
above each buffer take the partition's south pins and the traffic along the
band. The plan expected the cut over the slice 2 buffer, where partition 2's
south pins land directly above it, to be the tightest; global route found the
cuts over slices 1 and 2 about equal, slice 1 slightly the busier (see
`Band cut`_).

The centre, about 1.3 mm wide between the buffers of slices 1 and 2, holds no
macros. It contains the C4 to C6 stages, the trigger queue, the event builder,
the register file, the register-clock gate and the south pins. Each macro keeps
a 20 um halo in which no cells are placed.

Partition
~~~~~~~~~

The partition is 1,420 x 873 um. Its two SRAMs lie horizontally against the
east edge, one above the other, with their pin edges facing each other across a
90 um channel of rows. The lower macro is flipped (``MX``) and the upper one is
not, and their backs face the south edge and the core. The channel holds the
address, write-data and read registers of both banks, so the two banks see
equal wires, and it opens to the west, where every bank net leaves it. No
signal can cross an SRAM, because a macro blocks Metal2 to Metal4 and the
partition routes no higher than Metal5. The channel's west mouth carries about
300 bank nets and the channel's own registers, which a 60 um channel could not
hold once the scan chains were stitched. With halos the stack takes about
795 x 335 um.

* Link input registers line the north edge in link order.
* The ring, the stretch counters and the popcounts fill the middle.
* The window-sum registers and the readout logic sit next to the south pins.

All south pins, including the clock pin, lie in the south edge west of the
stack, at a pitch of 1.44 um: the readout port at the west end, then scan,
test and reset, the status outputs, the time base and configuration inputs and
the window sums, which end next to the clock pin. The north pins follow link
order, with local link 0 at the west end. The east and west edges carry no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - pitch (um)
   * - north
     - 441 (nine links of 49)
     - 2.88
   * - south
     - 311
     - 1.44

Pins
~~~~

The 1,764 link pins of the top lie on the north edge, each link directly above
the matching partition pins, link 0 at the west end. The 228 other pins,
including ``clk``, lie on the south edge at the centre.

Power grid
~~~~~~~~~~

* The partition has Metal1 followpins, horizontal Metal5 straps that also cross
  the SRAMs' Metal4 supply pins, and vertical TopMetal1 straps that are its
  supply pins.
* The top has TopMetal2 straps over the whole die, joined to the partitions'
  TopMetal1 straps. The band has a separate grid on Metal1 and TopMetal1, with
  Metal5 straps over the event buffers.
* Of the 2.5% static IR-drop limit, 1.5% goes to the partition and 1.0% to the
  top, measured from the top's TopMetal2 pins, because the drops of the two
  levels add.
* Where a TopMetal2 line wider than 5 um runs beside another for more than
  50 um, the two keep 5 um apart (the kit's TM2.bR). This holds for straps and
  rings alike.

Clock tree
~~~~~~~~~~

The clock enters at the south centre and feeds two structures: the tree
builder's tree for the top's own registers, gates and SRAMs, and a trunk of
placed buffers for the four partitions. A partition's registers lie its own
insertion delay behind its ``clk`` pin, so the trunk is designed to deliver
each pin exactly that much ahead of the top's registers.

.. code-block:: text

                      u_quad0         u_quad1    u_quad2         u_quad3
                        clk             clk        clk             clk
                         |               |          |               |
                       branch          branch     branch          branch
                       (pads)          (pads)     (pads)          (pads)
                         |               |          |               |
    trunk  o----o----o---o-----o----o----o-----o----o------o----o---o
                                         ^
                                       riser
                                         |
    clk ----+----------------------- trunk root
            |
            +-- tree pads --- tree builder's tree (top registers, gates, SRAMs)

The trunk runs 50 um below the partitions' south edges, across the top of the
band, with a ``sg13g2_buf_16`` at each partition's clock pin x and at most 500 um
apart between them. At each pin a ``sg13g2_buf_8`` branch buffer drives the
partition's ``clk`` pin. The design rule is one latency for every register:

* The top's target is the mean arrival of its ungated core registers, as the
  tree builder leaves them after the gates' taps (below).
* A partition's insertion is its slow view's clock tree path, midway between
  its shortest and longest (1.02 and 1.40 ns, so 1.21 ns, in the slow view of
  ctp_quad-d4-route3).
* Each branch is padded with ``sg13g2_buf_4`` stages ahead of its branch
  buffer while the pin's arrival plus the insertion is more than 0.03 ns
  short of the target; the last pad stays only if it brings the pin nearer
  the target than it was without it.
* Where the trunk alone brings the outer pins later than that, the top's tree
  is delayed at its root by ``sg13g2_buf_16`` stages first. The trunk to the
  outer partitions spans about 2,300 um beyond a riser of about 320 um (the
  design review, C3), which on the lower metals takes longer than the tree
  builder's own tree, so this is the normal case (five stages in
  ctp_top-d4-phase).

The pads and the tree's delay stages are buffers, like the trees on both
sides, so the balance scales from the slow to the fast corner with the cells.
The trunk's wires do not scale with the cells, so the balance is not the same
at both corners. Flat timing measures it per corner and mode against the
target of 0.15 ns between each partition's mean register latency and the
top's own: every copy lies within -0.023 to +0.146 ns, and each copy's offset
is smaller at the fast corner than at the slow one (``u_quad0`` +0.146 ns slow
and +0.081 ns fast in func; flat-timing-phase).

The top's own tree is buffered every 250 um, with leaf clusters of at most
eight sinks because of the kit's fanout limit. Nets that it leaves with more
than eight loads get one more level of buffers. Clock gates reach their
registers through more tree of their own, so each is moved to another tree
buffer output of its own clock domain, the one whose arrival lets its
registers meet the mean arrival of the ungated registers:

* each clock gate, whose branch is built below it, within 600 um of the gate;
* the register-clock gate, which has a second level of gates below it, and the
  gates of the registers that capture the event buffers' read data at the ends
  of the band, within 1,500 um.

Every move loads the upper buffers and so delays all registers a little, so the
moves are made in two rounds, each against the mean at its start. The shift
mode uses the same tree and trunk, since ``scan_clk`` enters at the same pin.
In the partition the tree builder alone builds the tree, buffered every
200 um, with the same leaf clusters.

Before this trunk the partitions' pins were moved to the top's tree buffers
like the gates. No tree buffer within 1,500 um of the outer partitions arrived
early enough, and their registers stayed 0.36 to 0.67 ns later than the top's
(flat-timing-final).

Antenna cells at the partition edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's abstract carries no antenna values, so a wire that crosses its
edge is checked at neither level with the gate or driver on the far side. Before
global routing, a diode cell (``sg13g2_antennanp``) is placed on each partition
input net beside its first gate, and at the top beside each gate that a
partition output drives: 480 in each partition and 1,061 at the top
(ctp_quad-d4-route3, ctp_top-d4-phase). Antenna repair in routing and the ECO
adds more, 531 and 1,150 in all (`Placed count by class`_).

Timing ECO
~~~~~~~~~~

The flow's last repair works on its own parasitic estimates. With the
platform's layer RC they read up to 0.6 ns better setup than sign-off's
extraction at the slow corner with maximum RC, because its Metal2 and Metal3
resistance is 3.5 to 5.8 times the extracted value, its Metal5 capacitance
half, and its via resistance a tenth (parasitics-correlation, measured on the
earlier pair of ctp_quad-d4-route3 and ctp_top-d4-final). The top's flow therefore
estimates with layer RC fitted to that extraction (``layer_rc.tcl``), with a
setup margin of 0.3 ns for the spread that remains at the worst endpoints. The
partition, built before the correlation, keeps the platform's values.

Each level ends with a scripted ECO on its routed database: the parasitics
that sign-off extracts from it, capacitance and slew repair, then setup repair
with a margin (0.05 ns in the partition, 0.15 ns at the top) and hold repair
with a 0.05 ns margin. Unchanged cells stay locked, only nets whose pins
changed or moved are routed again, and the antenna rule is checked and
repaired after each reroute. The touched nets are timed from Steiner
estimates, so each further round repairs from the extraction of the one
before: two rounds for the partition and three for the top. The last round's
result is the level's final database.

The top's ECO also has two steps of its own ahead of the repair. A register
that the tree reaches more than 0.4 ns ahead of its clock's mean gets a clock
delay buffer, which keeps the port-register skew under sign-off's 0.5 ns
(ctp_top-d4-trunk). A NAND or NOR of three or four inputs whose output is on a
path within the setup margin and slews slower than 0.4 ns gets a buffer beside
it, because the repair leaves such a gate driving a long band wire
(ctp_top-d4-resets: the trigger's cluster reduction into the trigger queue's
clock-gate enables).

Where the setup repair stops because a net's global route misses a pin that an
earlier step moved (RSZ-0074, the top's third round of ctp_top-d4-phase), the
round repeats the repair without buffering instead of ending; a round without
that error is unchanged.

Main sizes and margins
----------------------

The figures in this section are estimates from the kit's cell areas and the
plan's cell counts. They are replaced by the first synthesis and placement
figures (see `Ring depth`_).

Cells and area
~~~~~~~~~~~~~~

The smallest scan flop of the kit (``sg13g2_sdfrbpq_1``, 16.8 x 3.78 um) takes
63.5 um2, and a gate averages about 10.5 um2. The 256x64 SRAM is 784.48 x
118.78 um, 93,180 um2.

.. list-table::
   :header-rows: 1

   * - item
     - partition at ``D = 8``
     - area (um2)
   * - flops
     - 5,400
     - 342,900
   * - gates
     - 11,400
     - 119,700
   * - SRAMs
     - 2
     - 186,360
   * - synthesized cells and area
     - 16,800
     - 648,960
   * - clock tree and port buffers added at placement
     - about 1,500
     - about 12,000
   * - placed cells
     - about 18,300
     -

The 1,500 added cells are about 675 clock leaf buffers (5,400 sinks in clusters
of eight) with the upper tree levels, and one buffer for each of the 752
partition pins. Each step of ``D`` adds 225 ring flops with their set, clear and
read-select logic, about 700 cells and 19,000 um2.

The target is 84,000 placed cells in all, 18,000 per partition and 12,000 at
the top. ``D`` is therefore tuned against about 16,500 synthesized cells per
partition. The estimate at ``D = 8`` lies 300 cells above that, less than half
a step of ``D``. The placed total at ``D = 8`` comes to about 85,200 cells,
1.4% above the target.

The top's 12,000 cells include 1,764 link input buffers in the north margin.
Taking the partition's share of one flop in three cells for the other 10,200
gives about 290,000 um2 of cells, to which the four event buffers add
372,720 um2. Cells and buffers then fill about 38% of the band.

Partition box
~~~~~~~~~~~~~

At the starting utilization of 52%, counting the SRAMs, the partition needs
648,960 / 0.52 = 1,248,000 um2. The box of 1,420 x 880 um is 1,249,600 um2 and
starts at 51.9%, or about 53% once the placement buffers are in. Outside the
SRAM stack the cells fill about 48% of the area.

Die outline
~~~~~~~~~~~

The outline was fixed at RTL freeze (see `RTL freeze`_) from the partition's
outline, the channels and the band:

* The partition is 1,420.32 x 873.18 um: 225 rows of 3.78 um make a core of
  1,400.16 x 850.50 um that the scan netlist with its two SRAMs fills to 52%
  at the start of placement (51.97% measured by ``make check-utilization``,
  release-1.0).
* The width is 4 x 1,420.32 um of partitions, 3 channels of 39.84 um (the
  largest multiple of the 0.48 um site under 40 um) and 24.96 um at each end,
  5,850.72 um in all.
* The height is 3.78 um of south margin, 378.0 um for the band and the south
  rows (20 um of margin and 360 um of band, rounded to rows), the partition's
  873.18 um, 6 rows of 22.68 um above the partitions for the link buffers, and
  3.78 um of north margin, 1,281.42 um in all.
* The die is 5,850.72 x 1,281.42 um, 7,497,230 um2, 4.6 times as long as tall.

The band was first 300 um high. Global route of the routed top then overflowed
over the event buffers of slices 1 and 2 (1,823 tracks), and the band grew to
360 um before the freeze (runs, ctp_top-d4-route).

Band cut
~~~~~~~~

The plan took the vertical section of the band over the slice 2 event buffer
as the tightest cut and counted about 430 wires across it. About 330 of them serve quadrant 3 and its
slice (60 compare results, 96 threshold bits, 67 event-chain bits, 33 request
bits, 30 status bits, 16 ``bin_time`` bits and reset, configuration and scan),
and about 100 belong to the south pins of partition 2 above the buffer.

Horizontal wires run on Metal3 and Metal5 at a 0.42 um pitch. Metal1 is left to
the cells, and Metal1 to Metal4 are blocked over the buffer. We count two thirds
of the tracks as usable after pins, vias and straps.

.. list-table::
   :header-rows: 1

   * - band
     - rows above the buffer
     - raw tracks
     - usable tracks
     - wires
     - demand
   * - 215 um
     - about 96 um
     - 740
     - 490
     - 430
     - 88%
   * - 300 um
     - about 180 um
     - 1,140
     - 760
     - 430
     - 57%

The raw count is two layers over the rows plus Metal5 over the 119 um of the
buffer. The cut is checked at global route of the top before anything else
(the design review, R8).

Global route found more wires than counted, and the cut over slice 1, whose
west end also takes slice 0's traffic, slightly busier than slice 2's: 638 and
620 wires with the 300 um band (ctp_top-d4-place), 659 and 644 against about
1,000 usable tracks (66%, Metal3 80%) once the band was 360 um and the route
had no overflow (ctp_top-d4-route). Those are the last measurements of the cut;
the band has not changed since.

SRAM outputs
~~~~~~~~~~~~

The SRAM's clock-to-output in the kit's slow model (1.08 V, 125 C) is 5.15 to
5.46 ns over its load and slew range, about 5.2 ns at a nearby register. With
5% OCV, 225 ps of uncertainty and about 0.3 ns of setup, about 1.5 ns of the
7.5 ns cycle is left. Each SRAM output is therefore registered beside its
macro, and the bank select and the scan compare start from that register. The
event buffers are treated the same way. Sign-off times these paths on the
routed layouts with the kit's SRAM models at every corner (ctp_quad-d4-route3,
ctp_top-d4-phase).

Readout margin
~~~~~~~~~~~~~~

The last on-time hit of a window has bin ``e`` and lateness ``D``, so it is
presented when the bin time reads ``e + D``. Its path to the SRAM is:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - L0 and L1
     - 2
   * - into the link FIFO
     - 1
   * - merge wait, worst case
     - 8
   * - write register and SRAM write
     - 2
   * - write pointer taken in the request's arrival cycle
     - 0
   * - reserve for stations on the request path
     - 11
   * - ``REQ_MARGIN``
     - 24

``bin_time`` and the request leave the centre through the same stations, so
their delays cancel. The reserve of 11 cycles covers the queue's compare and
issue registers and any station that placement adds to one path and not the
other.

Latency budget
~~~~~~~~~~~~~~

The trigger latency is six cycles against a bound of seven, with the spare cycle
unused. The interface fixes the latency at six, and a station added later would
change the interface note as well. Every partition port except ``rdo_ready`` is
registered at the boundary, so each hop between the levels is a single
register-to-register cycle and one budget set holds in all four positions. In release 1.1 the request
ports pass only the request queue's load select ahead of their registers; the
span's 7-bit subtraction follows the queue, when a scan starts.

.. list-table::
   :header-rows: 1

   * - hop
     - stages
     - longest distance (um)
   * - partition pins to slice compare
     - C2 to C3
     - about 300
   * - slice to centre station
     - C3 to C4
     - about 2,600 (slice 3)
   * - centre station to cluster hit register
     - C4 to C5
     - about 500
   * - centre to partition, ``bin_time`` and request
     - two stations
     - about 2,600

The longest hop has a full cycle less clock-to-output, setup, uncertainty and
OCV, about 6 ns for 2.6 mm of buffered wire. This is checked by flat timing
across both levels.

Scan
~~~~

A partition chain holds about 560 flops. A top chain adds the four partition
chains and about 580 registers of the top, about 2,830 flops, which shift in
about 113 us at 25 MHz.

Ring depth
----------

``D`` is fixed at RTL freeze as the value between 4 and 12 whose placed total
comes nearest 84,000 cells. The table is filled from the first synthesis and
placement runs recorded in runs/ (ctp_quad-d8-place, ctp_quad-d4-place and
ctp_top-d4-place-staging). The top placed 23,233 standard cells and 4 SRAMs.
Synthesized cells are without the ABC buffers, placed cells
count standard cells and SRAMs after placement and its timing repair. The
partition's flops came out as planned (5,464 at ``D = 8``), but its gates at
about twice the estimate: each ring flag takes two cells, and each stretch
counter about 26. Every depth therefore lies above 84,000, and ``D = 4`` comes
nearest. It accepts hits up to 30 ns late.

.. list-table::
   :header-rows: 1

   * - ``D``
     - synthesized cells per partition
     - placed cells per partition
     - placed cells in all
     - partition utilization at the start of placement
   * - 8
     - 22,996
     - 27,321
     - 132,521, with the top as placed at ``D = 4``
     - 52.0% (1,420 x 987 um)
   * - 4
     - 19,777
     - 23,224
     - 116,133
     - 52.0% (1,420 x 873 um)

Placed count by class
~~~~~~~~~~~~~~~~~~~~~

The specification's estimate of about 84,000 cells as placed counted logic
and flops. The routed pair holds 139,247 cells at ``D = 4``: four partitions of
27,258 (ctp_quad-d4-route3) and 30,215 at the top besides the four partition
instances (ctp_top-d4-phase), counted by ``make cell-classes`` from the cells'
names; the release-1.0 record gives that command's output on the released
databases. Fill cells are left out.

.. list-table::
   :header-rows: 1

   * - class
     - partition
     - top
     - in all
   * - logic gates
     - 15,675
     - 12,670
     - 75,370
   * - flops and clock gates
     - 4,523
     - 4,754
     - 22,846
   * - SRAMs
     - 2
     - 4
     - 12
   * - clock tree, trunk, taps and delay buffers
     - 1,285
     - 1,666
     - 6,806
   * - repair: fanout limit of 8
     - 3,061
     - 2,498
     - 14,742
   * - repair: hold
     - 1,273
     - 1,974
     - 7,066
   * - repair: port buffers
     - 702
     - 1,988
     - 4,796
   * - repair: long wires
     - 183
     - 3,267
     - 3,999
   * - repair: slew and SRAM pins
     - 16
     - 82
     - 146
   * - repair: setup
     - 7
     - 162
     - 190
   * - antenna cells
     - 531
     - 1,150
     - 3,274

Logic and flops alone come to 98,216 cells, so the estimate missed by the
gates per flag and per stretch counter (see above) before any repair. The
30,939 repair buffers serve the kit's limits: the fanout limit of 8 on every
net, hold, the ports, and the slew of the long band wires, which the top
repairs to 40% of the kit's 2.5 ns limit because a weak gate on a band wire
stays under the limit with 2 ns of slew and made the read path miss by
0.91 ns (ctp_top-d4-place). None of them follows from a
margin wider than the parasitics correlation calls for. The corrected planned
size at ``D = 4`` is therefore about 139,000 cells as placed: 98,000 of logic
and flops, 31,000 repair buffers, 6,800 clock cells and 3,300 antenna cells.
The top's third RTL batch (RTL freeze), the clears through data inputs, took
the top's placed count in sign-off from 29,367 (ctp_top-d4-trunk) to 30,415
(ctp_top-d4-resets). The previous top (ctp_top-d4-resets) held 139,451 in
all.

RTL freeze
----------

The RTL is frozen from the first full pass through routing and sign-off at
both levels. The outline above is fixed and does not grow. Later RTL changes
need a reason from a report, a review or a failing test. The first sign-off
called for two:

* the partition's readout check, from a bank's read register to the window
  compare (-0.61 ns at the slow corner, ctp_quad-d4-route). Wider repair
  margins and the timing ECO closed it without an RTL change.
* the top's AXI4-Lite read data path from ``axi_araddr`` (-1.20 ns on
  ``reg_clk`` at the slow corner, ctp_top-d4-signoff, and still -0.55 ns after a
  timing ECO, ctp_top-d4-eco-trial, through nine wire repeaters between the register file's
  multiplexer stages). The slave now registers the read address at the first
  edge that sees it valid and accepts it one register cycle later, so the
  multiplexer starts from a register. A read still returns the value at its
  accept edge (the interface, Registers).

A second review of the plan and the pair of ctp_top-d4-final called for three
more, made in
one batch at the top level before the top was built again (the partition's RTL
and database are unchanged):

* A readout request held up by earlier events can reach the partitions more
  than 2^13 bins after its window start, where their 14-bit write-time compare
  reads the newest entries as older and ends the scan early without a flag
  (the design review, R12). The trigger queue now counts, for each entry, the
  cycles since its window was complete, and a request that leaves 7,936 or
  more cycles after that sets *overwritten* in its event (the interface, Hit
  store and readout). Keeping every hit instead would need the partition to
  latch its write pointer per request when the window closes, which changes
  the signed-off partition; it is listed as a weakness.
* Either reset asserted alone cleared registers between clock edges while the
  other domain sampled them (R13). Both are now sampled on the free-running
  core clock for their assertion too (``ctp_reset_edge``), so every register
  of either domain changes only at a core clock edge. The register reset
  still releases on the register clock. Releases are unchanged.
* The top's last setup miss ran from the trigger queue's read pointer through
  seven fanout buffers into a 137-bit selection and on to the event output
  register (-0.105 ns, ctp_top-d4-final). The head entry is now copied into a
  register in every cycle. The copy lags a pop by one cycle, which no reader
  sees, because a popped event's next header follows at least five cycles
  later and an entry written at the head is read only after its request has
  left.

Flat timing of the rebuilt pair (flat-timing-trunk) then showed the reset
assertion spreading through the reset trees for longer than a core cycle at the
slow corner, into registers of the domain that keeps running (-5.88 ns from the
register reset into the time base, -3.67 ns from the core reset into the
register read data). A third batch, again at the top level only, clears
through data inputs what one domain reads from the other every cycle:

* The register file's settings (CONFIG, ALIGN, HOLDOFF, READOUT, THRESHOLD and
  the COMMAND clear) clear at a register clock edge from the gate's reset
  (``settings_rst_n``, a core clock flop). In a register reset the register
  clock gate passes every core pulse, so that the clear takes place at the
  third core edge with the pin low.
* The status counters, the time base with its state and the trigger queue's
  pointers clear at a core clock edge from the core reset, so that the register
  file's read multiplexer never sees them change between edges.
* The reset table and the minimum lengths of the interface are unchanged, and
  the ports still hold their reset values from the second edge (the
  interface, Resets).

Paths into the clock of the reset's own domain are left as they are. A
register or SRAM word that no reset clears holds an arbitrary value after
power-up too, and the four-state bench starts every one unknown.

Flat timing of that pair (flat-timing-resets) left one reset assertion path
into the running core: the register reset cleared ``reg_phase`` through its
asynchronous clear after a core edge, and the clear reached 35 of the status
counters' data inputs through their COMMAND clear select 0.106 ns late at the
slow corner. A fourth change, at the top level only, gives the counters a copy
of the phase (``count_phase`` in ``ctp_register_clock``) that clears through
its data input: a register that toggles like ``reg_phase`` and clears at the
core edge after the gate reset asserts, masked by the gate reset itself, which
changes only at a core edge. The two are equal after every core edge, which
the bench checks in every run. The path from the gate reset into the counters
is then an ordinary core-clock path. A first form took the copy's next value
from the synchronizer's first stage, which sign-off's crossings check rejects
(a first stage may feed only its second). ``reg_phase`` at its pin and the gate
enable are unchanged.

The settings' clear at the third edge does not depend on the register
interface's own asynchronous clear having settled: with the gate reset low,
constant propagation through the top's final netlist gives every setting's
data input its reset value and holds open the clock gates ahead of the
settings (``make check-settings-clear``; 553 setting flops and 82 gates).

After release 1.0 one more change was called for, by a failing test. The
directed run of R12 (``+test=delayed``, also inside ``+test=backpressure``)
now requires every hit of a held request's window that was stored before the
request, and no hit stored after it. It fails on the release 1.0 RTL, which
returns a request held 20,000 cycles empty and flagged overwritten, and
returns hits stored after a request that waited (``make
release-1.1-r12-on-1.0``). That is the reason for release 1.1, which changes
the RTL as a functional ECO on the released layouts (`Release 1.1 readout
change`_); the sources of release 1.0 stay as they are.

Release 1.1 readout change
--------------------------


Release 1.0 (commit 34fb032) had two readout weaknesses with one cause: a
partition latched its write pointer when the request arrived, and the request
waited for the previous request's four fragments. A request held up by 7,936
cycles or more came back flagged overwritten instead of with its hits (the
design review, R12), and at the full hit rate triggers closer than about 100
columns apart left the later events of a burst empty and flagged. The array
meets both in ordinary running, through a readout back-pressure of tens of
microseconds and through a burst of triggers from one shower. Release 1.1
latches the pointer per request when the window is complete
(`Readout request`_), and the directed test of R12 now requires every hit of
the window. That test fails on the 1.0 RTL.

Change
~~~~~~

* Partition (``ctp_readout_scan``): a request queue of four entries of 44
  bits, each with the window's first bin, the low 7 bits of its last bin, the
  scan's first entry, the number of scannable entries, whether they fill the
  ring, and a flag set when the writer writes the first entry again. A request
  takes an entry straight from the ports in the cycle of ``rdo_req_valid``, so
  the 33 request registers of release 1.0 go. The scan's own span shrinks to 7
  bits (pre + post is at most 126), and is the difference of the two bins' low
  bits, taken from the queue's oldest entry when its scan starts: a first
  layout that took the difference at the ports, ahead of the entries, was
  estimated 0.78 ns short of the ports' input budget in its timing round
  (r1_1-eco-trials). The next scan starts from the oldest entry
  once the scan side is idle. The scan itself, its stop rules and the output
  queue are unchanged.
* Top (``ctp_trigger_queue``): a request leaves as soon as its entry's window
  wait has ended, without waiting for the previous request's fragments. The
  per-entry overdue counters, the stale flags and the fragment-done tracking
  are removed, and with them the head's stale flag in the event builder and
  the trailer-written stations of the event buffers and slices.
* Top (``ctp_timebase``): the time base leaves IDLE for ALIGN only once no
  queued trigger's request is waiting to leave (R19). Release 1.0 had the same
  fault.
* Ports, pins and pin order stay at both levels. Only the timing of
  ``rdo_req_*`` changes: pulses may come in consecutive cycles, and up to four
  wait in a partition (the interface, Hit store and readout).

Functional ECO
~~~~~~~~~~~~~~

The change is made on the routed databases of release 1.0, which the unchanged
sources and scripts still build (``make`` from the same checkout). The RTL,
model and bench change is the patch ``eco/release-1.1.patch``, which ``make``
applies to a copy of the sources under ``build/``. Each level then goes
through these steps, as flow variants of its own:

#. ``r1_1_synth``: the new RTL through the level's own synthesis script, as in
   release 1.0.
#. Changed registers: sign-off's equivalence check of the release 1.0 layout
   against the new netlist fails by design, and its list of unproved points
   names every register whose next state changed. Registers that only one
   netlist holds are added or removed.
#. ``r1_1_fix`` (``flow/scripts/functional_eco.tcl``): the fan-in cone of each
   changed and new register, and of each clock gate in front of one, is copied
   from the new netlist, register to register, up to registers, ports and macro
   outputs, which are taken from the database by name. Buffers of the new
   netlist are left out, and a reset joins the reset net of an unchanged
   register. New cells take the database's spelling of escaped names. The old
   cones' cells that no longer drive anything are removed.
   Every other cell keeps its name, master and place. New cells start at the
   mean of their signal connections, clock, reset and wide nets left out, are
   spread by global placement among the locked old cells and legalized.
#. Clock: a new register joins a clock net of the level at which most old
   registers of its source sit, with room under the fanout limit of eight,
   within 100 um, or else gets a buffer of its own at that level, fed from the
   nearest net of the level above. A new clock gate is copied for each group
   of up to four of its registers, the copies sharing the enable. Each gate
   drives a ``buf_16`` at its group's centre and joins the tree three levels
   above the registers, so that gate and buffer stand in for the last three
   buffers of the tree. A single ``slgcp_1`` is too weak for the wire of a
   group spread over the queue.
#. Scan: each new flop enters the chain ahead of one of the forty flops
   nearest to it, the one in the shortest chain, and each removed flop's chain
   is closed over it. The recorded chain lengths are traced again.
#. Buffers: new loads on the tree of ``test_mode``, which the flow's
   constraints hold constant and ``repair_design`` therefore leaves, go in
   groups of up to eight behind a buffer of their own, a ``buf_8`` beside the
   driver for a group more than 200 um away. At the top every other touched
   net over eight loads gets a ``buf_4`` for each group of eight too; at the
   partition those are left to the timing rounds, since the bank channel
   between the SRAMs has no room to spare.
#. Spare cells are placed and the touched nets are routed incrementally, a
   touched clock net without its non-default rule. Antenna diodes go beside
   the sinks of the nets that break the rule, and the level's timing ECO
   rounds follow as in release 1.0 (at the partition ``r1_1_eco1``, then
   ``r1_1``; the top's three are below). The
   partition's rounds, like the top's, now estimate touched nets with the
   layer RC fitted to sign-off's extraction. Each round estimates its cells'
   nets again once they are legalized, and repairs again while setup misses
   (up to three passes), since legalization in a crowded area can move a new
   cell far from where the repair put it. A net that the incremental global
   route leaves with neither wire nor route (it drops the wire of every net
   an edit touched, but routes only those whose pins moved) is routed inside
   its pins' bounding box. At the top, the unchanged nets whose Metal1 or
   Metal2 wires cross a cell that the round adds or moves are routed again
   with it, since the detailed router cannot move a wire without a global
   route. A round's detailed route is capped at 12 passes, and a round whose
   route ends with violations stops.
#. The 1.1 partition's tree is about 0.05 ns longer at every copy, which put
   ``u_quad0`` past the 0.15 ns latency target (Clock tree). The top's first
   round therefore adds one more ``sg13g2_buf_16`` delay stage ahead of its
   tree, as the trunk rule does. That stage moves the top's registers later
   against ``scan_clk``'s mean arrival, from which the ports' shift budgets
   count, so the top takes three rounds: func (``r1_1_eco1``), shift
   (``r1_1_eco2``), which repairs the ports' shift hold, and func
   (``r1_1``). A top round whose route leaves antenna violations ends there,
   and its diodes are placed and routed in an OpenROAD session of their own,
   since a second detailed route in one session has left opens and shorts.

The partition goes first. Its views are written again from ``r1_1``, one
session a corner, and the top's change runs on those views with the four
instances where they are.

Spare cells
~~~~~~~~~~~

After release 1.1 a small fix should need new metal only. Each level gets
clusters of the kit's NAND2, NOR2, inverter and buffer (two of each), a scan
flop and a clock gate, with a tie cell of each polarity for their inputs and
their outputs open, named ``spare_<level>_<row>_<column>_*``. The partition
has 12 clusters on a grid of 4 x 3 over its core, about 350 x 280 um apart, so
that every cell lies within about 320 um (Manhattan) of one. The top has 24,
12 in its south strip and 12 in the band, where its rows are. The gates are
held with dont_touch, so that no repair uses them. The flop and the gate are
not, since the tree builder stops on a held flop.

Area
~~~~

The partition's outline is fixed, and its starting utilization must stay
within a point of 52% (51.97% in release 1.0). A point is about 11,900 um2 of
cells. The queue adds 176 scan flops and about 8 of pointers and count, and
the change removes 33 request registers and 9 span bits, so about 142 flops
(about 9,000 um2 at 63.5 um2 each) come in. With the queue's load gates, the
4-to-1 selection of 44 bits and the four pointer compares, we expect about 0.9
points, which leaves the partition just inside the band at about 52.9%. The
resynthesized partition is placed to its start in the release outline to show
the figure (``make check-utilization`` on that database).

Release 1.2 metal-only change
-----------------------------

Release 1.1 changed what software sees of the readout, but ``ID`` still read
``0x43545001``, as in release 1.0. Release 1.2 gives ID a revision field and
reads ``0x43545002`` (the interface, Registers). Two layout items are closed
with it: the kit's stricter antenna deck marked one gate inside the 1.1
partition at a ratio of 200.3 against 200, and the top's DRC had never run the
kit's extra rule decks. The change is made as if the base-layer masks of
release 1.1 were already made. Only metal and via shapes change, on the
signed-off 1.1 databases of both levels, which ``make`` still builds. No cell is
added, removed, moved or resized, antenna diodes and fill included, and a gate
that the change needs comes from the spare clusters that release 1.1 placed.
The RTL and bench change is ``eco/release-1.2.patch`` on release 1.1's sources.
The model holds no register map, so it does not change.

ID change at the top
~~~~~~~~~~~~~~~~~~~~

The read-data register ``u_register_file.u_read_data`` loads each bit from a
cone of the read multiplexer. We traced every bit's cone back to registers in
the routed 1.1 top. The decode of the ID's word address (``_00909_``, a NOR2 of
two halves of the address compare) and its buffered copy ``net4119`` are read
by the cones of the nine data bits in which ``0x43545001`` holds a one (0, 12,
14, 18, 20, 22, 24, 25 and 30), by no other data bit's cone, and by the cone of
the response bit ``axi_rresp[1]``, which the change leaves alone. The new value
clears bit 0 and sets bit 1.

.. list-table::
   :header-rows: 1

   * - bit
     - 1.1 netlist
     - change
   * - 0
     - the decode enters at ``_17495_`` (a21o, ``Y = A1 A2 + B1``) on ``B1``
     - ``B1`` moves to the low tie net of spare cluster ``spare_ctp_top_1_5``
   * - 1
     - ``_17459_`` (nor4) takes four terms of the bit; the bit is the NOR2 of
       its output, through a hold buffer, with the unaligned-address signal
     - the term on ``A`` (``net10949``) and ``net4119`` go into the cluster's
       spare NOR2 ``nor2_1``, its output through the spare inverter ``inv_1``
       into ``A``, so that ``A`` carries the term or the decode

Cluster ``spare_ctp_top_1_5`` (row 1, column 5, at about 2,680 x 285 um) is the
nearest to all three places. Centre to centre, its NOR2 is 39 um from the NOR4
and 95 um from the decode's buffer ``fanout4120``, and its low tie is 152 um
from the a21o. The next low tie lies about 340 um from the a21o. The spare gates
keep their place and leave their ties, the low tie keeps its other 15 loads and
the high tie is untouched.

The term on ``A`` carries ``u_counters.counter[33]`` (core clock) into the
read-data register, a 7.5 ns path with 1.453 ns of setup slack in release 1.1.
The two added stages and their wire cost it about 0.15 ns. The decode's own
path to bit 1 starts at the read address register, one register cycle (15 ns)
ahead, and the added delay only adds to its hold margin.

The five touched nets (``net10949``, ``net4119``, the cluster's low tie and the
two new nets ``r1_2_id_term_n`` and ``r1_2_id_term``) lose their wires and are
routed again, incrementally, by the detailed router with every other wire in
place and the top's signal layers (Metal2 to TopMetal1) set again, since the
database names TopMetal2 as its highest routing layer
(``flow/scripts/metal_eco.tcl``, change file ``flow/ctp_top/r1_2_change.tcl``).
The route adds 274 um of wire: the decode's net grows from 471 to 508 um, the
low tie from 71 to 234 um, ``net10949`` from 33 to 73 um, and the new nets
take 34 um. Any antenna violation stops the script: a new wire that broke the
rule would be moved to a higher layer in the change file, never given a diode,
and a timing miss would be fixed by a different route, not by a buffer.

Antenna jump in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate is ``fanout3682/A`` on ``net4026``, which runs 435 um north from its
driver on Metal2 to Metal4. Its Metal4 was joined to the driver only by a
Metal5 jog near the driver, so while Metal4 is made the gate and
``fanout4027/A`` shared 342 um of Metal4 (ratio 189.5 of Metal4 alone, 200.3
with Metal1 to Metal3). The Metal4 run from the jog now stops 1.68 um short of
the cut that came down to the gate's Metal3, climbs to Metal5, runs 0.96 um
over and comes down on a Metal4 stub beside it, which takes the cut. While
Metal4 is made, the 164 um run then joins neither gate, and the gates keep the
178 um run to ``fanout4027``, about half the area. The wire is edited in place
(``flow/ctp_quad/r1_2_change.tcl``), after a search for other nets' Metal4 and
Metal5 shapes and for macros within 0.6 um of the new ones, the kit's largest
spacing on those layers, and nothing is routed. The
partition's timing views are then written again, one session a corner, and the
top's change runs on them with the four instances where they are.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

Each level has a 1.2 configuration whose ``[frozen]`` table starts from the 1.1
database and keeps ports, pins, pin order, outline, placement and base layers.
Its ``layers`` key names the metal and cut layers that must stay as they were,
so it lists every layer that the change does not use. The top's equivalence
check compares the changed layout with the 1.2 RTL's synthesis; the partition's
RTL is release 1.1's.

The top's DRC with the kit's extra rule decks has a configuration of its own
(``ctp_top_r1_2_extra``), run alone (run release-1.2). Its pSD.k markers at
the row ends lie in the base layers and are left to a base-layer release; its
latch-up deck, which sign-off runs flat on one thread, did not finish. Both
are open in ``signoff/pending`` (the README, Release 1.2).

Release 1.3 alignment change
----------------------------

Each partition picks the newest hit of a cycle for ``stat_bin`` in two stages
of three-way compares (``ctp_link_status``). From release 1.3 on, two hits are
ordered by the sign of the difference of their latenesses, which is the
difference of their bins (Time base and alignment). The stages, the registers
between them and the latency stay as they were, so the time base sees every
report in the same cycle as before. The change is in the partition alone: the
top's RTL is release 1.2's.

It is made as a functional ECO on the partition's signed-off 1.2 database,
which ``make`` still builds, with the steps and settings of the release 1.1
partition change (`Functional ECO`_). The variants are ``r1_3_synth``,
``r1_3_fix``, ``r1_3_eco1`` and ``r1_3``. The changed registers are those of
the compare, ``group_key_q`` and the reported bin, and no register is added or
removed. No spare cell is added, and the spare clusters of release 1.1 stay
where they are. The RTL and bench change is ``eco/release-1.3.patch`` on
release 1.2's sources.

The partition keeps its ports, pins and outline, so the top's 1.2 database
takes the 1.3 partition unchanged: its final report and GDS steps run again
with the 1.3 partition views and GDS (``make ctp_top-r1_3``), and no top cell
or wire changes. Each level has a 1.3 configuration. The partition's
``[frozen]`` table starts from its 1.2 database and lists under ``except`` the
cells that the change removed and those that the timing rounds moved. The
top's starts from its 1.1 database, as release 1.2's does, since its 1.3
database equals the 1.2 one and sign-off takes no start that equals the final
layout. It keeps ports, pins, pin order, outline, placement and base layers,
and names the layers that neither change touched under ``layers``.
