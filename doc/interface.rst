Ozonation-CTP interface
=======================

This note gives what is seen at the ports and registers of ``ctp_top`` and of its
partition ``ctp_quad``. Every rule that verification needs is stated here once.
The array geometry, pipeline and floorplan behind these rules are in the plan
(*Ozonation-CTP plan*). Times are in core cycles of 7.5 ns unless a unit is given.
``D`` is the ring depth ``RING_DEPTH`` (package ``ctp_pkg``).

Top-level ports
---------------

All data ports are synchronous to the rising edge of ``clk``. The AXI4-Lite
ports are sampled and driven on the rising edges of the register clock, which
are every second rising edge of ``clk`` (see `Register clock`_).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 7.5 ns; scan clock (40 ns) in shift mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``link_valid``
     - in
     - 36
     - core
     - bit ``l`` qualifies link ``l``
   * - ``link_data``
     - in
     - 1728
     - core
     - link ``l`` on bits ``48l+47 .. 48l``, hit packet format below
   * - ``trig_valid``
     - out
     - 1
     - core
     - one-cycle trigger pulse
   * - ``trig_time``
     - out
     - 32
     - core
     - time of the triggering column, held until the next trigger
   * - ``evt_valid``, ``evt_last``
     - out
     - 1, 1
     - core
     - event stream; ``evt_last`` marks the event trailer
   * - ``evt_data``
     - out
     - 64
     - core
     - event word, format below
   * - ``evt_ready``
     - in
     - 1
     - core
     - stream flow control
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - reg
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - reg
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - reg
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - reg
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - reg
     - read data
   * - ``reg_phase``
     - out
     - 1
     - core
     - high in each core cycle that ends with a register-clock rising edge
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - both 0 in mission mode, both 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan
     - scan chains; ``scan_out`` is 0 until the chains are stitched

Partition ports
---------------

Every partition input is captured in a register at the boundary, except
``rdo_ready``, which meets no register, and ``rdo_req_*``, which pass the
request queue's load select first. Every output comes straight from a register,
so one budget set holds in all four positions.
Quadrant ``q`` (``u_quad0`` to ``u_quad3``, west to east) gets links ``9q`` to
``9q+8`` as its local links 0 to 8.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; core reset from the top, asynchronous, resynchronized inside
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in/out
     - 1, 1, 8, 8
     - as at the top
   * - ``link_valid``, ``link_data``
     - in
     - 9, 432
     - local link ``k`` on ``link_data[48k+47:48k]``
   * - ``bin_time``
     - in
     - 16
     - low half of the time base, the same value in all four partitions each cycle
   * - ``cfg_window``
     - in
     - 4
     - coincidence window ``W`` in bins; 0 acts as 1
   * - ``cfg_run``
     - in
     - 1
     - hits enter the ring and are classified only while high
   * - ``rdo_req_valid``, ``rdo_req_start``, ``rdo_req_end``
     - in
     - 1, 16, 16
     - readout request: one-cycle pulse with the window's first and last bin, at
       most 127 bins apart; pulses may come in consecutive cycles, and up to
       four wait in the request queue while a fifth is scanned
   * - ``rdo_valid``, ``rdo_last``, ``rdo_data``, ``rdo_ready``
     - out, out, out, in
     - 1, 1, 64, 1
     - fragment stream; ``rdo_last`` marks the fragment trailer
   * - ``psum_full``
     - out
     - 96
     - ``S(a,b)`` for ``a, b`` in 1..4, 6 bits each, index ``4(a-1)+(b-1)``
   * - ``psum_row``
     - out
     - 20
     - ``S(0,b)`` for ``b`` in 1..4, 5 bits each, index ``b-1``
   * - ``psum_col``
     - out
     - 20
     - ``S(a,0)`` for ``a`` in 1..4, 5 bits each, index ``a-1``
   * - ``psum_corner``
     - out
     - 4
     - ``S(0,0)``
   * - ``stat_late``, ``stat_future``, ``stat_dropped``
     - out
     - 4, 4, 4
     - number of such hits in the cycle (0 to 9)
   * - ``stat_stored``
     - out
     - 1
     - a hit was written to the hit store
   * - ``stat_bin_valid``, ``stat_bin``
     - out
     - 1, 16
     - the bin of the newest accepted hit in the cycle, for alignment

