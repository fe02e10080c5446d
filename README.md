# Ozonation-CTP

Ozonation-CTP is the cluster trigger processor of a 900-tank water-Cherenkov
air-shower array, built in IHP SG13G2 at 133.3 MHz (7.5 ns). It takes 48-bit
hit packets from 36 front-end links, keeps a short ring of hit flags for every
tank, and in every cycle evaluates one time column of the 30 x 30 grid against
81 overlapping 6 x 6 clusters. A trigger goes out on `trig_valid`/`trig_time`,
and the raw hits around it are read back from the hit stores and sent as one
event on a 64-bit valid/ready stream. Registers sit behind AXI4-Lite at half the
core clock. The top level `ctp_top` holds four copies of the hardened partition
`ctp_quad` and 12 SRAMs.

![ctp_top routed with its timing ECO, run ctp_top-d4-final](runs/ctp_top-d4-final.png)

## Targets and measured results

Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps setup
uncertainty; hold is at every corner. Figures marked "sign-off" come from
`signoff run` on the routed layout (propagated clocks, parasitics extracted at
each corner); the others from the flow. Each figure names the run (records in
`runs/`) or bench run that made it.

| target | specification | measured | run (commit) |
|---|---|---|---|
| core clock, partition | 7.5 ns | setup +0.121 ns, hold +0.066 ns, every mode and corner (sign-off, PASS) | ctp_quad-d4-route3 (9ef8c1c) |
| core clock, top | 7.5 ns | setup -0.105 ns (2 endpoints, trigger queue read pointer to the event output), hold +0.050 ns (sign-off) | ctp_top-d4-final (9ef8c1c) |
| placed timing, both levels | within 5% (-0.375 ns) | partition +0.062 ns, top -0.04 ns | ctp_quad-d4-place (256ad9e), ctp_top-d4-place-counters (a050211) |
| flat timing across both levels | closes | setup +0.129 ns; hold -0.165 ns, at top outputs only (own script, nominal extraction) | flat-timing-final (9ef8c1c) |
| trigger latency, stretched column to pin | at most 7 cycles | 6 cycles | bench `+test=workload` (fc950fc) |
| stored hits per cycle per quadrant | 1.0 | 1.0 | bench `+test=workload` (fc950fc) |
| columns per cycle | 1.0 | 1.0 | bench `+test=workload` (fc950fc) |
| readout rate at half hit rate (R9) | 0.5 to 1 entry per cycle | 0.5 | bench `+test=workload` (fc950fc) |
| cells as placed, in all | about 84,000 | 138,077 at D = 4 (4 x 27,257 and 29,049 at the top, routed) | ctp_quad-d4-route3 (9ef8c1c), ctp_top-d4-final (9ef8c1c) |
| ring depth | 4 to 12, nearest 84,000 cells | D = 4, the smallest | ctp_quad-d8-place (1ad740b), ctp_quad-d4-place (256ad9e) |
| partition utilization at the start of placement | 52% | 51.97% (`make check-utilization`) | ctp_quad-d4-route3 (9ef8c1c) |
| partition outline | from the scan netlist at 52% | 1,420.32 x 873.18 um | ctp_quad-d4-route (c04b9a7) |
| die outline | strip about five times as long as tall | 5,850.72 x 1,281.42 um, 7,497,300 um2 (fixed at RTL freeze) | ctp_top-d4-route (884b7f3) |
| channels between partitions | at most 40 um | 39.84 um (`make check-channels`) | ctp_top-d4-final (9ef8c1c) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no line over 5 um wide, both levels (`make check-tm2-ctp_quad`, `check-tm2-ctp_top`) | ctp_quad-d4-route3 (9ef8c1c), ctp_top-d4-final (9ef8c1c) |
| band cut over an event buffer (R8) | routable | 66% of tracks at slices 1 and 2, no overflow | ctp_top-d4-route (884b7f3) |
| scan | 8 chains a level, flushed on the routed netlists | 8 of 561 to 562 flops (partition), 8 through the partitions (top), all pass | ctp_quad-d4-route3 (9ef8c1c), ctp_top-d4-final (9ef8c1c) |
| no control output unknown after reset | Icarus four-state run | pass (`make fourstate`, 508 cycles) | synthesized netlists (fc950fc) |
| static IR drop | 1.5% partition, 1.0% top | partition 0.14% (VSS) and 0.12% (VDD), top 0.11% (VSS and VDD), with ideal supplies on the top-metal pins (sign-off) | ctp_quad-d4-route3 (9ef8c1c), ctp_top-d4-final (9ef8c1c) |
| DRC, LVS, antennas | clean | partition pass; top pass, its DRC on the kit's main deck only (see below) | ctp_quad-d4-route3 (9ef8c1c), ctp_top-d4-final (9ef8c1c) |
| port-register skew | 0.5 ns with macros | partition pass; top pass | ctp_quad-d4-route3 (9ef8c1c), ctp_top-d4-final (9ef8c1c) |
| mutants caught | 85% of 30, 70% of 20 in control | pass on both levels | ctp_quad-d4-route3, ctp_top-d4-final (9ef8c1c) |
| coverage | 90% of lines and branches | pass on both levels, in CI on the top | ctp_quad-d4-route3, ctp_top-d4-final (9ef8c1c) |

