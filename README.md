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

![ctp_top of release 1.2: the four partitions in a row above the band, run release-1.2 at commit 02eb3c3](runs/release-1.2.png)

## Targets and measured results

The figures are those of release 1.2 (see Release 1.2), built by `make
signoff` from a clean checkout of commit 02eb3c3 (run release-1.2); release
1.2 is a metal-only change of release 1.1, and every figure below equals 1.1's
(run release-1.1, commit 2576a33). Release 1.0's are in the record of run
release-1.0 and in Release 1.0 below. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 225 ps setup uncertainty; hold is at every
corner. Figures marked "sign-off" come from `signoff run --release` on the
routed layouts of that run (propagated clocks, parasitics extracted at each
corner); the others from the flow or the project's own scripts in that run,
unless another run is named. Records are in `runs/`. Release 1.3 (see
Release 1.3) changes only how each partition ranks the hits of a cycle for
the alignment; its sign-off, flat-timing and own-check figures are given
there, from its development build (run r1_3-alignment-eco).

| target | specification | measured | run (commit) |
|---|---|---|---|
| core clock, partition | 7.5 ns | setup +0.102 ns, hold +0.051 ns, every mode and corner (sign-off) | release-1.2 (02eb3c3) |
| core clock, top | 7.5 ns | setup +0.173 ns, hold +0.065 ns, every mode and corner (sign-off) | release-1.2 (02eb3c3) |
| placed timing, both levels | within 5% (-0.375 ns) | partition +0.09 ns, top -0.06 ns, after placement repair; release 1.1 keeps those placements and has no placement stage of its own | release-1.0 (34fb032) |
| flat timing across both levels | closes | setup +0.102 ns, hold +0.057 ns at worst over both modes and corners, with sign-off's extraction of each corner; no reset assertion path into a running clock; no misses (`make own-checks-r1_2`) | release-1.2 (02eb3c3) |
| partition registers against the top's | within 0.15 ns (closure target) | every copy within -0.063 to +0.098 ns of the top's mean register latency, at both corners and in both modes | release-1.2 (02eb3c3) |
| partition budgets in all four positions | every port group within budget | all 80 rows (five port groups, four copies, two modes, two corners) within budget | release-1.2 (02eb3c3) |
| trigger latency, stretched column to pin | at most 7 cycles | 6 cycles (sign-off bench, `+test=workload`) | release-1.2 (02eb3c3) |
| stored hits per cycle per quadrant | 1.0 | 1.0 (sign-off bench) | release-1.2 (02eb3c3) |
| columns per cycle | 1.0 | 1.0 (sign-off bench) | release-1.2 (02eb3c3) |
| readout rate at half hit rate (R9) | 0.5 to 1 entry per cycle | 0.5 (sign-off bench) | release-1.2 (02eb3c3) |
| readout held up (R12) | every hit of the window that the ring still holds (interface, Hit store and readout) | every hit stored before the request kept after a hold of 20,000 cycles, a hold past 512 writes flagged (`+test=delayed`); the R12 run fails on the 1.0 RTL (`make release-1.1-sim`, `release-1.1-r12-on-1.0`); the 1.2 bench keeps these runs (`release-1.2-sim`) | `.ci/run` (02eb3c3) |
| burst of four triggers at the full hit rate | every event keeps its hits (plan, Readout request) | down to adjacent columns with the reset window; 450 columns apart with the widest window (`make release-1.1-sim` and `release-1.2-sim`; about 100 columns in 1.0) | `.ci/run` (02eb3c3) |
| cells as placed, in all | about 84,000 | 142,547 at D = 4 (4 x 28,045 and 30,367 at the top, sign-off's placed count); release 1.0's by class in the plan, Placed count by class | release-1.2 (02eb3c3) |
| ring depth | 4 to 12, nearest 84,000 cells | D = 4, the smallest | ctp_quad-d8-place (1ad740b), ctp_quad-d4-place (256ad9e) |
| partition utilization at the start of placement | 52% | 52.94% for the 1.1 netlist in the release outline (`make own-checks-r1_2`); 51.97% for 1.0's, whose placement 1.1 keeps | release-1.2 (02eb3c3) |
| partition outline | from the scan netlist at 52% | 1,420.32 x 873.18 um, 1,240,195 um2 (sign-off goal at most 1,240,200), unchanged from 1.0 (sign-off's `frozen`) | release-1.2 (02eb3c3) |
| die outline | strip about five times as long as tall | 5,850.72 x 1,281.42 um, 7,497,230 um2 (sign-off goal at most 7,497,300), unchanged from 1.0 | release-1.2 (02eb3c3) |
| channels between partitions | at most 40 um | 39.84 um | release-1.2 (02eb3c3) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no line over 5 um wide (the top's straps are 4.9 um), both levels | release-1.2 (02eb3c3) |
| scan | 8 chains a level, flushed on the routed netlists | 8 of 565 to 582 flops (partition), 8 of 2,840 to 2,908 flops through the partitions, 515 to 580 of them at the top, with a top register beside every partition scan pin; all pass | release-1.2 (02eb3c3) |
| no control output unknown after reset | Icarus four-state run | pass (508 cycles) | release-1.2 (02eb3c3) |
| static IR drop | 1.5% partition, 1.0% top | partition 0.138% (VSS; VDD 0.125%), top 0.889% (VDD; VSS 0.832%), each fed at its stated supply entry (sign-off) | release-1.2 (02eb3c3) |
| DRC, LVS, antennas | clean | pass at both levels (sign-off, the top's DRC on the kit's main deck); the kit's extra rule decks on the top: 21 pSD.k markers in the base layers, and one extra deck did not finish (`signoff/pending`, see Release 1.2); the kit's stricter antenna deck: no mark at either level (release 1.1 had one partition gate at 200.3 against 200) | release-1.2 (02eb3c3) |
| port-register skew | 0.5 ns with macros | partition 0.311 ns; top 0.327 ns (sign-off) | release-1.2 (02eb3c3) |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% of 30, 95% of 20 in control; top 100% of 30, 95% of 20 in control (sign-off) | release-1.2 (02eb3c3) |
| coverage | 90% of lines and branches | partition 100% and 98.6%, top 99.8% and 98.8% (sign-off) | release-1.2 (02eb3c3) |

The clock-path slew is not limited in the constraints, so it has no own check;
sign-off's own clock-slew check at the typical corner (150 ps) applies
(partition 44.8 ps, top 56.0 ps, release-1.2).

## Release 1.0

Release 1.0 is commit 34fb032, and `make signoff-1.0` builds it on main. `make
signoff` from a fresh clone of that commit, with `build/` empty, rebuilt both levels from RTL to GDS, ran `signoff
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

## Release 1.1

Release 1.1 removes the two readout weaknesses of 1.0, which share one cause: a
partition latched its write pointer when a request arrived, and a request
waited for the previous request's fragments. In release 1.0 a request waited at
the top until the previous request's four fragments were complete, and a
partition took its write pointer when that request's scan started, as it
arrived. At the full hit rate, triggers closer than about 100 columns apart
left the later events of a burst empty and flagged overwritten, and a request
that left 7,936 or more cycles after its window was complete set *overwritten*
in its event trailer (bit 16, "any overwritten or a late request") instead of
keeping its hits. Its time base left IDLE as soon as run was high, and the
strip had 139,247 cells (flat-timing-phase). Each request now leaves the top as
soon as its window is complete, and each partition keeps a queue of four
requests, each with its own write pointer (interface, Hit store and readout;
plan, Readout request and Release 1.1 readout change). The change is made as a
functional ECO on the routed databases of release 1.0, which `make` still
builds from the unchanged sources; the RTL, model and bench change is the patch
`eco/release-1.1.patch`. Both levels are signed off (SIGNOFF PASS with
`--record` and then `--release`).

Release 1.1 is commit 2576a33, and `make signoff-1.1` builds it on main. `make
signoff` from a fresh clone of that commit, with `build/` empty, built release 1.0 at both levels as the start,
made the change on both levels with its timing rounds, signed off both 1.1
levels with the locked limits compared, ran every own check of the 1.1 pair
and the kit's stricter antenna deck, wrote the 1.1 hand-off views, and ended
with status 0 after 3 h 40 min on this machine (run release-1.1, with its
step times):

| level | verdict | checks |
|---|---|---|
| partition `ctp_quad` | SIGNOFF PASS | 31 passed with `--release`, `lock`, `frozen` and `record` among them; not applicable: rebuilt, levels, faults |
| top `ctp_top` | SIGNOFF PASS | 32 passed with `--release`, `lock`, `frozen`, `levels` and `record` among them; not applicable: rebuilt, faults |

Both reports state `release: true` with no check left unrun. Every final
database of the build, of release 1.0 and of each 1.1 step, equals byte for
byte the one that the earlier builds gave and signed off (md5 in run
release-1.1), so the figures
below are figures of the release, and `runs/signoff.csv` was left unchanged
by both records. Nothing is open in `signoff/pending`.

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
  from 4.0 to 4.9 um for the partitions' added power, adds one more delay
  stage ahead of its tree for the partitions' longer trees, and takes a round
  in shift mode between its two func rounds for the ports' shift hold
  (r1_1-eco-trials).
- Release 1.0 as the start: the release build of 1.1 (run release-1.1) gave
  the release-1.0 checksums of the record (`6f63411dac190f8f1b6d47d489abbc5b`
  for the partition's `eco/6_final.odb`, `53a3c21f125af17bca7bdcb4dff1c6c1`
  for the top's), as did two earlier clean clones (run r1_1-eco-trials),
  and then the signed-off 1.1 databases byte for byte (partition
  `d3d609b4c3b64ca7c4340d5c597a5ae5`, top
  `e2b55a97fe8d6a02e9d2c908780be8b6`).

ECO figures per level (`scripts/frozen_except.tcl` and the rounds' logs; fill
and antenna diodes not counted):

| level | cells added | start cells removed | resized | moved | nets routed again |
|---|---|---|---|---|---|
| ctp_quad (r1_1, 2cdb1b2) | 1,459 (927 by the copy) | 733 (42 registers) | 18 | 9 | 2,366 by the change; 380 and 24 by the two timing rounds; 3,153 in all (sign-off's count) |
| ctp_top (r1_1, 0469e3a) | 801 (375 by the copy, 28 fanout buffers, 1 delay stage, 5 gate buffers, 60 hold buffers) | 654 (66 registers) | 3 | 2 | 1,430 by the change; then 48, 82 and 103 touched nets in the three rounds, with 72, 69 and 133 unchanged nets whose wires crossed their new cells, and 7 and 11 more over the antenna diodes of rounds two and three; 2,173 in all (sign-off's count) |

Sign-off of 1.1 (`signoff run signoff/LEVEL_r1_1.toml`, `--record` into
`build/signoff/release-1.1/LEVEL_record`, then `--release`; run release-1.1,
the same figures as the working build's in r1_1-eco-trials):

| level | verdict | setup | hold | static IR | frozen |
|---|---|---|---|---|---|
| ctp_quad | SIGNOFF PASS, 30 checks with `--record`, 31 with `--release` | +0.102 ns | +0.051 ns | 0.125% VDD, 0.138% VSS (1.5% share) | pass, 733 removed and 9 moved start cells under `except` |
| ctp_top | SIGNOFF PASS, 31 checks with `--record`, 32 with `--release` | +0.173 ns | +0.065 ns | 0.889% VDD, 0.832% VSS (1.0% share; 0.993% in 1.0, before the wider straps) | pass, 654 removed and 2 moved start cells under `except` |

Own checks on the 1.1 pair (`make own-checks-r1_1`, `antenna-strict-r1_1`;
run release-1.1):
- Pass: scan shift of both levels (partition chains 565 to 582 flops, full
  chains 2,840 to 2,908), the top's chain order and its broken-chain test,
  utilization (52.94%), channels (39.84 um), TopMetal2 spacing at both levels,
  the settings' clear and its failing test, four-state (508 cycles), the
  clocked-spare tests of the scan count and of flat timing.
- Flat timing: no miss. Setup +0.102 ns and hold +0.057 ns at worst over
  both modes and corners, every partition budget met at every copy, and every
  copy's registers within -0.063 to +0.098 ns of the top's mean latency
  against the 0.15 ns target. The 1.1 partition's tree is about 0.05 ns longer
  at every copy, which had put `u_quad0` at +0.194 ns; the top's first round
  now adds one more delay stage ahead of its tree (plan, Release 1.1 readout
  change).
- The kit's stricter antenna deck on the 1.1 top GDS (22 min): 8 marks on the
  two gate fingers of one input, `fanout3682/A` (`sg13g2_buf_1`, net `net4026`)
  inside the partition, at a ratio of 200.3 against 200 on Metal4, Metal5,
  TopMetal1 and TopMetal2. Release 1.0's GDS had none there.

Also run in the release build: `make handoff-r1_1` (the hand-off views and
their manifest in `build/release-1.1/handoff`, 166 s). The bench runs of the
change (`release-1.1-sim`, `release-1.1-r12-on-1.0`,
`release-1.1-probe-test`) are in `make ci`, not in `make signoff`; `.ci/run`
on a clean clone of 2576a33 passed beside the release build.

What was not run for release 1.1, and why:
- The top's DRC runs the kit's main rules only (`decks.extra_rules =
  false`, as in 1.0). The partition's `--record` run ran the kit's extra
  rules as well and passed; its `--release` run leaves them out, as sign-off
  does at a release of over 10,000 cells.
- Flat timing has no typical corner and no crosstalk.
- `make parasitics-correlation` and `make cell-classes` were not run on the
  1.1 databases; the plan's placed count by class is release 1.0's.
- GDS files carry their write dates and were not compared between builds;
  the databases they are written from are equal.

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
- Sign-off's mutation run on the 1.1 top (control draw, 19 of 20 caught)
  leaves one survivor: the partition request queue's full guard held open
  (`request_write - request_read != REQUESTS` stuck at 1 in `u_quad3`). In
  the top it never acts: a partition's queue holds only requests whose scan
  has not started, and the trigger queue (four entries) frees an entry when
  that event's header leaves the event builder, which follows the trailer of
  the event before. A trigger therefore enters the queue only after every
  partition has begun the scan of the event four entries before it, and at
  most three requests wait when a new one arrives. The argument is backed by
  a bench assertion that every run checks at every copy (`BENCH_PROBES`): no
  request reaches a partition whose queue is full (at its own `REQUESTS`).
  Sign-off builds its bench without the probes, so the survivor stays in its
  report. The assertion fails on a trigger queue with one more entry (`make
  release-1.1-probe-test`, in CI: all four copies at cycle 33,335 of the
  `readout` run). The ring and readout runs reach three waiting requests at
  every copy, so the bound is met with no room.
- `flow/scripts/eco.tcl` gained steps that only release 1.1's settings reach
  (`ECO_COVERING_WIRES`, `ECO_ROUTE_END_ITER`, `ECO_PADDING`,
  `ECO_SETTLE_PASSES`, `ECO_ANTENNA_SESSION`, `ECO_MODE`, `ECO_TREE_PADS`), and two that run everywhere but act only where a
  round changed cells or where the incremental global route left a net with
  neither wire nor route; release 1.0's rounds ended with every net routed,
  so none acts there. The release build of 1.1 (run release-1.1) ran the
  script with all of them and gave release 1.0's checksums.
- A detailed route run a second time in one OpenROAD session reported shorts
  at places that moved cells had left, which a new session did not find
  (r1_1-eco-trials); the ECO rounds therefore route once. The top's rounds
  place and route their antenna diodes in a session of their own. The
  partition's antenna step still routes a second time in its session: its
  round one did so for 13 diodes and its sign-off passed (routing, DRC and
  LVS), while an earlier top round that did so left 19 open nets and a short.
- The top's last round stops settling on RSZ-0074 (a net whose global route
  misses one of its pins) and goes on with a warning (FLW-1031). That round
  had no setup miss to settle, and sign-off passed on its result.
- The model holds the time base in IDLE only for queued triggers; a run
  restarted within `post + 17` cycles of a lost trigger would differ from the
  RTL. No test does that.

## Release 1.3

Release 1.3 mends the alignment of the time base. In each cycle a partition
reports the bin of its newest accepted hit, and it ranked the cycle's hits by
their lateness against its own copy of the base, which is not aligned in
ALIGN. Where two hits of one cycle lay on either side of the point half the
bin range from that base, the older one won, and the base ended behind the
newer hit for the whole run, so the most prompt hits read as FUTURE. Each
partition now ranks two hits by the sign of the difference of their bins
(plan, Time base and alignment and Release 1.3 alignment change). The change
is the patch `eco/release-1.3.patch` on release 1.2's sources
(`ctp_link_status` and the bench), made as a functional ECO on the
partition's signed-off 1.2 database with the steps and settings of release
1.1's partition change. The top's RTL and layout are release 1.2's: its 1.3
database is the 1.2 one with the 1.3 partition views and GDS. `ID` still
reads `0x43545002`, since the register file is not touched.

The bench's `align` run now also presents two hits 20 bins apart on links 20
and 24 of one partition in the first cycle that counts for ALIGN, 10 bins
either side of the point half the bin range from the IDLE base, in both
orders, and checks by probe that the base follows the newer hit, that LATE
and FUTURE count as the newer hit's base gives, and that a grid hit at
lateness D triggers. On the 1.2 RTL it fails with the base 20 bins behind
(`make release-1.3-straddle-on-1.2`, in CI). `make release-1.3-sim` passes
12 of 12 runs.

Release 1.3 is signed off at both levels in its development build (run
r1_3-alignment-eco): the steps of `make signoff` run one after another on
main from the starts up, not yet as one `make signoff` from a clean checkout.
The starts (1.0, 1.1 and 1.2 of both levels) were rebuilt first and equal the
signed-off releases' databases byte for byte. The top's 1.3 database equals
its 1.2 database byte for byte; only its merged GDS differs, inside the four
partition copies.

| level | change | cells added, removed, resized, moved | nets routed again |
|---|---|---|---|
| ctp_quad | 64 changed registers (48 bits of `group_key_q`, 16 of `stat_bin`), their cones copied from the 1.3 netlist, then two timing rounds | 1,531 (1,306 by the copy, 223 repair buffers, 1 gate buffer, 1 hold buffer), 709, 0, 0 | 2,376 by the change, 361 by the first round, none by the second |
| ctp_top | none: the 1.2 database with the 1.3 partition views and GDS | 0, 0, 0, 0 | none |

Sign-off of 1.3 (`signoff run signoff/LEVEL_r1_3.toml`, `--record` into
`build/signoff/release-1.3/LEVEL_record`, then `--release`; run
r1_3-alignment-eco):

| level | verdict | setup | hold | static IR | frozen |
|---|---|---|---|---|---|
| ctp_quad | SIGNOFF PASS, 30 checks with `--record` (the kit's extra rule decks included), 31 with `--release` | +0.095 ns | +0.053 ns | 0.138% VSS, 0.125% VDD | pass, 709 removed start cells under `except` |
| ctp_top | SIGNOFF PASS, 32 checks with `--release` (`levels` on the 1.3 partition's run, `record` against the figures below) | +0.173 ns | +0.065 ns | 0.897% VDD, 0.840% VSS (1.0% share) | pass from the 1.1 database, as at 1.2, nothing under `except` |

The top's first `--record` run was started while the partition's was still
running, with `levels` left out and a `[frozen]` table that started from the
1.2 database. It wrote its figures but failed three checks: `frozen` (sign-off
takes no start that equals the final layout, and the 1.3 top database equals
the 1.2 one), `lvs` (no passed run of the partition yet) and `drc` (without
that run it checked inside the partition and marked 8,192 off-grid pin boxes
inside the kit's SRAM cell `RM_IHPSG13_1P_BLDRV`, which the 1.2 GDS holds too).
Its power and IR figures left out the partitions. The table now starts from
the 1.1 database, as release 1.2's does, and `--record --only
levels,power,ir` wrote those figures again once the partition had passed.
That run passed `levels`, `power` and `ir` (279.2 mW, against 277.0 mW at
1.2). The top's `--release` run, started after both, passed every check
(SIGNOFF PASS, 32 checks, DRC on the kit's main deck in 931 s).

Own checks on the 1.3 pair (`make own-checks-r1_3`, 852 s), all passing: scan
shift of both levels, the top's chain order and its broken-chain test,
utilization of the 1.3 netlist at its start (52.79%), channels, TopMetal2
spacing at both levels, the settings' clear and its failing test, four-state
on the final netlists (508 cycles), the clocked-spare tests, and flat timing
with no miss: setup +0.095 ns and hold +0.058 ns at worst over both modes and
corners (1.2: +0.102 and +0.057), every partition budget met at every copy
(80 rows), and every copy within -0.062 to +0.099 ns of the top's mean
latency. The kit's stricter antenna deck (`make antenna-strict-r1_3`, 1,623 s) marks
nothing on the 1.3 partition's GDS or on the top's. The mutation run on the 1.3 partition leaves the three
survivors of release 1.2 and no new one (93.3% of 30, 95% of 20 in control).

What was not run for release 1.3, and why:
- `make signoff` from a clean checkout: the build needs about 4 h 30 min
  (the starts alone took 2 h 57 min here), and it was not started.
- The top's DRC with the kit's extra rule decks (`make drc-extra-r1_3`): on
  the 1.2 top one of its decks did not finish in 5 h 8 min. The 1.3 top
  differs from the 1.2 top only inside the partition copies, and the
  partition's `--record` run passed the extra rule decks on the 1.3 partition
  GDS. Both rows of `ctp_top_r1_3_extra` stay open in `signoff/pending`.
- `make handoff-r1_3`, `make parasitics-correlation` and `make cell-classes`
  on the 1.3 build.

## Release 1.2

Release 1.2 is released at commit 02eb3c3: `make signoff` from a clean
checkout of that commit built it, with releases 1.0 and 1.1 as its starts,
and signed it off at both levels in 4 h 17 min (run release-1.2; its 1.2
databases equal those of the development build, run r1_2-metal-eco, byte for
byte).

Release 1.2 gives `ID` a revision field: it reads `0x43545002` (revision 2)
where releases 1.0 and 1.1 read `0x43545001`, so that software can tell which
readout it drives (interface, Registers). The same change clears the kit's
stricter antenna deck inside the partition, which marked one gate in 1.1, and
the top's DRC runs the kit's extra rule decks for the first time. It is made
as a metal-only ECO on the signed-off 1.1 databases of both levels, as if
their base-layer masks were made (plan, Release 1.2 metal-only change): no
cell is added, removed, moved or resized, and the gates the change needs are
spare cells that 1.1 placed. The RTL and bench change is the patch
`eco/release-1.2.patch` on release 1.1's sources; the 1.2 bench reads the new
ID wherever it reads ID and fails on the 1.1 RTL (`make
release-1.2-id-on-1.1`, in CI).

| level | change | spare cells used | layers changed | cells added, removed, resized, moved | nets routed again |
|---|---|---|---|---|---|
| ctp_quad | `net4026` reaches `fanout3682/A` through a Metal5 jump beside the gate, edited in place | none | Metal3, Via3, Metal4, Via4, Metal5 | 0, 0, 0, 0 | 1 (sign-off's count) |
| ctp_top | bit 0 of the read data loses the ID decode (`_17495_/B1` to a low tie), bit 1 gains it (spare NOR2 and inverter into `_17459_/A`); five nets routed again by the detailed router | `spare_ctp_top_1_5_nor2_1`, `spare_ctp_top_1_5_inv_1` and the cluster's low tie | Metal1 to Metal5, Via1 to Via4 | 0, 0, 0, 0 | 5 (sign-off's count) |

Sign-off's `frozen` starts from the 1.1 final database and keeps ports, pins,
pin order, outline, placement and base layers. Its `layers` key names the
layers held unchanged (in sign-off's sense, the layers on which no wire, via
or fill may change), so each 1.2 configuration lists every metal and cut layer
that its change does not use: Metal1, Via1, Metal2, Via2, TopVia1 and
TopMetal1 in the partition, TopVia1, TopMetal1, TopVia2 and TopMetal2 at the
top. No `except` is needed.

Sign-off in the release build (run release-1.2; the development build, run
r1_2-metal-eco, gave the same figures):

| level | verdict | setup | hold | static IR | frozen |
|---|---|---|---|---|---|
| ctp_quad | SIGNOFF PASS, 30 checks with `--record` (the kit's extra rule decks included), 31 with `--release` | +0.102 ns | +0.051 ns | 0.138% VSS | pass, nothing under `except` |
| ctp_top | SIGNOFF PASS, 31 checks with `--record` (`levels` on the 1.2 partition's run), 32 with `--release` | +0.173 ns | +0.065 ns | 0.889% VDD | pass, nothing under `except` |

Own checks on the 1.2 pair (`make own-checks-r1_2`, 19 min, and
`antenna-strict-r1_2`, 34 min; run release-1.2), all passing:
- Scan shift of both levels (partition chains 565 to 582 flops, full chains
  2,840 to 2,908), the top's chain order and its broken-chain test,
  utilization (52.94%, the 1.1 netlist's start), channels (39.84 um),
  TopMetal2 spacing at both levels, the settings' clear (553 inputs, 82 gates)
  and its failing test, the clocked-spare tests of the scan count and of flat
  timing.
- Four-state on the final netlists of both levels, so that the spare gates
  that the change took from their ties are simulated: pass, 508 cycles.
- Flat timing: no miss, and the same figures as release 1.1 (setup +0.102 ns,
  hold +0.057 ns, copies within -0.063 to +0.098 ns of the top's mean latency)
  but one reset-assertion hold figure, 0.914 to 0.915 ns.
- The kit's stricter antenna deck: no mark on the partition's GDS and none on
  the top's, which holds the four copies (release 1.1 had 8 marks at
  `fanout3682/A`). The target now fails on any mark.

The top's DRC with the kit's extra rule decks fails, and both of its items
are listed in `signoff/pending`. `make drc-extra-r1_2` runs it by sign-off
alone on the 1.2 top GDS (`signoff/ctp_top_r1_2_extra.toml`, `--only drc`,
patience 12), which runs each of the six extra decks flat on one KLayout
thread (run release-1.2):
- The main deck's three parts and extra decks 1, 2, 3 and 5 finished within
  40 minutes with no marker.
- Extra deck 0 finished after 4 h 38 min with 21 markers of pSD.k (minimum
  pSD area 0.25 um2). Each lies where two abutting `sg13g2_fill_1` on the last
  site of the top's rows 0 to 41 (the band's east end, x 5,845.4 um) join their
  pSD into an island of 0.22 um2. Such an island is a fault in the base layers
  of release 1.1, which 1.2 keeps: no metal change can mend it. The fix,
  leaving no pair of single fill cells on a row's last site, waits for a
  release with new base layers.
- Extra deck 4 (latch-up rules) had written nothing after 5 h 8 min, when it
  was ended (an earlier run was stopped after at least 100 minutes). That
  item's reason starts with 'tool:'. Its stand-in, the kit's own runner in deep
  mode (`make kit-drc-deep-r1_2`), finished every main-deck table with no
  marker of the design's own, but its extra-rule table had not finished after
  2 h 10 min either, so the latch-up rules are unchecked on the top.

The partition's `--record` run passes the extra rule decks (run release-1.2).
Details are in run release-1.2.

Also run: `make handoff-r1_2` (the hand-off views and their manifest in
`build/release-1.2/handoff`, 177 s, run release-1.2), `release-1.2-sim` (12
of 12 runs pass) and `release-1.2-id-on-1.1` (in `.ci/run`), and
`metal-eco-test` (run r1_2-metal-eco); the top's and the partition's changes,
run again with the committed scripts, wrote the same databases, and so did
the release build.

What was not run for release 1.2, or did not finish, and why:
- The kit's extra rule decks on the top: one of sign-off's extra decks, and
  the stand-in's extra-rule table, did not finish (above; `signoff/pending`).
  The partition's `--record` run ran the extra rule decks (pass, 1,764 s in
  run release-1.2); the top's own configuration leaves them to
  `ctp_top_r1_2_extra.toml`, as sign-off does at a release of over 10,000
  cells.
- `make kit-drc-deep-r1_2` as committed, with the off-grid checks left out:
  its first start, with them in, was stopped once the runner's own run had
  shown that the kit's SRAM cell alone gives those marks.
- `make parasitics-correlation` and `make cell-classes` on the 1.2 build.

The review of the change (R24 to R32 in `doc/design_review.rst`) found no
serious fault; the bench now reads ID in the first read after a register
reset and writes ID's complement (R24, R25), and the change script stops on
an antenna violation and searches 0.6 um for room (R29, R32).

Release 1.2 is the released design from commit 02eb3c3 on, and the targets
table above follows its release build (run release-1.2).

## Status

Release 1.3 is signed off at both levels in its development build (see
Release 1.3): the partition's alignment mend as a functional ECO on its
signed-off 1.2 database, and the 1.2 top with the new partition. `make
signoff` now builds release 1.3 from a clean checkout, but that build has not
been run yet. Release 1.2 (commit 02eb3c3, the ID change as a metal-only ECO
on the databases of release 1.1, see Release 1.2) is the last release built
and signed off from a clean checkout; `make signoff` builds it as the start
of 1.3 and holds its databases to that build's checksums. Release 1.1 (commit
2576a33, a functional ECO of the readout on the databases of release 1.0, see
Release 1.1) stays buildable from main with `make signoff-1.1`, and release
1.0 (commit 34fb032, see Release 1.0) with `make signoff-1.0`. The RTL of
release 1.0 is frozen and the outline fixed (see `doc/plan.rst`, RTL freeze);
later releases change it by patch. `signoff/pending` holds four rows, all of
the top's DRC with the kit's extra rule decks, which release sign-off leaves
out: at 1.2, 21 pSD.k markers in the base layers, which only a base-layer
release can fix, and a latch-up deck that did not finish (see Release 1.2);
at 1.3, the same base layers, and the decks not run (see Release 1.3).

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
- Release 1.3 is signed off in its development build only; no `make signoff`
  of it from a clean checkout has been run (see Release 1.3).
- The bench's straddle case covers one pair, 20 bins apart, in the first
  cycle that counts for ALIGN, in both link orders. Pairs at other gaps and
  places, three hits in one cycle, other partitions and pairs in the cycles
  after a first hit were checked on the 1.3 RTL by a probe that is not kept
  (run r1_3-alignment-eco), not by the bench.
- A hit presented in the last 9 cycles of ALIGN does not move the time base
  (interface, Time base and alignment).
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
- Mutant survivors in release 1.0 (for 1.1 see Release 1.1): two in the partition (the link merge's write valid and the stretch counters left unreset) and one at the top (a readout window start reloaded in every cycle) survive sign-off's mutation run. Each is argued equivalent and backed by a bench assertion that every run checks (`BENCH_PROBES`), not by a formal proof; the stretch-counter assertion measured exactly the 16 cycles it needs, with no margin. The bench killed the tank ring's read-slot mask mutant and two mutants of the late-request flag.
- The cell count is 1.7 times the 84,000 of the specification at the smallest
  ring depth; the plan, Placed count by class, breaks it down.
- The top's static IR drop is 0.889% against its 1.0% share in release 1.1
  (0.993% in 1.0, before the wider straps), with the supply entry that the
  integration note states, so a weaker chip grid at the strip's edges could
  exceed it.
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

Where sign-off cannot serve the design, the item stays open in
`signoff/pending` with a reason that starts with 'tool:', and the smallest own
check stands in. Two such rows are open: one of the kit's extra rule decks,
which sign-off runs flat on one thread, did not finish on the 1.2 top, and so
the decks were not run on the 1.3 top; the stand-in is `make
kit-drc-deep-r1_2`, the kit's own runner in deep mode, whose extra-rule table
did not finish either (see Release 1.2).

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
| `make signoff` | release 1.3 from a clean checkout: releases 1.0, 1.1 and 1.2 of both levels as the starts (the 1.1 and 1.2 databases held to the signed-off checksums by `release-1.1-checksums` and `release-1.2-checksums`), the partition's 1.3 change with its timing rounds and views, the 1.3 top on them, `signoff run` of both 1.3 levels (`--record` into `build/signoff/release-1.3/LEVEL_record`, then `--release` into `build/signoff/release-1.3/LEVEL`), `own-checks-r1_3`, `antenna-strict-r1_3` and `handoff-r1_3`; step times and the 1.3 checksums in `build/logs/signoff.times`; it fails at the end if any step failed (not yet run from a clean checkout, see Release 1.3) |
| `make signoff-1.1` | release 1.1 alone, as `make signoff` built it at commit 2576a33 (3 h 40 min in release-1.1) |
| `make release-1.2-checksums` | release 1.2 is built by `make signoff` as the start of 1.3, and this holds its two databases to those of the release build (run release-1.2); `signoff-r1_2-ctp_quad` and `signoff-r1_2-ctp_top` sign them off again, and `make signoff` at commit 02eb3c3 is release 1.2's own build (4 h 17 min) |
| `make signoff-1.0` | release 1.0 alone, as `make signoff` built it at commit 34fb032: both levels to GDS, `signoff run --record` on both, the own checks, and the hand-off views in `build/handoff` (3 h 49 min in release-1.0, at 4 threads for the partition and 8 for the top) |
| `make own-checks-r1_1`, `antenna-strict-r1_1`, `handoff-r1_1` | the own checks, the strict antenna deck and the hand-off views on the release 1.1 layouts, into `build/release-1.1` and `build/signoff/release-1.1`; the utilization check there places the 1.1 partition netlist to its start (`ctp_quad-r1_1-placement-start`) |
| `make handoff` | the hand-off views into `build/handoff`: assembled top GDS, partition LEF and Liberty per corner, netlists with and without scan, SPEF per level and corner and SDC per mode from sign-off, the partition's budgets as SDC and table, the flat timing reports, and a manifest |
| `make antenna-strict` | the kit's antenna deck in the stricter copy that counts a driver joined only through a higher metal, on a GDS (`ANTENNA_GDS`, the top's final GDS by default), with a summary in `build/antenna`; `antenna-strict-test` checks the summary on a one-item report and a cut-off one |
| `make release-1.1-source` | the sources of release 1.1: a copy of `rtl/`, `model/` and `tb/` under `build/release-1.1/src` with `eco/release-1.1.patch` applied |
| `make release-1.1-sim`, `release-1.1-mutants`, `release-1.1-r12-on-1.0`, `release-1.1-probe-test` | the 1.1 bench on the 1.1 RTL, the hand mutants of the change (`eco/mutants`), the R12 run on the 1.0 RTL, which must fail, and the request queue's full-guard probe, which must fail on a trigger queue with one more entry (`eco/probes`) |
| `make ctp_quad-r1_1-layout`, `ctp_top-r1_1-layout` | the functional ECO of release 1.1 on the level's release 1.0 database: synthesis (`-synth`), changed registers (`-points`), the change (`-fix`), the timing rounds (`-eco1`, at the top `-eco2` in shift mode, `-eco`) and the [frozen] table for sign-off (`-frozen`); `ctp_top-abstract-r1_1` writes the 1.1 partition views in between |
| `make release-1.2-source`, `release-1.2-sim`, `release-1.2-id-on-1.1` | the sources of release 1.2 (release 1.1's with `eco/release-1.2.patch`, under `build/release-1.2/src`), the 1.2 bench on them, and the 1.2 bench on the 1.1 RTL, which must fail on its ID reads |
| `make ctp_quad-r1_2`, `ctp_top-abstract-r1_2`, `ctp_top-r1_2-synth`, `ctp_top-r1_2` | the metal-only change of release 1.2 on the level's 1.1 database (`flow/scripts/metal_eco.tcl` with `flow/LEVEL/r1_2_change.tcl`), the 1.2 partition views one session a corner, and the 1.2 top netlist that sign-off's equivalence check reads; `metal-eco-test` shows the change script stopping on a jump without room and on a pin that holds another net |
| `make signoff-r1_2-ctp_quad`, `signoff-r1_2-ctp_top`, `own-checks-r1_2`, `antenna-strict-r1_2`, `handoff-r1_2` | sign-off, own checks (the four-state run on the final netlists), the strict antenna deck on both GDS files (failing on any mark) and the hand-off views of the 1.2 pair |
| `make drc-extra-r1_2` | the top's DRC with the kit's extra rule decks on the 1.2 top GDS, alone (`signoff/ctp_top_r1_2_extra.toml`, `--only drc`); did not finish (`signoff/pending`) |
| `make kit-drc-deep-r1_2`, `kit-drc-deep-test` | the stand-in for that row: the kit's own DRC runner in deep mode on the 1.2 top GDS, full deck without density and off-grid checks, failing on any marker (`scripts/kit_drc_deep.sh`); the test shows it failing on a Metal1 line of 0.10 um |
| `make release-1.3-source`, `release-1.3-sim`, `release-1.3-straddle-on-1.2` | the sources of release 1.3 (release 1.2's with `eco/release-1.3.patch`, under `build/release-1.3/src`), the 1.3 bench on them, and its straddle case on the 1.2 RTL, which must fail with the time base 20 bins behind the newer hit |
| `make ctp_quad-r1_3-layout`, `ctp_top-abstract-r1_3`, `ctp_top-r1_3` | the functional ECO of release 1.3 on the partition's 1.2 database: synthesis (`-synth`), changed registers (`-points`), the change (`-fix`), two timing rounds (`-eco1`, `-eco`) and the [frozen] table (`-frozen`); the 1.3 partition views one session a corner; the 1.2 top's final report and GDS steps on them |
| `make signoff-r1_3-ctp_quad`, `signoff-r1_3-ctp_top`, `own-checks-r1_3`, `antenna-strict-r1_3`, `handoff-r1_3`, `drc-extra-r1_3` | sign-off, own checks, the strict antenna deck, the hand-off views and the top's extra-rules DRC of the 1.3 pair |
| `make ci` | the test command: everything that CI runs |

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs `signoff run --only lock,design,bench` on both levels with mutants and
coverage on the top, `make model`, the partition flow through global placement
with scan stitching, `scripts/check_flow.tcl` (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies) and
`scripts/check_floorplan.tcl` (utilization, halos, pin sides, macro
orientation, scan chains, routing layers), the partition's utilization check,
the top's synthesis, `signoff run --early` on both levels, the four-state
simulation, and the benches of releases 1.1 to 1.3 with their runs on the
older RTL that must fail; every own check, the DRC stand-in included, is
also run once on a bad input that it must reject. It takes about 20 minutes
(25 steps in 950 s on a clean clone of 02eb3c3; the DRC stand-in's failing
test makes 26). `build/` is a link to a cache folder that
is not committed; every result is rebuilt from committed files.