Hit packet
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:43
     - tank on the link, 0 to 24; 25 to 31 set no flag
   * - 42:40
     - reserved, ignored and returned as zero
   * - 39:24
     - time bin, 7.5 ns units, wraps at 2^16
   * - 23:16
     - fine time
   * - 15:0
     - charge

Link ``l`` tank ``t`` sits at local row ``u = 5*(k/3) + t/5`` and local column
``v = 5*(k%3) + t%5`` of quadrant ``q = l/9``, ``k = l%9``, as the plan defines.

Hit acceptance and classification
---------------------------------

A hit is presented on link ``l`` when ``link_valid[l]`` is high in a cycle.
It is *accepted* unless the link's previous accepted hit was presented fewer
than nine cycles earlier, in which case it is *dropped*: counted in
``stat_dropped`` and the DROPPED counter, and neither flagged nor stored.

Each accepted hit has a lateness ``L = (BT - bin) mod 2^16``, where ``BT`` is the
partition's bin time for the cycle in which the hit was presented (the value of
the time base as aligned below). While ``cfg_run`` is high, an accepted hit is

* on time for ``0 <= L <= D``, and sets its tank's flag for column ``bin``;
* late for ``D < L < 2^15``, counted in LATE;
* future for ``L >= 2^15``, counted in FUTURE.

While ``cfg_run`` is low no hit sets a flag and none is counted late or future.
Every accepted hit is stored in the hit store, whatever its class.

Time base and alignment
-----------------------

The top keeps a 32-bit time base. Its state follows CONFIG.run:

* IDLE (run low, or run high while a request waits to leave): the time base
  counts freely and is not aligned.
* ALIGN (run high, and no readout request waiting to leave): the time base keeps
  counting. At each accepted hit it is
  moved forward, never back, so that the least late hit seen so far has lateness
  exactly ALIGN.offset. Here the lateness is signed, from -2^15 to 2^15 - 1.
  The first accepted hit in ALIGN loads it outright, with the upper half zero.
  A hit counts for ALIGN when it is presented no more than 7 cycles before the
  first cycle of ALIGN. ALIGN begins 4 cycles after the register-clock edge that
  accepts the write that sets run, or, when a request waits, in the cycle in
  which the last one leaves. After a core reset with run set, every accepted
  hit counts. ALIGN lasts ALIGN.cycles cycles from that first hit,
  then the state goes to RUN. A hit presented in the last 9 cycles of ALIGN
  does not move the base. ALIGN.cycles is taken when the first hit loads
  the base and ALIGN.offset is added to every hit report during ALIGN, so a
  write of ALIGN in RUN applies from the next alignment.
* RUN: the time base counts freely; ``cfg_run`` is high in the partitions.

So after alignment by a single hit with bin ``B0`` presented in cycle ``n0``,
``BT(n) = B0 + offset + (n - n0)`` (mod 2^16) for every later cycle ``n``.
Hits with lateness below the offset found during ALIGN move the base forward.

Tank ring and coincidence
-------------------------

For tank ``x`` let ``F_x(c)`` be 1 when an on-time hit for ``x`` has bin ``c``.
The stretched flag is ``S_x(c) = OR of F_x(c-k) for k = 0 .. W-1``, with ``W``
the CONFIG.window value at the time column ``c`` is read. The partition forms the
popcount of the 3 x 3 block ``(r, s)`` (local rows ``3r..3r+2``, columns
``3s..3s+2``), and the window sums ``S(a,b)`` over row window ``a`` and column
window ``b`` (``w0`` = block 0, ``w1`` = blocks 0 and 1, ``w2`` = 1 and 2,
``w3`` = 2 and 3, ``w4`` = 3 and 4).

Cluster ``(I, J)`` with sum ``N(I,J)`` as the plan defines is *hit* in column
``c`` when its threshold is not zero and ``N(I,J) >= threshold``. Column ``c``
*triggers* when the state is RUN, CONFIG.trig_enable is high, some cluster is
hit, and ``c`` is more than HOLDOFF core cycles after the previous trigger,
with HOLDOFF as it stood when that trigger was issued.

Triggers
--------