The clock-path slew is not limited in the constraints, so it has no own check;
sign-off's own clock-slew check at the typical corner (150 ps) applies.

## Status

The partition `ctp_quad` is signed off: `signoff run` gives SIGNOFF PASS on
its final database (ctp_quad-d4-route3). The top `ctp_top` is not signed off:
its full `signoff run` gives SIGNOFF OPEN, with 29 checks passing and setup
missing by 0.105 ns on two endpoints (ctp_top-d4-final). What is open is listed in `signoff/pending` with its figure. The
RTL is frozen and the outline fixed (see `doc/plan.rst`, RTL freeze).

Closed:
- Specification, interface and review table (R1 to R11), the reference model,
  which `make model` checks across the 16-bit bin wrap for every ring depth
  from 4 to 12, and the full-size RTL of both levels.
- The top-level testbench: 12 runs, all passing in about 11 s, with directed
  runs for R1 to R6 and R9 and for resets.
- Both levels from RTL to GDS, each ending in rounds of a timing ECO on its
  routed database (two for the partition, three for the top), driven by
  sign-off's own parasitics; the assembled top
  GDS holds the four partitions.
- Full scan with eight chains a level, stitched in placement order, with a
  shift simulation through every chain on the final netlists.
- The partition's views written from its final database, one OpenROAD session
  a corner with sign-off's parasitics of that corner; the top's clock taps
  balance the partitions' insertion delay from those views.
- Antenna cells at every net that crosses the partition edge.
- Flat timing across both levels in both modes at both corners, and the
  partition's port budgets rebudgeted once from it.
- The project's own checks, each seen to fail on a bad input: floorplan and
  scan chains, flow constraints, utilization, channels, TopMetal2 spacing,
  four-state reset simulation, scan shift, flat timing. All pass on the final
  pair.
- RTL freeze, with the outline stated, and the one RTL change after it that
  the sign-off reports called for (the registered AXI read address).

Open (each with its figure in `signoff/pending`):
- Top setup, -0.105 ns on two endpoints from the trigger queue's read pointer
  to the event builder's output register (ctp_top-d4-final). The pointer fans
  out through seven `buf_1` and `buf_2` buffers. Each ECO round closes the
  worst path on its estimates, which read up to 0.6 ns better than the
  extraction on the top, and a neighbour whose nets were routed again misses
  instead: -0.408, -0.576, -0.111 and -0.105 ns after the flow and each round.

Checks left out, and why:
- The top's DRC runs the kit's main rules but not its extra rule decks
  (`decks.extra_rules = false`, as at a release of a design over 10,000
  cells): with them the top's DRC had not finished after 95 minutes. The
  partition's own sign-off runs the extra rules on the partition's GDS.
- The kit's stricter antenna deck has not been run on the top GDS.

Weaknesses:
- The top's stages before its ECO were placed and routed on the views of the
  partition's first ECO round; the top's ECO and sign-off use the views of the
  final partition. A clean `make signoff` builds every top stage on the final
  views.
- The taps leave the partitions' registers 0.36 to 0.67 ns later than the
  top's own (flat-timing-final); no tree buffer within 1,500 um was early
  enough for the outer partitions. Flat timing then shows hold misses of up to
  0.165 ns at the top's outputs, whose budgets there count from the mean of
  every register.
- The links reach the partitions up to 4.88 ns after the copy's mean clock in
  flat timing, over the partition's budget of 3.9 ns; they pass flat because
  the partition's input registers take the rest of the cycle.
- At the full hit rate, triggers closer than about 100 columns apart leave the
  later events of a burst empty and flagged overwritten (the plan, Readout
  request). The interface allows it.
- The partition's `rdo_ready` input is not captured in a boundary register,
  unlike its other ports, because a registered ready would repeat words.
- The kit's SRAM Liberty states the `A_DOUT` capacitance limit in farads under
  a pF unit; the flow reads corrected copies from `build/sram_views`.
