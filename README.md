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

![ctp_top of release 1.0: the four partitions in a row above the band, run release-1.0 at commit 34fb032](runs/release-1.0.png)

## Targets and measured results

Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps setup
uncertainty; hold is at every corner. Figures marked "sign-off" come from
`signoff run --release` on the routed layouts of run release-1.0 (propagated
clocks, parasitics extracted at each corner); the others from the flow or the
project's own scripts in that run, unless another run is named. Records are in
`runs/`.

| target | specification | measured | run (commit) |
|---|---|---|---|
| core clock, partition | 7.5 ns | setup +0.121 ns, hold +0.066 ns, every mode and corner (sign-off) | release-1.0 (34fb032) |
| core clock, top | 7.5 ns | setup +0.182 ns, hold +0.019 ns, every mode and corner (sign-off) | release-1.0 (34fb032) |
| placed timing, both levels | within 5% (-0.375 ns) | partition +0.09 ns, top -0.06 ns, after placement repair | release-1.0 (34fb032) |
| flat timing across both levels | closes | setup +0.121 ns, hold +0.031 ns at worst over both modes and corners, with sign-off's extraction of each corner; no reset assertion path into a running clock; no misses (`make flat-timing`) | release-1.0 (34fb032) |
| partition registers against the top's | within 0.15 ns (closure target) | every copy within -0.023 to +0.146 ns of the top's mean register latency, at both corners and in both modes | release-1.0 (34fb032) |
| partition budgets in all four positions | every port group within budget | every port group within budget at every copy in both modes and at both corners | release-1.0 (34fb032) |
| trigger latency, stretched column to pin | at most 7 cycles | 6 cycles (sign-off bench, `+test=workload`) | release-1.0 (34fb032) |
| stored hits per cycle per quadrant | 1.0 | 1.0 (sign-off bench) | release-1.0 (34fb032) |
| columns per cycle | 1.0 | 1.0 (sign-off bench) | release-1.0 (34fb032) |
| readout rate at half hit rate (R9) | 0.5 to 1 entry per cycle | 0.5 (sign-off bench) | release-1.0 (34fb032) |
| cells as placed, in all | about 84,000 | 139,247 at D = 4 (4 x 27,258 and 30,215 at the top); by class in the plan, Placed count by class (`make cell-classes`) | release-1.0 (34fb032) |
| ring depth | 4 to 12, nearest 84,000 cells | D = 4, the smallest | ctp_quad-d8-place (1ad740b), ctp_quad-d4-place (256ad9e) |
| partition utilization at the start of placement | 52% | 51.97% (`make check-utilization`) | release-1.0 (34fb032) |
| partition outline | from the scan netlist at 52% | 1,420.32 x 873.18 um, 1,240,195 um2 (sign-off goal at most 1,240,200) | release-1.0 (34fb032) |
| die outline | strip about five times as long as tall | 5,850.72 x 1,281.42 um, 7,497,230 um2 (sign-off goal at most 7,497,300) | release-1.0 (34fb032) |
| channels between partitions | at most 40 um | 39.84 um (`make check-channels`) | release-1.0 (34fb032) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no line over 5 um wide, both levels (`make check-tm2-ctp_quad`, `check-tm2-ctp_top`) | release-1.0 (34fb032) |
| scan | 8 chains a level, flushed on the routed netlists | 8 of 561 to 562 flops (partition), 8 of 2,823 to 2,828 flops through the partitions, with a top register beside every partition scan pin (top), all pass (`make scan-shift-ctp_quad`, `scan-shift-ctp_top`) | release-1.0 (34fb032) |
| no control output unknown after reset | Icarus four-state run | pass (`make fourstate`, 508 cycles) | release-1.0 (34fb032) |
| static IR drop | 1.5% partition, 1.0% top | partition 0.137%, top 0.993%, each fed at its stated supply entry (sign-off) | release-1.0 (34fb032) |
| DRC, LVS, antennas | clean | partition pass; top pass, its DRC on the kit's main deck only (see Release 1.0) | release-1.0 (34fb032) |
| port-register skew | 0.5 ns with macros | partition 0.131 ns; top 0.338 ns (sign-off) | release-1.0 (34fb032) |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% of 30, 100% in control; top 100% of 30, 95% of 20 in control (sign-off) | release-1.0 (34fb032) |
| coverage | 90% of lines and branches | partition 100% and 98.4%, top 99.8% and 98.7% (sign-off) | release-1.0 (34fb032) |