``trig_valid`` is high for one cycle per trigger. ``trig_time[15:0]`` is the
column's bin. ``trig_time[31:16]`` counts the wraps of the low half since the
latest alignment load. The trigger pin follows the stretched-column register of
column ``c`` by exactly six cycles; that is the trigger latency. For a hit of
lateness ``D`` presented in cycle ``n``, its column is in the stretched-column
register in cycle ``n + 4`` and its trigger, if any, is on the pins in cycle
``n + 10``. Each trigger gets an event number, counted from zero at core reset.

Hit store and readout
---------------------

Each partition writes accepted hits to a 512-entry ring, one per cycle, in the
order in which a round-robin arbiter over the nine link FIFOs grants them. After
granting link ``k`` the arbiter next looks at ``k+1``, ``k+2`` and so on, modulo
nine. After a core reset it looks at link 0 first. An entry holds the packet
without its reserved bits, the local link, the on-time flag and the low 14 bits
of ``BT`` at the write (its write time). When no hit has been written for 4096
cycles a marker entry (link field 15) is written with the current write time, so
entries stay less than 2^13 bins apart. Markers never leave the partition.

A trigger in column ``c`` is queued with its time and cluster mask. The queue
holds four triggers. A trigger that finds the queue full is still issued on the
pins and its event number is used up, but it has no event and is counted in LOST.
Event numbers wrap at 2^24.
Each queued trigger's readout request goes to all four partitions as soon as
every on-time hit of its window ``[c - pre, c + post]`` has been stored, that is
``post + 17`` cycles after its trigger is on the pins, when the time base in
RUN has passed ``c + post + D + 24``. Requests leave in trigger order and do
not wait for the readout, and two can arrive in consecutive cycles. A trigger
leaves the queue when its event header is sent, which can be before its scan
ends, so a partition can hold five requests, one being scanned and four
waiting. When CONFIG.run falls, the requests already queued still leave at
their time, and the time base stays in IDLE until the last has left, so every
request reaches the partitions before ``cfg_run`` rises again.

A partition takes each request into a queue of four in the cycle in which it
arrives, together with its write pointer at that cycle. It scans one request at a time, in arrival order, and
starts the next scan once the previous fragment's trailer has been queued for
output. A scan runs back from the newest entry written before its request
arrived, however long it waited, so hits written after the request are never
read. It stops at the first entry written before the window's first bin, which
is not returned, or after the 512th entry, or at the first entry that the writer
has reached since the request arrived. A request leaves the queue when its
scan starts. It returns, newest first, every scanned
entry whose bin lies in the window, on time or not, then a trailer. A fragment
carries at most 255 hits; a scan that finds more sets *truncated*. A scan that
stops at the writer or at the 512th entry sets *overwritten*, and such an event
is counted in OVERWRITTEN. Only entries written while ``cfg_run`` was high,
since it last rose before the request arrived, are ever scanned, because the
time base may move when it is aligned.

Every write takes the place of the oldest entry in the ring, whether
``cfg_run`` is high or not. The writer therefore reaches the next entry that a
scan needs once the entries written since its request arrived, the entries
written while ``cfg_run`` was low just before it arrived, and the entries that
the scan has read add up to 512. A request that waits for any time returns every
hit of its window that was stored before it arrived, unless the writer reaches
the hit first, and the fragment is then flagged overwritten. Hits stored after
the request arrived are never returned. Each scanned entry was written
before the request arrived, less than 2^13 bins after the window start, so the
compare of write times modulo 2^14 is exact.

Each quadrant's event buffer holds 256 words, so a fragment of 255 hits and its
trailer always fits, and the buffer may hold the start of the next fragment as
well. A scan reads between one half and one entry per cycle, since a write wins
the bank. At the full hit rate (one stored hit per cycle in each partition) and
with the reset window, every event of a burst of four triggers keeps all its hits
at any spacing that the trigger rule allows, down to adjacent columns. With the
widest window the event stream sets the bound, and the triggers of a burst of
four must be at least 450 columns apart (the plan, Readout rate).

When ``evt_ready`` has been held low and rises again, the events of every trigger
already queued are sent within 15,000 cycles, provided ``evt_ready`` stays high.

Event format
------------

An event is three header words, the four fragments in quadrant order and an event
trailer, with ``evt_last`` on the trailer. Word type is in bits 63:62.