- Mutants pass the bar on both levels, but some survive and want better tests.
  New bench cases caught four that had survived (a scan past the window
  start, the stretch counters kept through a core reset, a stuck bit of the
  hit store's idle counter, and `axi_awready` ignoring a pending write
  response). The partition's final run still lists three survivors: the link
  merge's write valid left unreset (it can only write entry 0 during reset,
  and entry 0 is always written again before it is read), the stretch counters
  left unreset (caught by the new core-reset case before the bench's later AXI
  changes, not in the final run), and one bit of the tank ring's read-slot mask
  inverted. The readout window start reloaded in every cycle
  survived at the top; it only changes together with a request, which never
  arrives during a scan. The first and the last were traced with monitors over
  the 12 bench runs, not proved.
- The reference model closes each event 512 bins after its window, so a
  legitimate late hit of a request held up by back-pressure would be reported
  as a mismatch. No current seed reaches it; another seed could.
- The cell count is 1.6 times the 84,000 of the specification at the smallest
  ring depth.
- The IR-drop figures feed each level over all its top-metal supply pins with
  ideal supplies; no bump or pad map has been given to sign-off as sources, so
  they understate the drop.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, registers, event format, resets and the outcome
  wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and tests.
- `runs/runs.rst`: the table of flow runs and a record of each run that decided something.
- `signoff/pending`: every sign-off item not met yet, with its figure.
- `tb/fourstate/README.rst`: the four-state reset simulation.

## Tools

The project needs the `signoff` command installed on the machine, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout with its Python module, and
the IHP SG13G2 kit in `$PDK_ROOT`.

## Building

| command | what it does |
|---|---|
| `make model` | builds the reference model's self-check and runs it across the bin wrap for every ring depth 4 to 12 |
| `make sim` | builds the top-level testbench and runs its 12 runs |
| `make fourstate` | the four-state reset simulation in Icarus on both synthesized netlists |
| `make ctp_quad-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-finish` | partition flow stages (ORFS, flow variant `base` in `build/ctp_quad`) |
| `make ctp_quad-eco` | the timing ECO on the routed partition in two rounds (three at the top), each from sign-off's parasitics of the round before: repair, reroute of the touched nets, final report and GDS (variants `eco1`, `eco2` and `eco`, the level's final result) |
| `make ctp_top-abstract-final` | the final partition's LEF and one Liberty view a corner, timed with sign-off's parasitics of that corner (`make ctp_top-abstract` writes them from the placed partition, as in CI) |
| `make ctp_top-synth` ... `-finish`, `ctp_top-eco` | top flow stages and the top's timing ECO (results in `build/ctp_top`) |
| `make scan-shift-ctp_quad`, `scan-shift-ctp_top` | scan shift simulation through every chain of the routed netlists |
| `make check-utilization`, `check-channels`, `check-tm2-ctp_quad`, `check-tm2-ctp_top` | the project's own target checks |
| `make flat-timing` | flat timing across both levels, four sessions (mode and corner), each with sign-off's extraction of its corner for the top and every copy; port groups against the partition's budgets at each copy, clock latency by place, reset assertion paths; fails on any miss |
| `make parasitics-correlation` | the flow's placement and global-route estimates and its own extraction against sign-off's extraction of the routed pair, by net class and layer, and the fitted layer RC |
| `make power-sources` | regenerates the supply feed points that sign-off's IR check uses (`signoff/*.sources.toml`) from the routed databases |
| `make cell-classes` | the final databases' placed cells by class (logic, flops, clock, repair buffers by cause, antenna cells) |
| `make early` | `signoff run --early` on both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on both, the own checks, and the hand-off views in `build/handoff` (about five hours on 4 threads) |
| `make handoff` | the hand-off views into `build/handoff`: assembled top GDS, partition LEF and Liberty per corner, netlists with and without scan, SPEF per level and corner and SDC per mode from sign-off, the partition's budgets as SDC and table, the flat timing reports, and a manifest |
| `make ci` | the test command: everything that CI runs |

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs `signoff run --only lock,design,bench` on both levels with mutants and
coverage on the top, `make model`, the partition flow through global placement
with scan stitching, `scripts/check_flow.tcl` (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies) and
`scripts/check_floorplan.tcl` (utilization, halos, pin sides, macro
orientation, scan chains, routing layers), the partition's utilization check,
the top's synthesis, `signoff run --early` on both levels and the four-state
simulation; every own check is also run once on a bad input that it must
reject. It takes about 11 minutes. `build/` is a link to a cache folder that
is not committed; every result is rebuilt from committed files.