The clock-path slew is not limited in the constraints, so it has no own check;
sign-off's own clock-slew check at the typical corner (150 ps) applies
(partition 44.8 ps, top 56.0 ps, release-1.0).

## Release 1.0

Release 1.0 is commit 34fb032. `make signoff` from a fresh clone of that
commit, with `build/` empty, rebuilt both levels from RTL to GDS, ran `signoff
run` on both levels, every own check and the hand-off views, and ended with
status 0 after 3 h 49 min on this machine (run release-1.0, with its step
times). `signoff run --release` on that build then gave:

| level | verdict | checks |
|---|---|---|
| partition `ctp_quad` | SIGNOFF PASS | 30 passed; not applicable: frozen, rebuilt, levels, faults |
| top `ctp_top` | SIGNOFF PASS | 31 passed, `lock`, `levels` and `record` among them; not applicable: frozen, rebuilt, faults |

Both reports state `release: true` with no check left unrun. The clean build
reproduced the working build (ctp_quad-d4-route3, ctp_top-d4-phase and
flat-timing-phase) exactly: byte-identical final databases and views, GDS
identical apart from header dates, the same flat timing and the same sign-off
figures, so `runs/signoff.csv` was left unchanged by the release's record.
Nothing is open in `signoff/pending`.

What was run for the release: the whole flow of both levels, sign-off of both
levels with every check (`--record`, then `--release`), the own checks (scan
shift through every chain of both routed netlists, the top's chain order and
its bad-input test, utilization, channels, TopMetal2 spacing at both levels,
the settings' clear and its bad-input test, the four-state reset simulation,
flat timing in both modes at both corners), the hand-off views, the layout
pictures and the cell classes. What was not run for the release, and why:

- The top's DRC runs the kit's main rules but not its extra rule decks
  (`decks.extra_rules = false`, as at a release of a design over 10,000
  cells): with them the top's DRC had not finished after 95 minutes
  (ctp_top-d4-signoff). The partition's sign-off runs the extra rules on the
  partition's GDS.
- The kit's stricter antenna deck (the copy that counts a driver joined only
  through a higher metal) was not part of the release run. It was run once by
  hand on an earlier top GDS (ctp_top-d4-resets): one net at a ratio of 202.2
  against 200. Since then `make antenna-strict` runs it, and on the release's
  top GDS it found no violation (31 min), and none on the partition's GDS.
- Flat timing has no typical corner and no crosstalk. Its reset assertion
  rows of the domain in reset are reported, not counted: what no reset clears
  there holds an arbitrary value afterwards, as after power-up, which the
  four-state run starts from.
- `make parasitics-correlation` was last run on an earlier pair
  (parasitics-correlation).
- CI (`make ci`) runs the short checks, not the full build.

## Release 1.1 (in progress)

Release 1.1 removes the two readout weaknesses of 1.0, which share one cause:
a partition latched its write pointer when a request arrived, and a request
waited for the previous request's fragments. Each request now leaves the top
as soon as its window is complete, and each partition keeps a queue of four
requests, each with its own write pointer (interface, Hit store and readout;
plan, Readout request and Release 1.1 readout change). The change is made as a
functional ECO on the routed databases of release 1.0, which `make` still
builds from the unchanged sources; the RTL, model and bench change is the patch
`eco/release-1.1.patch`. Its partition is signed off; its top is not yet.