.. list-table::
   :header-rows: 1

   * - word
     - 63:62
     - 61:60
     - rest
   * - header 0
     - 11
     - 00
     - 55:32 event number, 31:0 ``trig_time``
   * - header 1
     - 11
     - 01
     - 59:0 cluster mask bits 59:0 (bit ``9I+J``)
   * - header 2
     - 11
     - 10
     - 20:0 cluster mask bits 80:60
   * - hit
     - 01
     - quadrant
     - 52 on time, 51:48 local link, 47:0 packet (reserved bits zero)
   * - fragment trailer
     - 10
     - quadrant
     - 17 truncated, 16 overwritten, 15:0 hit count
   * - event trailer
     - 11
     - 11
     - 17 any truncated, 16 any overwritten, 15:0 hit count of the event

Unlisted bits are zero. On ``rdo_data`` the partition sends the same hit and
trailer words with the quadrant field zero; the top fills it in.

Registers
---------

Byte addresses, 32-bit registers, AXI4-Lite. Unmapped and unaligned addresses
read zero with SLVERR and ignore writes with SLVERR. Writes to a read-only
register are ignored with OKAY, and COMMAND reads zero. Write strobes select
bytes. Bits outside the listed fields read zero and ignore writes. A read
address is registered at the first register-clock edge that sees it valid and
accepted at the next one, and the read returns the register's value at the edge
that accepts its address. The slave holds one write at a time: ``axi_awready``
and ``axi_wready`` stay low while a write response waits on ``axi_bvalid``, and
a read address is taken only while no read data waits on ``axi_rvalid``.
ALIGN.cycles must be at least 10.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x43545002
     - 7:0 revision, 31:8 block code 0x435450 (CTP in ASCII)
   * - 0x004
     - CONFIG
     - RW
     - 0x00000400
     - 0 run, 1 trig_enable, 11:8 window ``W``
   * - 0x008
     - STATUS
     - RO
     - 0
     - 1:0 state (0 IDLE, 1 ALIGN, 2 RUN), 6:4 trigger queue level
   * - 0x00C
     - ALIGN
     - RW
     - 0x01000000
     - 15:0 offset, 31:16 cycles
   * - 0x010
     - HOLDOFF
     - RW
     - 0
     - 15:0 core cycles after a trigger in which no trigger is issued
   * - 0x014
     - READOUT
     - RW
     - 0x00000404
     - 5:0 pre, 13:8 post (bins around the trigger column)
   * - 0x018
     - COMMAND
     - WO
     -
     - 0 clear all counters (reads zero)
   * - 0x020 .. 0x044
     - TRIGGERS, EVENTS, LOST, OVERWRITTEN, TRUNCATED, LATE, FUTURE, DROPPED, STORED, COLUMNS
     - RO
     - 0
     - 32-bit counters, wrap at 2^32; COLUMNS counts cycles in RUN. EVENTS
       counts an event when the event builder hands its trailer to the event
       port's output registers, which can be before ``evt_ready`` takes it.
       STORED counts the hits written to the hit stores, markers not
       included.
   * - 0x100 .. 0x150
     - THRESHOLD0 .. THRESHOLD20
     - RW
     - 0
     - cluster ``i = 9I+J`` at word ``i/4``, bits ``8(i%4)+5 .. 8(i%4)``; 0 disables

ID is a constant. Every read of it returns the value below, the first read
after ``reg_rst_n`` included, and a write to it is ignored with OKAY. The
revision changes whenever software can see a change of behaviour:

.. list-table::
   :header-rows: 1

   * - release
     - ID
     - revision
   * - 1.0
     - 0x43545001
     - 1
   * - 1.1
     - 0x43545001
     - 1 (the readout changes of release 1.1 came without a new revision)
   * - 1.2
     - 0x43545002
     - 2

