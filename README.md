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

![ctp_top routed, run ctp_top-d4-route](runs/ctp_top-d4-route.png)

## Targets and measured results

Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps setup
uncertainty; hold is at every corner. Figures marked "sign-off" come from
`signoff run` on the routed layout (propagated clocks, parasitics extracted at
each corner); the others from the flow. Each figure names the run (records in
`runs/`) or bench run that made it.

| target | specification | measured | from |
|---|---|---|---|
| core clock, partition | 7.5 ns | setup -0.355 ns (5 endpoints), hold -0.179 ns at the rebudgeted inputs (sign-off) | ctp_quad-d4-route2 |
| core clock, top | 7.5 ns | setup -0.956 ns on the AXI read data, hold -0.097 ns (sign-off, timing checks only) | ctp_top-d4-signoff, variant run |
| placed timing, both levels | within 5% (-0.375 ns) | partition +0.062 ns, top -0.04 ns | ctp_quad-d4-place, ctp_top-d4-place-counters |
| flat timing across both levels | closes | func slow setup -1.15 ns (partition reset tree), hold -0.17 ns | flat-timing-first |
| trigger latency, stretched column to pin | at most 7 cycles | 6 cycles | bench `+test=workload` |
| stored hits per cycle per quadrant | 1.0 | 1.0 | bench `+test=workload` |
| columns per cycle | 1.0 | 1.0 | bench `+test=workload` |
| readout rate at half hit rate (R9) | 0.5 to 1 entry per cycle | 0.5 | bench `+test=workload` |
| cells as placed, in all | about 84,000 | 132,067 at D = 4 (4 x 26,212 and 27,219 at the top, routed) | ctp_quad-d4-route, ctp_top-d4-route |
| ring depth | 4 to 12, nearest 84,000 cells | D = 4, the smallest | ctp_quad-d8-place, ctp_quad-d4-place |
| partition utilization at the start of placement | 52% | 51.97% (`make check-utilization`) | ctp_quad-d4-route2 |
| partition outline | from the scan netlist at 52% | 1,420.32 x 873.18 um | ctp_quad-d4-route |
| die outline | strip about five times as long as tall | 5,850.72 x 1,281.42 um, 7,497,300 um2 (fixed at RTL freeze) | ctp_top-d4-route |
| channels between partitions | at most 40 um | 39.84 um (`make check-channels`) | ctp_top-d4-route |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no line over 5 um wide (`make check-tm2-ctp_top`) | ctp_top-d4-route |
| band cut over an event buffer (R8) | routable | 66% of tracks at slices 1 and 2, no overflow | ctp_top-d4-route |
| scan | 8 chains a level, flushed on the routed netlists | 8 of 561 to 562 flops (partition), 8 of 2,797 to 2,802 through the partitions (top), all pass | ctp_quad-d4-route, ctp_top-d4-route |
| no control output unknown after reset | Icarus four-state run | pass (`make fourstate`, 508 cycles) | synthesized netlists |
| static IR drop | 1.5% partition, 1.0% top | 0.13% partition, 0.17% top, with ideal supplies on the top-metal pins (sign-off) | ctp_quad-d4-route2, ctp_top-d4-signoff |
| DRC, LVS, antennas | clean | partition pass; top LVS and antennas pass, DRC not finished | ctp_quad-d4-route2, ctp_top-d4-signoff |
| mutants caught | 85% of 30, 70% of 20 in control | pass on both levels | sign-off `mutants` |
| coverage | 90% of lines and branches | pass on both levels, in CI on the top | sign-off `coverage` |

The clock-path slew is not limited in the constraints, so it has no own check;
sign-off's own clock-slew check at the typical corner (150 ps) applies.

## Status

The design is not signed off. Both levels are routed to GDS and have had a
full `signoff run` in both modes at every corner; what failed is listed in
`signoff/pending` with its figure. The RTL is frozen and the outline fixed
(see `doc/plan.rst`, RTL freeze).

Closed:
- Specification, interface and review table (R1 to R11), the reference model,
  which `make model` checks across the 16-bit bin wrap for every ring depth
  from 4 to 12, and the full-size RTL of both levels.
- The top-level testbench: 12 runs, all passing in about 11 s, with directed
  runs for R1 to R6 and R9 and for resets.
- Both levels through placement within 5% of the period, then clock tree,
  routing with no DRC violations, fill and GDS; the assembled top GDS holds
  the four partitions.
