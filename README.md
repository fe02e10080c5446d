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

![ctp_top after placement, run ctp_top-d4-place](runs/ctp_top-d4-place.png)

## Targets and measured results

Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps setup
uncertainty, before the clock tree. Each figure names the run (records in
`runs/`) or bench run that made it and the commit it was made at.

| target | specification | measured | from |
|---|---|---|---|
| core clock | 7.5 ns | partition placed with +0.062 ns worst slack | ctp_quad-d4-place, 256ad9e |
| core clock at the top | 7.5 ns, within 5% (-0.375 ns) at placement | -0.01 ns | ctp_top-d4-place-counters, a050211 |
| trigger latency, stretched column to pin | at most 7 cycles | 6 cycles | bench `+test=workload`, f2129f6 |
| stored hits per cycle per quadrant | 1.0 | 1.0 | bench `+test=workload`, f2129f6 |
| columns per cycle | 1.0 | 1.0 | bench `+test=workload`, f2129f6 |
| readout rate at half hit rate (R9) | 0.5 to 1 entry per cycle | 0.5 | bench `+test=workload`, f2129f6 |
| cells as placed, in all | about 84,000 | 115,537 at D = 4 (4 x 23,224 and 22,641 at the top) | ctp_quad-d4-place, ctp_top-d4-place-counters |
| ring depth | 4 to 12, nearest 84,000 cells | D = 4 | ctp_quad-d8-place, ctp_quad-d4-place |
| partition utilization at the start of placement | 52% | 52.0% (54.0% after timing repair) | ctp_quad-d4-place |
| partition outline | from the scan netlist at 52% | 1,420.32 x 873.18 um | ctp_quad-d4-place |
| die outline | strip about five times as long as tall | 5,850.72 x 1,220.94 um | ctp_top-d4-place |
| channels between partitions | at most 40 um | 39.84 um | ctp_top-d4-place |
| band cut over an event buffer (R8) | routable | 96% of tracks at slice 1, 80% at slice 2 | ctp_top-d4-place |
| hold (fast corner) | no negative slack | +0.044 ns partition, +0.003 ns top | ctp_quad-d4-place, ctp_top-d4-place-counters |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | signoff `--only mutants`, ctp_top |
| coverage | 90% of lines and branches | passed | signoff `--only coverage`, ctp_top |
| static IR drop | 1.5% partition, 1.0% top | not run | |
| DRC, LVS, routing | clean | not run | |

## Status

The design is not signed off: no `signoff run` of all checks has been made
yet, because neither level is routed.

Closed:
- Specification, interface and review table (R1 to R11), the reference model,
  which `make model` checks across the 16-bit bin wrap for every ring depth
  from 4 to 12, and the full-size RTL of both levels.
- The top-level testbench: 12 runs, all passing in about 11 s, with directed
  runs for R1 to R6 and R9 and for resets. `signoff run --only
  lock,design,bench` passes on both levels, and coverage and mutants pass on
  the top.
- Both levels through placement at 7.5 ns within the target, on their designed
  floorplans; the ring depth set to 4 with its figures recorded.
- `signoff run --early` passes (lock, sdc, constrained, exceptions) on the
  placed partition and on the top's synthesized netlist.

Open:
- The band over slice 1's event buffer uses 96% of its tracks before the clock
  tree (R8). After the tree the global route ends with an overflow of 122
  tracks, 103 on Metal5, over the buffers of slices 1 and 2; with non-default
  rules on the clock nets it does not converge.
- The partition's views are written before its clock tree, so every figure
  that crosses a partition boundary is an estimate. `test_mode` is not buffered
  at the partition's input (0.55 pF in its view), and the SRAMs' Metal2 pins
  miss the routing tracks (628 pin-access warnings at the top).
- At the full hit rate, triggers closer than about 100 columns apart leave the
  later events of a burst empty and flagged overwritten (the plan, Readout
  request). The interface allows it; it is listed as a weakness.
- The partition's `rdo_ready` input is not captured in a boundary register,
  unlike its other ports, because a registered ready would repeat words.
- The kit's SRAM Liberty states the `A_DOUT` capacitance limit in farads under
  a pF unit; the flow reads corrected copies from `build/sram_views`, and the
  sign-off electrical check will need those pins listed as macro pins.
- Mutants pass the bar, but three survive and still want better tests: a high
  bit of the hit store's idle counter (markers after 4096 idle cycles), an AXI
  write address accepted while a write response is pending, and the readout
  window reloaded in every cycle.
- Scan stitching, clock trees, routing, GDS, views, flat timing, IR drop, the
  four-state simulation and the full sign-off are the next pass.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, registers, event format, resets and the outcome
  wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and tests.
- `runs/runs.rst`: the table of flow runs and a record of each run that decided something.

## Tools

The project needs the `signoff` command installed on the machine, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with read_slang,
Verilator 5, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building

| command | what it does |
|---|---|
| `make model` | builds the reference model's self-check and runs it across the bin wrap for every ring depth 4 to 12 |
| `make sim` | builds the top-level testbench and runs its 12 runs |
| `make ctp_quad-synth`, `-floorplan`, `-place` | partition flow stages (ORFS, results in `build/ctp_quad`) |
| `make ctp_top-synth`, `-floorplan`, `-place` | top flow stages (results in `build/ctp_top`) |
| `make early` | `signoff run --early` on both levels |
| `make signoff` | `signoff run` on both levels (the full sign-off; not yet reachable, see Status) |
| `make ci` | the test command: everything that CI runs |

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs `signoff run --only lock,design,bench` on both levels with mutants on
the top, `make model`, the partition flow through placement with
`scripts/check_flow.tcl` (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies) and `scripts/check_floorplan.tcl`
(utilization, halos, pin sides, macro orientation, scan flops, routing layers),
each also run once on a broken input that it must reject, the top's synthesis,
and `signoff run --early` on both levels. `build/` is a link to a cache folder
that is not committed; every result is rebuilt from committed files.
