Ozonation-CTP design review
===========================

The plan was reviewed against the requirements before design work began. Each
finding below was shown by a worked case, and the plan was changed for each.
R10 and R11 come from a second reading of the changed plan, and both held.
R12 to R14 come from a third reading against the routed pair of run
ctp_top-d4-final, an earlier build than the released one. R12 and R13
called for the RTL changes listed in the plan, section RTL freeze, and R14 for
the partition clock trunk (the plan, Clock tree). The
last column names the top-level testbench run (``+test=NAME``) or the flow run
that covers the finding. Results are kept with the runs. Release 1.0 (run
release-1.0, commit 34fb032) reproduced the pair of ctp_quad-d4-route3 and
ctp_top-d4-phase byte for byte, so figures marked with those runs, or with
flat-timing-phase, hold for the released design; other runs are earlier
builds.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``D = 8``. A hit with bin 100 reaches L0 at bin time 108 (lateness 8, on
       time), but column 100 is read and cleared at 108 while the flag is set
       at 110, into the slot that is read next as bin 108. Lateness 7 fails the
       same way. Only 45 ns are accepted, and misfiled flags can fake a
       coincidence.
     - serious
     - Lateness is measured at L0 and the ring reads column ``BT_L2 - D - 2``,
       which covers the depth from L0 to the flag write. A lateness-0 set wins
       over the clear, and the same-cycle bypass selects by bin, not by slot.
     - ``+test=ring``
   * - R2
     - ``D = 12``. Since 65536 mod 12 = 4, bins 65532 to 65535 and 0 to 3 share
       slots 0 to 3 while both are live. Bin-0 hits show up in column 65532 and
       column 0 reads empty, once per 491.5 us wrap. The same holds for any
       ``D`` other than 4 and 8.
     - serious
     - A read-slot pointer steps modulo ``D``. The write slot is the read slot
       plus ``D`` minus the lateness, modulo ``D``.
     - ``+test=wrap``, and ``make model`` with the model checked across the
       wrap for each ``D`` from 4 to 12
   * - R3
     - The request goes out when the bin time passes the window end plus ``D``,
       but nine hits of one bin are written over nine cycles by the merge,
       after the scan has started. A late entry, or an on-time one delayed by
       the merge, that the backward scan meets first stops it early. In-window
       hits are lost without a flag.
     - serious
     - Each entry stores its on-time flag and its write time, which is
       monotonic along the ring. The request waits for window end plus ``D``
       plus ``REQ_MARGIN``, and the scan stops at the first entry written
       before the window start.
     - ``+test=readout``
   * - R4
     - Full hit rate with a trigger every 100 cycles. Scanning back from the
       live newest entry makes each scan longer than the last, and the scan
       meets the writer after about 256 entries. After ``evt_ready`` is held
       low for 2,000 cycles, every later event is empty and flagged
       overwritten.
     - serious
     - The write pointer is latched when the request arrives and the scan runs
       back from it, so scan time depends on the window only. An overwrite by
       the live writer is flagged and counted, and a trigger that finds the
       queue full is counted as lost. Recovery after a stall is bounded.
     - ``+test=backpressure``
   * - R5
     - The enable register of the register-clock gate is held in reset through
       a synchronizer on ``reg_clk``. With reset value 0 the clock never
       restarts and the AXI4-Lite slave stays in reset. With 1 the clock runs
       at 7.5 ns during reset and its first edge after release is mistimed.
     - serious
     - The enable register has a reset synchronizer on the free-running core
       clock and is held in the closed phase during reset. The register logic
       is released on ``reg_clk`` after the clock runs, and the minimum length
       of ``reg_rst_n`` covers both stages.
     - ``+test=regreset``
   * - R6
     - A bin counter set by software cannot be placed within 60 ns of the
       digitizers' time. Nine bins ahead, every hit is late. One bin behind,
       every hit is future. No trigger comes under full traffic.
     - serious
     - The time base is aligned to the links in the ALIGN state and then runs
       freely. The LATE and FUTURE counters expose a wrong alignment.
     - ``+test=align``
   * - R7
     - 5,400 scan flops at 63.5 um2 take 343,000 um2. With real gate areas a
       1,385 x 875 um box starts at 54 to 56%, and tuning ``D`` to 18,000
       synthesized cells overshoots 84,000 placed cells by about 6,000 (clock
       tree and port buffers). The outline is frozen at RTL freeze.
     - serious
     - The box is sized from the scan netlist at 52%, planned at
       1,420 x 880 um and built at 1,420.32 x 873.18 um. ``D`` is tuned against
       the placed count: every depth came out above 84,000 cells, and ``D = 4``
       is the nearest. The die was planned at 5,850 x 1,225 um and is
       5,850.72 x 1,281.42 um with the taller band of R8 (the plan, Die
       outline).
     - first synthesis and placement figures in runs/, and the plan, section
       Ring depth
   * - R8
     - An event buffer with its halo takes 824 um of a 1,385 um slice, so in
       two of the four positions the partition's south pins land over a
       buffer. The cut over the slice 2 buffer needs about 430 wires against
       about 480 usable tracks in a 215 um band.
     - moderate
     - The band was planned about 300 um high, with the buffers at the bottom
       and about 180 um of rows above them, and the cut checked at global route
       first. Global route found about 640 wires over the buffers of slices 1
       and 2 and overflowed there, and the band was raised to 360 um, which
       routed with no overflow (ctp_top-d4-place, ctp_top-d4-route).
     - global-route congestion record of the top in runs/
   * - R9
     - With a write in every second cycle, the backward read falls into step
       with the writes and gets only the idle cycles, 0.5 entries per cycle
       instead of one.
     - low
     - The readout rate is specified as 0.5 to 1 entry per cycle, and the scan
       budgets use 0.5.
     - ``+test=workload`` (``FIGURE readout_entries_per_cycle``, half hit rate)
   * - R10
     - Loading the time base from the first hit can leave it behind the links
       for the whole run. If the first hit is 6 bins late, later prompt hits
       read as future and never enter the ring. Equal link delays hide it.
     - serious
     - The partitions report the newest bin of each cycle, and during the
       alignment period the base is moved forward to the least-late hit.
     - ``+test=align``
   * - R11
     - A hit exactly ``D`` bins late is written into the slot being read. Since
       the set wins over the clear, it is read again ``D`` bins later, which
       can fake a coincidence.
     - serious
     - Only a lateness-0 write overrides the clear. A lateness-``D`` hit goes
       into the column being read and is not stored.
     - ``+test=ring``
   * - R12
     - A request held up by earlier events (for example ``evt_ready`` held
       low) reaches the partitions long after its window. With a sparse hit
       rate the window's hits are still in the ring, but the newest entries
       are more than 2^13 bins past the window start, so the 14-bit
       write-time compare reads them as older and the scan ends at once. The
       event then lacks stored hits of its window, without a flag.
     - serious
     - Fixed at the top. The trigger queue counts the cycles since each
       entry's window was complete, and a request that leaves 7,936 or more
       cycles after that sets *overwritten* in its event and counts in
       OVERWRITTEN. The stronger cure, a write pointer latched per request in
       the partition when the window closes, would change the signed-off
       partition and is listed as a weakness instead.
     - ``+test=backpressure`` (its delayed-request sequence, which fails on the
       RTL before the fix)
   * - R13
     - ``reg_rst_n`` alone cleared thresholds, ``run`` and ``trig_enable``
       between clock edges while core registers sampled them, and
       ``core_rst_n`` alone did the same to the counters that the register
       side reads. A zero-delay simulation cannot show such a capture.
     - serious
     - Fixed. Both resets are sampled on the free-running core clock for
       their assertion too (``ctp_reset_edge``), so the raw resets reach only
       the first stage's data pin. Flat timing of that build
       (flat-timing-trunk) then showed the clear spreading through the reset
       trees for longer than a cycle at the slow corner, into the time base
       from the register reset and into the register read data from the core
       reset. What one domain samples from the other is now cleared through
       data inputs at a clock edge (the plan, RTL freeze, third batch), and the
       paths from the synchronizers through the clear arcs are timed in flat
       timing into every clock that keeps running in that reset. The last such
       path, the register reset's clear of ``reg_phase`` into the counters'
       COMMAND clear select (-0.106 ns, flat-timing-resets), is gone: the
       counters read a copy of the phase that clears through its data input.
       The settings' clear at the third edge is shown independent of the
       register interface's asynchronous clear by constant propagation through
       the final netlist.
     - ``+test=resets +seed=2`` (its reset-phase sequence: each reset alone at
       both register phases and three offsets within the core cycle,
       mid-traffic; fails on the RTL before the fix), ``+test=regreset`` and
       ``+test=resets`` (the third-edge clear, the register clock in reset and
       reads across a core reset; each fails on the RTL before the third
       batch), the phase copy against ``reg_phase`` after every core edge in
       every run (fails on a copy without the gate reset's mask),
       flat-timing-phase (reset assertion paths: none into a running clock),
       ``make check-settings-clear`` on ctp_top-d4-phase (fails when another
       reset is held instead)
   * - R14
     - Clock insertion in the output and link budgets. The top's and the
       partition's port budgets count from the mean clock arrival at the
       level's own registers. Across the hierarchy this holds only if the
       partitions' registers are clocked at the same time as the top's; with
       the taps of the ctp_top-d4-final pair they were 0.36 to 0.67 ns late,
       which moved the top's output budgets in flat timing and let the links
       reach a partition up to 4.88 ns after its clock (flat-timing-final).
     - moderate
     - Already handled by the constraints' reference (``at_mean_arrival``),
       which keeps the insertion delay out of every budget, and fixed in the
       clock structure: the partition trunk brings each partition's mean
       register latency to the top's own (plan, Clock tree).
     - flat-timing-trunk, and on the released pair flat-timing-phase (every
       copy within -0.023 to +0.146 ns of the top; latency and budget tables
       per corner and mode)

Clock structure review
----------------------

The partition clock trunk and the top's tree (the plan, section Clock tree)
were reviewed in the same way, on the clock step of ctp_top-d4-trunk. The
flow's own figures are its log lines. Figures marked read-back were timed again
on the database that this step writes, with the same constraints, libraries and
parasitic estimate, one corner at a time. A latency is the mean of the early and
late arrival, as flat timing takes it. A copy's registers are taken at its pin
arrival plus the midpoint of its view's clock tree path (1.211 ns slow,
0.566 ns fast). At slow, flat-timing-final puts the copy's mean register latency
about 0.05 ns below that midpoint.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - case
     - severity
     - fix
     - covered by
   * - C1
     - Slow corner. The step aims the pins at 1.394 ns (ungated top registers
       at 2.606 ns, late) and logs them at 1.381 to 1.455 ns, every copy
       within -0.013 to +0.061 ns of the aim. A first read-back of the same database with the platform's
       layer RC gave the top's registers 0.19 ns later and the copies spread
       from -0.128 to +0.115 ns, which looked like a change inside the step.
       Read back with the flow's own fitted layer RC (the top's
       ``LAYER_PARASITICS_FILE``), the database gives the top's core registers
       at 2.614 ns and the pins at 1.387 to 1.455 ns, within 0.006 ns of the
       log. The copies sit
       at -0.016 to +0.052 ns.
     - holds
     - None. The balance is set on estimates, so flat timing with sign-off's
       extraction is the measure.
     - flat-timing-trunk (func and shift, slow), ctp_top-d4-trunk (FLW-0993,
       FLW-0994)
   * - C2
     - Fast corner. Only the slow view is read. With the platform's layer RC
       the read-back put ``u_quad1`` and ``u_quad2`` 0.16 to 0.21 ns early at
       fast, because a ``buf_4`` pad keeps 0.42 of its slow delay and the top's
       tree 0.52. With the flow's fitted RC the top's core registers read
       1.181 ns and the copies 1.163 to 1.232 ns (the fast view's midpoint
       added), -0.018 to +0.051 ns, so the pads and the tree scale alike
       within the target there.
     - holds, on estimates
     - If extraction shows the inner copies early at fast, read both views and
       pad for the smaller worst error over the two corners, or build the
       branches alike so that padding trims only the last 0.05 ns.
     - flat-timing-trunk (func and shift, fast)
   * - C3
     - Outer copies. The trunk spans 2,305 um to ``u_quad0`` and 2,075 um to
       ``u_quad3`` beyond a 321 um riser, five ``buf_16`` stages each. Its last
       buffer is reached at 1.355 and 1.312 ns (slow, late), which would leave
       the outer copies about 0.6 ns behind the top's undelayed tree. Six
       ``buf_16`` stages ahead of the top's tree (0.64 ns slow, 0.28 ns fast)
       take this up, and each outer branch needs one pad. Every top register is
       therefore 0.64 ns later at slow. The port budgets follow the mean, and
       the 5.0 ns reset bound leaves about 2.2 ns for the reset wire.
     - holds
     - None.
     - ctp_top-d4-trunk (FLW-0993), sign-off timing of ctp_top-d4-trunk
   * - C4
     - Gated branches and ``reg_clk``. The root's delay stages lie ahead of
       every gate, so the taps keep their offsets. Read-back at slow and fast:
       gated core registers +0.024 and -0.048 ns from the ungated mean,
       ``reg_clk`` registers -0.117 and -0.178 ns. The step logged +0.008 ns
       for ``reg_clk`` at slow. At fast it is outside the 0.15 ns target. Eleven
       ``reg_clk`` registers at 1.988 to 2.067 ns, among them the
       ``axi_bvalid``, ``axi_bresp[1]`` and ``axi_rvalid`` port registers, lie
       0.48 to 0.56 ns ahead of that clock's mean of 2.547 ns, against the
       port-register limit of 0.5 ns. The same read-back of ctp_top-d4-final
       gives 0.475 ns, and sign-off measured 0.465 ns for ``reg_clk`` there
       (0.134 ns for ``core_clk``).
     - moderate
     - Tap the register-clock gate against the mean at the end of the step, in
       the same closing check as C1. Hang the early group from a later tree
       output if sign-off confirms the skew.
     - sign-off clocks and timing of ctp_top-d4-trunk
   * - C5
     - Shift mode. ``scan_clk`` enters at the same pin and ``test_mode`` opens
       the gates, so the pins arrive exactly as in func (read-back at slow and
       fast). The mean of all registers on ``scan_clk`` is 2.659 ns slow and
       1.374 ns fast, because the early ``reg_clk`` registers join it, and the
       copies sit at -0.110 to +0.133 ns slow and -0.186 to +0.067 ns fast. At
       40 ns only hold matters. The chain hop from ``u_quad2`` to ``u_quad3``
       is captured about 0.2 ns later than it is launched, which the hop's
       1,460 um of wire is expected to cover.
     - holds, with C2
     - None beyond C1 and C2.
     - flat-timing-trunk (shift), scan shift simulation of ctp_top-d4-trunk
   * - C6
     - OCV between the top and the copies. The two clock paths now share only
       the ``clk`` port, so no common path is credited. With 5% derates the
       pessimism is about 0.27 ns for setup at slow (latencies near 2.7 ns on
       both sides) and 0.14 ns for hold at fast (near 1.4 ns). The worst
       boundary paths in flat-timing-final had +1.98 ns setup and +0.34 ns
       hold.
     - holds
     - None.
     - flat-timing-trunk (boundary paths)
   * - C7
     - Hold at fast from the copies into the top. In flat-timing-final the
       copies were 0.36 to 0.67 ns late, and that lateness was hold margin on
       every path from a copy into the top (``rdo_data`` into the event
       buffers, ``stat_bin``, ``scan_out``). The trunk removes it, and C2 puts
       ``u_quad1`` and ``u_quad2`` a further 0.16 to 0.21 ns early.
     - moderate
     - The top's hold repair sees the trunk through the views and must add the
       delay. No repair is needed in the partition.
     - flat-timing-trunk (func and shift, fast, hold), sign-off timing of
       ctp_top-d4-trunk
   * - C8
     - Fanout and slew. Every trunk net has one or two loads, and the ``clk``
       port drives two. Read-back slew on the trunk is at most 0.103 ns at slow
       (branch buffers into the 0.106 pF partition pins) and 0.041 ns at fast.
       The top's own tree has 103 clock pins over 0.15 ns in the estimate,
       worst 0.716 ns at ``clkbuf_leaf_165_clk``, on a net of over 1,000 um to
       the east end of the band. This predates the trunk, since the same estimate
       of ctp_top-d4-final gives 197 pins and 0.900 ns.
     - holds
     - None for the trunk.
     - sign-off electrical and clocks of ctp_top-d4-trunk
   * - C9
     - A changed partition view. The trunk reads the slow view at each clock
       step, and a newer abstract rebuilds the top from synthesis, so a new
       view is picked up. A view whose clock tree path moves while the top is
       not rebuilt leaves the copies off by that change.
     - holds
     - None beyond C2.
     - flat-timing-trunk after each partition round
   * - C10
     - Rebuilds. A ``buf_4`` pad adds 0.13 to 0.14 ns at slow and a root stage
       0.10 ns. Padding stops at the first stage at or above the target less
       0.03 ns, so a copy lands from -0.03 to about +0.10 ns of its target
       rather than within 0.03 ns. A change of a few picoseconds in the top's
       mean can move a whole stage. The loops also end silently at 20 root
       stages and 200 pads, and nothing times the balance after routing.
     - moderate
     - Keep the pad count with the smaller error and trim with a smaller cell.
       Make both loop limits errors.
     - flat-timing-trunk on every rebuild
   * - C11
     - Leftovers. The ``clk_partitions`` net remains in the database with no
       connection. The comment on the clock tree settings in the top's flow
       configuration still says that the partitions are tapped like the gates.
     - low
     - Fixed. The trunk script removes the net, and fails if a pin is still on
       it. The comment was reworded.
     - sign-off LVS of ctp_top-d4-resets