Software that drives the release 1.1 readout (requests that wait keep their
hits, bursts of triggers, STATUS reading ALIGN only once no request waits)
must find revision 2. A revision of 1 may be either release 1.0 or 1.1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI read and write of one register presented in one register cycle
     - the write is accepted first and the read one register cycle later, and
       the read returns the value before the write
   * - write and read address both valid
     - both are accepted; their order is free
   * - run, trig_enable, threshold or window written while in use
     - counted from the register-clock edge that accepts the write (the later
       of its address and data handshakes), applies to every column whose
       trigger would be on the pins 4 or more cycles after that edge for
       trig_enable, 5 for run cleared, 7 for a threshold (5 for the 17 clusters
       of row 4 and column 4, which straddle the partitions) and 13 for the
       window, and to none before; after run is cleared, hits presented up to
       5 cycles after that edge are still classified; a column uses the old or
       the new value of each field, never a mix
   * - READOUT written while triggers are queued
     - each trigger uses the value that stood when it was issued
   * - counter read while it counts
     - the value at that register-clock edge; counts of that cycle follow later
   * - COMMAND clear while a counter counts
     - the counter reads zero plus the counts after the clear
   * - ring set and clear of one slot
     - a lateness-0 set wins; a lateness-``D`` hit goes to the column being read
       and is not kept
   * - SRAM write and read of one bank
     - the write wins; the read waits a cycle
   * - event buffer write and read
     - the write wins; the read waits a cycle
   * - trigger queue full
     - trigger issued, event lost and counted
   * - readout request while a scan runs
     - queued in the partition and scanned after the earlier requests, from its
       own write pointer
   * - readout request with four waiting in the partition
     - cannot occur, because the trigger queue holds four triggers and each
       partition has started the previous scan before a fifth trigger's request
       can arrive

   * - link breaking its spacing
     - the hit is dropped and counted

Register clock
--------------

The register clock runs at half the core rate: a clock gate passes every second
core pulse. ``reg_phase`` is high in the core cycle that ends with a register
clock edge, so a master on the core clock samples and drives the AXI4-Lite ports
in those cycles. In a register reset the gate passes every core pulse (see
Resets).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - minimum length
     - ports while asserted
   * - ``core_rst_n``
     - clears the core logic: time base to IDLE, ring, pipelines, trigger and request queues, event
       buffers' pointers, counters; register values are kept. An event being
       sent is cut off without its trailer, so the event receiver is reset
       with ``core_rst_n`` or drops the incomplete event
     - 4 core cycles
     - ``trig_valid``, ``evt_valid`` low; link inputs and ``evt_ready`` ignored;
       the AXI4-Lite slave keeps working, counters read zero
   * - ``reg_rst_n``
     - returns every register to its reset value; the core logic is not reset,
       but run and trig_enable fall. ``reg_rst_n`` is the AXI4-Lite
       interface's reset: the master is reset with it, and a transfer
       outstanding when it asserts is abandoned
     - 4 core cycles
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid``, ``reg_phase`` low; the counters, being core logic, are
       kept
   * - both
     - both of the above
     - 4 core cycles
     - both of the above

A core reset leaves CONFIG unchanged, so with run still set the time base goes
from IDLE to ALIGN as soon as the core leaves reset.

Both resets are sampled on the free-running core clock by two-stage
synchronizers, for their assertion as well as their release, so a reset that is
asserted alone changes the logic only at a clock edge while the other domain
runs. A reset takes effect at the second rising edge of ``clk`` at which its
input is low, and the ports in the table above hold from then on.

What one domain reads from the other every cycle is cleared through its data
inputs, one edge later, at the third rising edge of ``clk`` at which the reset
input is low. For ``core_rst_n`` these are the status counters, the time base
with its state and the trigger queue's pointers, which the register file reads,
so that a read in the cycles of a core reset returns either the value before the
reset or zero, never a mix. For ``reg_rst_n`` these are the CONFIG, ALIGN,
HOLDOFF, READOUT and THRESHOLD fields and the COMMAND clear, which the core
samples, so that run and trig_enable fall and the other fields return to their
reset values at that edge. In a register reset the register clock passes every
core pulse so that these fields clear at its edges, while ``reg_phase`` stays
low and no transfer is accepted. Take edge 0
as the first rising edge of ``clk`` at which the reset input is high. After
``core_rst_n``, the first hit accepted is one presented in the cycle that ends at
edge 4. After ``reg_rst_n``, the register clock still has edges at edges 0 and
1, while the gate's reset is asserted, then none at edge 2, and its half-rate
edges start at edge 3. The slave accepts a write from the third register-clock edge on, which is
edge 7. A read address presented by then is accepted one register cycle later,
at edge 9.