Done:
- The specification, reviewed with worked cases before the RTL (design review,
  R15 to R23); the review's figures changed the burst bound with the widest
  window to 450 columns and added the time base's wait in IDLE (R19).
- The RTL of both levels, the model and the bench: `make release-1.1-sim` (12
  runs pass, with bursts in adjacent columns and at 450 columns), `make
  release-1.1-r12-on-1.0` (the R12 run fails on the release 1.0 RTL: a held
  request comes back flagged and empty, and hits stored after a request are
  returned), `make release-1.1-mutants` (13 hand mutants of the change, each
  caught by a run).
- The ECO flow of both levels (`make LEVEL-r1_1-layout`): resynthesis with the
  release's script, the changed registers from sign-off's equivalence points,
  the new cones copied register to register under the database's spelling of
  their names, the old ones swept, clock gates copied per group of four flops
  with a buffer each, new loads on ports taken through the ports' buffers,
  buffers on the new loads of `test_mode`'s tree (and, at the top, on every
  touched net over the fanout limit), scan and spare cells hooked up, touched
  nets routed incrementally with the flow's own antenna diodes, then the
  timing rounds of release 1.0 with the layer RC fitted to sign-off's
  extraction, each now estimating again after legalization and repairing
  again while setup misses. The top's change also widens its TopMetal2 straps
  from 4.0 to 4.9 um for the partitions' added power (r1_1-eco-trials).
- The partition: SIGNOFF PASS with `--record` and then with `--release`
  (31 checks; setup +0.102 ns, hold +0.051 ns; `frozen` passes with 733
  removed and 9 moved start cells under `except`). The change added 1,459
  cells in all (927 by the copy, the rest buffers, clock gates and spares),
  resized 18 start cells, removed 733 start cells (42 registers among them;
  fill and diodes not counted), and routed 2,366 nets again; its two timing rounds routed 380 and 24 nets again
  (r1_1-eco-trials). Two causes had to go first: legalization had put a
  round's buffer 181 um away across an SRAM while the round's estimate kept
  its old place (-2.439 ns at sign-off against -0.251 estimated), and the
  span's subtraction at the request ports, which the queue entries now leave
  to the scan's start (plan, Release 1.1 readout change).
- `make signoff` builds release 1.1 (release 1.0 as its start, the change,
  sign-off with `--record` and then `--release`, `own-checks-r1_1`,
  `antenna-strict-r1_1`, `handoff-r1_1`); `make signoff-1.0` builds release
  1.0 alone.

Open:
- The top on the signed-off partition's views is not signed off. Its change
  routes clean (with its fanout step on every touched net over eight
  loads), and its first timing round settles at +0.178 ns, but that round's
  detailed route has not ended clean in six tries: 6 to 14 violations stay
  among unchanged nets of the crowded south band, Metal2 shorts at cell pins
  and Metal5 shorts, through 64 passes, through routing the named nets again,
  with a site of padding on the round's cells, and with every signal and
  clock net around the violations routed again; the last tries kept the same
  8 Metal2 marks at four places (r1_1-eco-trials). The round stops on
  unrouted nets rather than write a layout with them. The marks sit at the
  cells that the round adds: a copy without its hold repair (whose worst
  endpoint is a scan input that sign-off does not time) kept only the 2 at
  the buffer it puts behind a slow gate. Next: those cells' pin access, and a
  hold repair limited to the endpoints that sign-off times. The top's static drop with the
  widened straps has not been measured in a full run.
- The own checks on the 1.1 pair (`make own-checks-r1_1`), the stricter
  antenna deck on the 1.1 top (`make antenna-strict-r1_1`), the hand-off
  views of 1.1 (`make handoff-r1_1`), and the clean-checkout `make signoff`
  of release 1.1 with its record.