- Full scan with eight chains a level, stitched in placement order, with a
  shift simulation through every chain on the routed netlists.
- The partition's views written from its routed database, one OpenROAD session
  a corner; the top's clock taps balance the partitions' insertion delay from
  those views.
- Flat timing across both levels in both modes at both corners, and the
  partition's port budgets rebudgeted once from it.
- The project's own checks, each seen to fail on a bad input: floorplan and
  scan chains, flow constraints, utilization, channels, TopMetal2 spacing,
  four-state reset simulation, scan shift, flat timing.
- RTL freeze, with the outline stated.

Open (each with its figure in `signoff/pending`):
- Partition (ctp_quad-d4-route2): setup -0.355 ns in the link status, one net
  at 305 fF against 300 fF, and hold misses of up to 0.18 ns at the input
  registers, which come from the rebudget (the layout was repaired to the old
  early input delays).
- Top: setup -0.96 ns on the AXI read data (an RTL change to the read
  multiplexer, after freeze), hold -0.10 ns into the trigger queue, 12 clock
  nets at 16 loads (the flow now splits them; not yet routed), port-register
  skew 0.58 ns against 0.5 ns, and the top's DRC, which had not finished after
  95 minutes.
- Flat timing: the partitions' reset tree (a chain of `buf_1` fanout buffers)
  misses recovery by up to 1.15 ns; in shift the top's reset bound crossed both
  levels' bypasses (the bound is now 30 ns in shift; not run again).
- The tree is the tool's tree with moved taps, not a hand-built trunk along
  the band.
- At the full hit rate, triggers closer than about 100 columns apart leave the
  later events of a burst empty and flagged overwritten (the plan, Readout
  request). The interface allows it; it is listed as a weakness.
- The partition's `rdo_ready` input is not captured in a boundary register,
  unlike its other ports, because a registered ready would repeat words.
- The kit's SRAM Liberty states the `A_DOUT` capacitance limit in farads under
  a pF unit; the flow reads corrected copies from `build/sram_views`.
- Mutants pass the bar. Of the six that survived the last full runs, four are
  now caught by the bench (a scan past the window start, the stretch counters
  kept through a core reset, a stuck bit of the hit store's idle counter, and
  `axi_awready` ignoring a pending write response). Two still survive because
  they cannot be seen at the chip's ports: the link merge's write valid left
  unreset (it can only write entry 0 during reset, and entry 0 is always
  written again before it is read), and the readout window start reloaded in
  every cycle (it only changes together with a request, which never arrives
  during a scan). Both were traced with monitors over the 12 bench runs, not
  proved.
- The reference model closes each event 512 bins after its window, so a
  legitimate late hit of a request held up by back-pressure would be reported
  as a mismatch. No current seed reaches it; another seed could.
- The cell count is 1.6 times the 84,000 of the specification at the smallest
  ring depth.
- No antenna cells sit beside the partitions' inputs at the top; the sign-off
  antenna check passes, and the kit's stricter deck has not been run.
- The IR-drop figures feed each level over all its top-metal supply pins with
  ideal supplies; no bump or pad map has been given to sign-off as sources, so
  they understate the drop.
- The two levels were signed off on different builds: the top on the views of
  the first stitched partition (ctp_quad-d4-route), the partition on its second
  route (ctp_quad-d4-route2). The top built on the second partition (the
  variant run) has had only the timing checks. Flat timing used the first pair,
  with one nominal extraction at both corners.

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
| `make ctp_quad-eco` | the timing ECO on the routed partition: sign-off's parasitics, repair, reroute of the touched nets, final report and GDS (variant `eco`, the partition's final result) |
| `make ctp_top-abstract-final` | the final partition's LEF and one Liberty view a corner, timed with sign-off's parasitics of that corner (`make ctp_top-abstract` writes them from the placed partition, as in CI) |
| `make ctp_top-synth` ... `-finish`, `ctp_top-eco` | top flow stages and the top's timing ECO (results in `build/ctp_top`) |
| `make scan-shift-ctp_quad`, `scan-shift-ctp_top` | scan shift simulation through every chain of the routed netlists |
| `make check-utilization`, `check-channels`, `check-tm2-ctp_quad`, `check-tm2-ctp_top` | the project's own target checks |
| `make flat-timing` | flat timing across both levels, four sessions (mode and corner) |
| `make early` | `signoff run --early` on both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on both, the own checks, and the hand-off views in `build/handoff` (about two hours on 4 threads) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into `build/handoff` |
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