- `flow/scripts/eco.tcl` gained settings that only release 1.1 sets
  (`ECO_GLOBAL_ROUTE_ARGS`, `ECO_ANTENNA_TCL`, `ECO_SETTLE_PASSES`), and now
  also routes again every net that the previous round's route report names;
  release 1.0's rounds started from clean routes, so their commands are
  unchanged. A rebuild of release 1.0 against its recorded checksums has not
  been run since.

Weaknesses found so far:
- The new partition netlist starts at 52.94% utilization in the release
  outline (`make check-utilization-r1_1`, r1_1-eco-trials), within the band
  of a point around the requested 52% but near its top.
- Verilator 5.046's life pass drops a store made in a loop inside a class
  method when a call follows in the loop body; the 1.1 bench builds with
  `-fno-life`, but sign-off builds the bench without it, so release 1.0's bench
  and model may have been checked more weakly than intended.
- The request ports of the 1.1 partition pass the queue's load select ahead
  of their registers (plan, Latency budget).
- Sign-off's mutation run on the 1.1 partition leaves three survivors: the two
  of release 1.0 and one new, `finish` held at 0 where it sets the truncated
  flag. No 1.1 scan can find 255 hits, since it reads only the entries stored
  from its window start to its request (the bench's truncation case), so the
  stop at 255 and the flag never act. The survivor is argued equivalent and
  backed by a bench assertion that every run checks, that no partition's scan
  reaches 255 hits (`BENCH_PROBES`), not by a formal proof; the assertion
  fails on an RTL whose scans start counting at 250 (r1_1-eco-trials).
- The model holds the time base in IDLE only for queued triggers; a run
  restarted within `post + 17` cycles of a lost trigger would differ from the
  RTL. No test does that.

## Status

Both levels are signed off, and released as 1.0 at commit 34fb032 (see
Release 1.0). The RTL is frozen and the outline fixed (see `doc/plan.rst`,
RTL freeze). Release 1.1 is not released: its partition is signed off, its
top not yet (see Release 1.1). `signoff/pending` is empty.

How the design got there:
- Specification, interface and review table (R1 to R14, and C1 to C11 for the
  clock structure), the reference model, which `make model` checks across the
  16-bit bin wrap for every ring depth from 4 to 12, and the full-size RTL of
  both levels.
- The top-level testbench: 12 runs, all passing in about 30 s, with directed
  runs for R1 to R6, R9, R12 (a request delayed past the write-time compare's
  reach, and held requests on every queue entry either side of the
  7,936-cycle threshold) and R13 (each reset alone at both register phases and
  three offsets in the core cycle, mid-traffic; the clear of what the other
  domain samples at the third edge; the register clock in reset; reads across
  a core reset), and for resets.
- Both levels from RTL to GDS, each ending in rounds of a timing ECO on its
  routed database (two for the partition, three for the top), driven by
  sign-off's own parasitics; the assembled top GDS holds the four partitions.
  Every top stage is built on the final partition's views.
- A partition clock trunk from the `clk` pin, padded so that each partition's
  registers meet the top's register latency (plan, Clock tree), reviewed
  before it was built (C1 to C11).
- The top's chains pass a top register on either side of every partition, so
  the partition's scan ports meet their budgets in flat timing.
- What one reset domain samples from the other is cleared through data inputs
  at a clock edge (plan, RTL freeze, third batch), the counters' copy of the
  register clock phase too (fourth change).
- The flow's layer RC fitted to sign-off's extraction (parasitics-correlation):
  the platform's values read long nets and clocks 2.3 to 2.7 times too slow.
- Timing-driven placement tried at the top and left off (ctp_top-d4-td-place).
- Flat timing across both levels in both modes at both corners, each with
  sign-off's extraction of that corner, with the partition budgets read at
  every copy and the reset assertion paths timed into every clock that keeps
  running.
- Static IR with the supply entry stated: both ends of every TopMetal2 strap
  and the edge straps at the top, the TopVia2 crossings in the partition
  (`make power-sources`).
- The project's own checks, each seen to fail on a bad input: floorplan and
  scan chains, the top's chain order, flow constraints, utilization, channels,
  TopMetal2 spacing, four-state reset simulation, scan shift, flat timing,
  the settings' clear.
- Hand-off views and integration notes (`make handoff`, `doc/integration.rst`).
- RTL freeze, with the outline stated, and the RTL changes after it with
  their reasons (plan, RTL freeze).

Weaknesses:
- In release 1.0, at the full hit rate, triggers closer than about 100 columns
  apart leave the later events of a burst empty and flagged overwritten, and a
  readout request held up 7,936 cycles or more after its window (for example
  by `evt_ready` held low) has its event flagged overwritten instead of keeping
  its hits (R12). Release 1.1 removes both (see above).
- In release 1.0 a run stopped and started again while a readout request was
  still waiting in the top could return that event empty and unflagged (R19),
  which release 1.1 also removes.
- The partition's `rdo_ready` input is not captured in a boundary register,
  unlike its other ports, because a registered ready would repeat words.
- The kit's SRAM Liberty states the `A_DOUT` capacitance limit in farads under
  a pF unit; the flow reads corrected copies from `build/sram_views`.
- Mutant survivors: two in the partition (the link merge's write valid and the stretch counters left unreset) and one at the top (a readout window start reloaded in every cycle) survive sign-off's mutation run. Each is argued equivalent and backed by a bench assertion that every run checks (`BENCH_PROBES`), not by a formal proof; the stretch-counter assertion measured exactly the 16 cycles it needs, with no margin. The bench killed the tank ring's read-slot mask mutant and two mutants of the late-request flag.
- The cell count is 1.7 times the 84,000 of the specification at the smallest
  ring depth; the plan, Placed count by class, breaks it down.
- The top's static IR drop is 0.993% against its 1.0% share, with the supply
  entry that the integration note states, so a weaker chip grid at the strip's
  edges would exceed it.
- The register settings clear at the third edge through data inputs whose
  other inputs still settle from the register interface's own asynchronous
  clear. `make check-settings-clear` shows by constant propagation through the
  final netlist that the gate reset alone sets each of those inputs (553
  flops, 82 clock gates open; release-1.0); it does not simulate the
  settling itself.
- The top's ECO buffers wide NAND and NOR gates on failing paths by rule
  (`ECO_GATE_SLEW`), because `repair_timing` left the trigger's cluster
  reduction 0.17 ns short after three rounds (ctp_top-d4-resets). A register
  stage in that reduction would remove the need, but adds a cycle.
- Release 1.0's partition ECO estimates touched nets with the platform's layer
  RC; it was built before the correlation. Release 1.1's rounds use the
  fitted values at both levels.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, registers, event format, resets and the outcome
  wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and tests.
- `doc/integration.rst`: what chip integration needs: outline, pins, budgets,
  clock entry and insertion delay, resets, scan, supply entry, layers and the
  hand-off views.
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
| `make sim` | builds the top-level testbench and runs its 12 runs (about 23 s) |
| `make fourstate` | the four-state reset simulation in Icarus on both synthesized netlists |
| `make ctp_quad-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-finish` | partition flow stages (ORFS, flow variant `base` in `build/ctp_quad`) |
| `make ctp_quad-eco` | the timing ECO on the routed partition in two rounds (three at the top), each from sign-off's parasitics of the round before: repair, reroute of the touched nets, final report and GDS (variants `eco1`, `eco2` and `eco`, the level's final result) |
| `make ctp_top-abstract-final` | the final partition's LEF and one Liberty view a corner, timed with sign-off's parasitics of that corner (`make ctp_top-abstract` writes them from the placed partition, as in CI) |
| `make ctp_top-synth` ... `-finish`, `ctp_top-eco` | top flow stages and the top's timing ECO (results in `build/ctp_top`) |
| `make scan-shift-ctp_quad`, `scan-shift-ctp_top` | scan shift simulation through every chain of the routed netlists |
| `make check-utilization`, `check-channels`, `check-tm2-ctp_quad`, `check-tm2-ctp_top` | the project's own target checks |
| `make check-settings-clear` | with the register reset's gate stage held low, every register setting's data input is its reset value and every clock gate ahead of the settings is open, by constant propagation through the top's final netlist (`check-settings-clear-test` holds the core reset's stage instead, which must fail) |
| `make flat-timing` | flat timing across both levels, four sessions (mode and corner), each with sign-off's extraction of its corner for the top and every copy; port groups against the partition's budgets at each copy, clock latency by place, reset assertion paths; fails on any miss |
| `make parasitics-correlation` | the flow's placement and global-route estimates and its own extraction against sign-off's extraction of the routed pair, by net class and layer, and the fitted layer RC |
| `make power-sources` | regenerates the supply feed points that sign-off's IR check uses (`signoff/*.sources.toml`) from the routed databases |
| `make cell-classes` | the final databases' placed cells by class (logic, flops, clock, repair buffers by cause, antenna cells) |
| `make pictures` | the layout picture of each level's final database (`build/pictures`), written by the OpenROAD viewer offscreen; fails if a picture is not written |
| `make early` | `signoff run --early` on both levels |
| `make signoff` | release 1.1 from a clean checkout: both levels of release 1.0 to GDS as the start, the change of both levels with its timing rounds, the 1.1 partition views, `signoff run` of both 1.1 levels (`--record` into `build/signoff/release-1.1/LEVEL_record`, then `--release` into `build/signoff/release-1.1/LEVEL`), `own-checks-r1_1`, `antenna-strict-r1_1` and `handoff-r1_1`; step times in `build/logs/signoff.times`; it fails at the end if any step failed (not yet run from a clean checkout) |
| `make signoff-1.0` | release 1.0 alone, as `make signoff` built it at commit 34fb032: both levels to GDS, `signoff run --record` on both, the own checks, and the hand-off views in `build/handoff` (3 h 49 min in release-1.0, at 4 threads for the partition and 8 for the top) |
| `make own-checks-r1_1`, `antenna-strict-r1_1`, `handoff-r1_1` | the own checks, the strict antenna deck and the hand-off views on the release 1.1 layouts, into `build/release-1.1` and `build/signoff/release-1.1`; the utilization check there places the 1.1 partition netlist to its start (`ctp_quad-r1_1-placement-start`) |
| `make handoff` | the hand-off views into `build/handoff`: assembled top GDS, partition LEF and Liberty per corner, netlists with and without scan, SPEF per level and corner and SDC per mode from sign-off, the partition's budgets as SDC and table, the flat timing reports, and a manifest |
| `make antenna-strict` | the kit's antenna deck in the stricter copy that counts a driver joined only through a higher metal, on a GDS (`ANTENNA_GDS`, the top's final GDS by default), with a summary in `build/antenna`; `antenna-strict-test` checks the summary on a one-item report and a cut-off one |
| `make release-1.1-source` | the sources of release 1.1: a copy of `rtl/`, `model/` and `tb/` under `build/release-1.1/src` with `eco/release-1.1.patch` applied |
| `make release-1.1-sim`, `release-1.1-mutants`, `release-1.1-r12-on-1.0` | the 1.1 bench on the 1.1 RTL, the hand mutants of the change (`eco/mutants`), and the R12 run on the 1.0 RTL, which must fail |
| `make ctp_quad-r1_1-layout`, `ctp_top-r1_1-layout` | the functional ECO of release 1.1 on the level's release 1.0 database: synthesis (`-synth`), changed registers (`-points`), the change (`-fix`), two timing rounds (`-eco1`, `-eco`) and the [frozen] table for sign-off (`-frozen`); `ctp_top-abstract-r1_1` writes the 1.1 partition views in between |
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
reject. It takes about 16 minutes. `build/` is a link to a cache folder that
is not committed; every result is rebuilt from committed files.
