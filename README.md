# Basalt-RSE

Basalt-RSE is the resubmit engine of one switch ingress pipe. The deparser
spills a packet that must pass the parser again. The engine keeps a SEC-DED
coded record of the packet's metadata under a handle and queues its 128-byte
header. It issues the header back into the parser ahead of front-panel
traffic, and restores the record into the parser's metadata vector when the
handle returns. The top, `rse_top`, holds intake, gather, dispatch along the
spine and the register port. The slice, `rse_slice`, is a hardened partition
with nine SRAMs, placed eight times (`u_slice0` to `u_slice7`), one per
parser group. Both levels are built on ASAP7 against a yield-approved cell
list derived from the installed libraries, at 1.10 GHz (releases 2.2, 2.1
and 2.0) and at 1.05 GHz (release 1.2).

**Release 2.2 gives SIGNOFF PASS at both levels at 1.10 GHz from one
`make signoff` call: `make -j4 signoff SIGNOFF_ARGS=--record` in a fresh
clone of commit 580b63a with `build/` empty ended with exit 0 in 3 h 31
min, with SIGNOFF PASS for `rse_slice_1100_floor` (slice-floor-signoff-2)
and `rse_top_1100_floor` (top-floor-signoff-2) and every one of the
project's checks passed.** Release 2.2
mends the slice arbiter's rule by which the pass-over count returns to zero:
a spill cycle now keeps the count, so headers waiting behind credited
front-panel ports get one of every four issuable decisions even when spills
land in every second or third cycle (Interface, section Slice: header issue
and the parser slot). It is a functional ECO of 7 cells on release 2.1's
routed slice, four gates at the count's D pins and three hold buffers, with
every other cell, wire and clock-tree cell as release 2.1 left them; the
top's layout is release 2.1's, with the new slice's GDS and views
(Specification, section Queue floor ECO). Every figure that those two
runs wrote equals the one that the earlier working build of the same
layout recorded (slice-floor-signoff-1, top-floor-signoff-1), whose
`signoff run --release` at both levels gave SIGNOFF PASS with every
recorded figure within its bar (slice-floor-release-1,
top-floor-release-1). Setup is +22.1 ps in the slice, +17.1 ps at the top
and +18.7 ps in flat timing across both, as in release 2.1. The bench's
tests floor_slice and floor_top pass, and fail on release 2.1's arbiter.
Two targets of release 2.1 are still missed and listed in
`signoff/pending`: hold at FF at the top reads +3.55 ps against release
2.0's +3.65 ps, on an input path whose reference, the top registers' mean
clock arrival, moved 0.1 ps earlier at FF with the recovered flops' lighter
clock pins; and 42 scan flops of the top stay SLVT for hold, not for setup
(runs, Release 2.1). The sign-off's own limits stand as it states them: its
DRC deck ran on a sample of windows, ASAP7 has no LVS deck (metal and vias
are traced to the cell pins), and the SRAMs' timing and power are the kit's
typical-only models, so every figure through them is an estimate.

Release 2.1 stays buildable from the same checkout: `make
signoff-release-2.1` rebuilds release 2.0's layouts, recovers their leakage
and signs off `rse_slice_1100_recovered` and `rse_top_1100_recovered` with
the project's checks and the leakage report, as the builds of 00b0820 and
aa43642 did (SIGNOFF PASS at both levels, runs/release.rst, section Release
2.1). Release 2.0 (`make signoff-release-2.0`) and release 1.2 at 1.05 GHz
(`make signoff-release-1.2`, which rebuilds release 1.1's layout under the
SHA-256 of its DEFs in `eco/` and runs its ECO) stay buildable too, each
with its hand-off target. Release 1.2's flows and ECO stage left CI with
release 2.0; their configurations still run their lock, design and bench
checks there.

![The routed top of releases 2.0 to 2.2, whose wires are the same: eight slices in two rows, the spine's M6 and M7 signal wiring between them, the west strip](doc/images/rse_top_1100_routed.png)

## RTL freeze

The RTL is frozen at commit `f6f4861` ("Select the forwarded record in the
syndrome stage"), the last change to `rtl/` and `sim/`. From here on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit. Later releases change the RTL by patches, which make applies to
a copy under `build/`, so `rtl/` stays as frozen and still builds release
1.1: release 1.2 the slice's register block (`eco/`), release 2.2 the
arbiter's pass-over count (`eco/floor/`). Release 2.0 builds release 1.2's
patched copy at 0.909 ns and changes no RTL, and release 2.1 changes only
the threshold flavor of cells on release 2.0's routed layout. The outline
that the 62% slice utilization and the floorplan give, which releases 2.0
to 2.2 keep as given:

| Item | Width | Height | Area |
|---|---|---|---|
| Die of `rse_top` | 821.664 um | 331.830 um | 272,653 um2 (2.48 to 1) |
| `rse_slice`, eight times, south row mirrored | 184.302 um | 130.680 um | 24,085 um2 |

## Releases

| Release | Layout built at | Sign-off runs | Changes |
|---|---|---|---|
| 2.2 | b144768 (ECO stage), records at a6cca1e (slice) and 32d0092 (top); one `make signoff` from a fresh clone at 580b63a | slice-floor-signoff-1, top-floor-signoff-1, slice-floor-release-1, top-floor-release-1, slice-floor-signoff-2, top-floor-signoff-2: SIGNOFF PASS | the arbiter's pass-over count held in a spill cycle, so the queue floor of one in four issuable decisions holds under spills every second or third cycle; an ECO of 7 cells on release 2.1's slice (4 gates, 3 hold buffers), 16 nets rerouted, no start cell moved, removed or resized; the top's layout unchanged with the new slice's views and GDS |
| 2.1 | 00b0820, records at 67097e6 (slice) and 94fed49 (top), release runs from those, hand-off at 94fed49 | slice-recovered-signoff-1, top-recovered-signoff-1, slice-recovered-release-1, top-recovered-release-1: SIGNOFF PASS | leakage recovery of release 2.0: each logic cell outside the clock trees raised to the highest threshold that keeps 20 ps of setup (70 ps on the slice's port paths) and the hold floors, on release 2.0's routed databases; 4,969 cells of the slice and 18,755 of the top changed, none added, removed or moved, no wire changed; die standard-cell leakage at SS -49.4% |
| 2.0 | 51712a4, records at c78d929, release runs, hand-off and its check at 1c0a8cc | slice-1100-signoff-1, top-1100-signoff-1, slice-1100-release-1, top-1100-release-1: SIGNOFF PASS | release 1.2's design at 1.10 GHz (0.909 ns), both levels laid out again from RTL in the same outline and pins; the top's repairs may take SLVT; the slice's routed hold repair; the project's timing checks without the layout tool's joint-input term |
| 1.2 | a5800b9, records at dd4cab8, project checks at d64383d, hand-off at 469223c | slice-eco-signoff-1, top-eco-signoff-1, slice-eco-release-1, top-eco-release-1: SIGNOFF PASS | a write to `ERRORS` subtracts its fields from the counts, as an ECO of 343 cells on release 1.1's routed slice (none moved or removed); the top's layout unchanged, with the ECO slice's views and GDS; the hand-off SPEF is sign-off's extraction; the testbench race fixed |
| 1.1 | 4e83d8e, project checks, hand-off and release runs at 446a0d9 | slice-signoff-5, top-signoff-5, slice-release-2, top-release-2: SIGNOFF PASS | hand-off SDC per mode and corner that stands alone; the top's timing models with the scan arcs; pad currents and ungated trees measured again; the top's shared constraints in one file; `make -j` keeps the flow's steps in order. Layout unchanged, byte for byte |
| 1.0 | 0596fe3, records at a3dfd1f | slice-signoff-4, top-signoff-4, slice-release-1, top-release-1: SIGNOFF PASS | first release |

## Targets

Figures are from the runs named, on the working build of release 2.2 at
commit b144768's layout: `build/` started empty on this machine, `make`
rebuilt release 2.1's slice and top under their committed SHA-256, then ran
the ECO stage, the top's GDS and views and flat timing (`make
floor-flat-ready`), the whole sign-off of each level with `--record` and
the project's checks (`make grade-floor-checks`). One `make -j4 signoff`
call in a fresh clone of 580b63a with `build/` empty (slice-floor-signoff-2,
top-floor-signoff-2) gave the same figures: every figure that the sign-off
runs recorded, and the checks' census, idle power (8.09% and 2.03%), flat
timing (+18.7, +16.2 and +4.1 ps) and pad currents (2.35 mA average,
26.66 mA largest). The records are in `runs/` (Release 2.2 in `runs/release.rst` compares them with release 2.1's,
and `runs/floor.rst` holds the ECO's runs). Sign-off means the whole run of
the sign-off command.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.909 ns at SS, 5% OCV, 30 ps setup uncertainty, hold at FF; since release 2.1: setup at least +10 ps at each level and flat, hold at FF at or above release 2.0's (slice +1.1 ps, top +3.6 ps, flat +4.1 ps) | slice: setup +22.1 ps, hold +1.1 ps; top: setup +17.1 ps, hold +3.55 ps (missed, pending); flat across both levels: setup +18.7 ps, hold +16.2 ps at SS and +4.1 ps at FF | slice-floor-signoff-1, top-floor-signoff-1, flat timing |
| Queue floor | while headers wait, at least one of every four issuable decisions goes to a header, whatever the credits (Interface) | at most 3 issuable decisions in a row passed over and 25.0% to headers with every port credited every cycle and spills every second or third cycle, at slice 0 and at east-half slice 2; release 2.1's arbiter passed over 106, 52, 51 and 105 in a row | bench `reserve` in slice-floor-signoff-1; `make floor-bench-old-arbiter` |
| Frozen | release 2.1's slice: ports, pins, pin order, outline, placement, clock tree; release 2.1's top: all of its layout | slice: 7 cells added (4 gates, 3 hold buffers; goal at most 10), 16 nets rerouted (at most 20), none removed, moved or resized; top: nothing changed, every layer kept | `[frozen]` in both runs |
| Leakage | since release 2.1: standard cells of the die at SS at least 25% below release 2.0's, the top's own at most 0.60 mW | release 2.1's figures (die 4.70 to 2.38 mW, -49.4%; top 0.19 mW); release 2.2 adds 7 RVT cells to the slice, whose leakage in sign-off stays 1.481 mW | leakage report of release 2.1, slice-floor-signoff-1 |
| SLVT left | outside the clock trees, only where a path would fall below `M` | slice 963, top 218 (42 scan flops for hold, pending), as release 2.1; the ECO's cells are RVT | census |
| Port budgets | dp 380 ps, pg 430 ps, rp 2.5 ns (slice pg 465 ps, bc and cfg 550 ps), from the mean clock arrival, minimum 0 ps | met in every mode at every corner | slice-floor-signoff-1, top-floor-signoff-1 |
| Intake rate | 100% | 100% | bench `workload` at 0.909 ns |
| Slice rate | 100% | 100% | bench `workload` |
| Rejoin latency | at most 6 cycles | 5 | bench `workload` |
| Removed cells | 0 per level | 0 at both levels | census |
| SLVT share | at most 35% | slice 1.99%, top 0.38% | census |
| Hold buffering | at most 7% of cell area | slice 4.95%, top 3.68% | census |
| Gated flops | at least 95% | slice 99.58%, top 99.43% | census |
| Idle power | at most 15% of sustained, SS, both at 1.10 GHz | slice 8.09% (worst of `u_slice0` to `u_slice7`), top 2.03% | idle-power script |
| Static IR drop | 1.0% slice, 2.0% top, at SS, memory powers at 1.10 GHz | slice 0.54% VDD, 0.45% VSS; top 1.66% VDD, 1.57% VSS | slice-floor-signoff-1, top-floor-signoff-1 |
| Power at SS | | slice 57.2 mW (52.6 mW in its memories, typical-only models), die 485.6 mW | slice-floor-signoff-1, top-floor-signoff-1 |
| Coverage | 90% of lines and branches | slice 100% and 98.06%, top 99.22% and 98.31% | slice-floor-signoff-1, top-floor-signoff-1 |
| Mutants | 85% of 30, 70% of 20 in control | slice 96.7% and 100%, top 93.3% and 100% | slice-floor-signoff-1, top-floor-signoff-1 |
| DRC, LVS | no error beyond a stock block's | both levels pass (DRC on sampled windows; ASAP7 LVS by tracing to cell pins) | slice-floor-signoff-1, top-floor-signoff-1 |
| Scan | 8 chains a slice, 8 top chains on `clk`, 1 on `reg_clk` | every chain flushed: 64 slice chains and 9 top chains | scan-sim script |
| Clock tree | | slice 241.6 ps mean insertion at SS, 40.3 ps skew; top 622.5 ps mean (SS) to its registers, 22.0 ps skew; as release 2.1 | slice-floor-signoff-1, top-floor-signoff-1 |
| Hand-off pins | on the floorplan's edges and layers | slice 3,469 and top 18,473 signal pins on target; both LEF abstracts byte for byte release 2.1's | LEF pin script, hand-off manifest |
| Hand-off SDC | the project's slack to 0.1 ps | every endpoint of both levels, both modes, SS, TT and FF, within 0.01 ps on sign-off's parasitics; the top's copy with its core arrival 10 ps later was refused | hand-off constraints check |
| Timing models | the layout's slack at the ports to 2 ps | top within 1.8 ps per port group and per port, scan arcs included, as release 2.1 | model check |

Release 2.1's, 2.0's and 1.2's figures are in `runs/release.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface and registers (`interface.rst`), review table, integration notes, the project's own checks |
| `rtl/` | RTL: `common/` wrappers, `slice/`, `top/` |
| `sim/` | behavioural models of the SRAMs and the clock gate, for simulation |
| `tb/` | reference model and self-checking testbench (thirteen runs) |
| `eco/` | release 1.2: the RTL and bench patches, the ECO's cone, script and make stages, release 1.1's slice and top DEF digests and manifest; `eco/floor/` release 2.2: the arbiter and bench patches, the ECO's cone, script, make stages and bench targets, release 2.1's DEF digests |
| `model/` | protocol models of the handle lifecycle and the slice pipeline |
| `constraints/` | SDC by level and mode; `constraints/1100/` for the 1,100 MHz grade |
| `flow/` | layout hooks and settings per level; `flow/1100/` the grade's settings and make include, the leakage recovery stage of release 2.1 (`recover.tcl`, `recover.mk`), release 2.0's DEF digests and the manifests of releases 1.2 and 2.0 |
| `scripts/` | cell list, census, scan, floorplan and flow checks, CI driver |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `runs/` | run table and records |
| `tools/` | everything that names the design tools: see `tools/README.rst` |

## Building and testing

The project needs the sign-off command `signoff`, the design tools listed in
`tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, Verilator,
OpenSTA and KLayout. `build/` may be a link to a scratch folder.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks on every
configuration, with coverage and mutants on release 2.2's two;
synthesis, each level's layout flow of the grade through detailed routing
and the post-route repair, the floorplan and scan check, the early sign-off
run on each placed design, the flow-result check with the cell census, the
leakage recovery of both levels (the slice's beside the top's flow, the
top's after it, without the flat-timing gate between them, which the
release runs), release 2.2's ECO stage on the recovered slice with the
proof of its netlist against the mended RTL and the top's merged GDS and
views, and the equivalence proofs of the grade's routed netlists and of
both recovered netlists with release 1.2's patched RTL. It ends with
a line `ci: N passed, N failed`. It first checks
that `build/` has 15 GB free (`scripts/disk_free.sh`), since its build
folder reaches 9.1 GB with the recovery stages and a CI run on a full disk
had ended midway; one run at aa43642 found 7 GB free, failed that step and
ran out of space in later steps, while earlier release builds filled the
disk. In a
fresh clone with an empty HOME it gave 19 passed, 0 failed in 29 minutes on
15 cores at commit f466eb1, beside the release build's sign-off runs, and
again at 1c0a8cc and 18c89e5 (28 to 29 minutes); with the free-space step,
20 passed, 0 failed in 30 minutes at c2c498e, beside the sign-off of release
1.2, and in 29 minutes at 260d82a. With the recovery stages it gave 26
passed, 0 failed in 42 minutes at 475da34, beside the release 2.1 build's
sign-off runs and other runs on the same cores, 26 passed, 0 failed in
39 minutes at d2f39bd beside the top's whole sign-off run, and 26 passed,
0 failed in 35 minutes at aa43642 beside the first 35 minutes of `make -j4
signoff`, and again in 35 minutes at a781fb1 with nothing else running.
With release 2.2's steps it gave 31 passed, 0 failed in 68 minutes at
580b63a in a fresh clone with an empty HOME, beside `make -j4 handoff` on
another build for its first 10 minutes. Its longest chain
is the top's flow (18 to 22 minutes); the top's recovery and the recovered
netlists' proofs add about 3 minutes to it, and the slice's recovery runs
beside the top's flow. The proofs of the unrecovered netlists take under a
minute and stay. Release 1.2's flows
and its ECO stage no longer run in CI, since both grades do not fit in its time;
they stay in `make signoff-release-1.2`.

Other targets:

* `make signoff`: release 2.2 from a clean checkout: release 2.1's layouts
  as `make signoff-release-2.1` builds them, checked against release 2.1's
  DEF digests (`eco/floor/release_2.1.sha256`), the ECO stage on the slice
  in the flow variant `floor` (`build/1100/floor`) with the proof of its
  netlist, the top's GDS and views with the new slice's, flat timing, the
  whole sign-off of `rse_slice_1100_floor` and `rse_top_1100_floor`, and the
  project's own checks on release 2.2 (`make grade-floor-checks`).
  `SIGNOFF_ARGS=--record` or `--release` is passed to the sign-off command.
* `make handoff`: release 2.2's routed databases, GDS, LEF, Liberty at SS,
  TT and FF, netlist, sign-off's SPEF, a standalone SDC for each mode and
  corner of both levels, the census with its approved list, and
  `MANIFEST.tsv` with every file's size, SHA-256, commit and run and the
  files changed against release 2.0's hand-off, the last manifest that the
  repository keeps; `make grade-floor-handoff-check` checks its SDC against
  the project's constraints.
* Release 2.2's stages: `make floor-slice-ready`, `make floor-top-ready`,
  `make floor-flat-ready`, `make floor-bench` (every bench run and both
  floor tests on the mended sources), `make floor-bench-old-arbiter` (the
  floor tests and `reserve` must fail on release 2.1's arbiter), `make
  grade-floor-guard-fault` (a changed release 2.1 DEF refused), `make
  floor-picture`.
* `make signoff-release-2.1`: release 2.1 from a clean checkout: both levels of the
  grade to GDS in `build/1100` as release 2.0 built them, checked against
  release 2.0's DEF digests (`flow/1100/release_2.0.sha256`), the recovery
  stage on each level in the flow variant `recovered`
  (`build/1100/recovered`), flat timing after each, the whole sign-off of
  `rse_slice_1100_recovered` and `rse_top_1100_recovered`, the project's own
  checks on the recovered layout (`make grade-recover-checks`) and the
  leakage report (`make grade-recover-leakage`). Under `make -j4` it took
  115 minutes from an empty build at aa43642: 36 to the start of the top's
  sign-off run, 77 for that run and 2 for the checks and the leakage
  report, which run side by side.
  `SIGNOFF_ARGS=--record` or `--release` is
  passed to the sign-off command.
* `make handoff-release-2.1`: release 2.1's hand-off, with the files
  changed against release 2.0; `make grade-recover-handoff-check` checks
  its SDC against the project's constraints.
* Release 2.0: `make signoff-release-2.0`, `make handoff-release-2.0`, `make
  grade-handoff-check`; `make grade-recover-guard-fault` shows a changed
  release 2.0 DEF refused; `make grade-endpoint-diff` compares every
  endpoint of the slice alone and of the top with the slices' views against
  flat timing; `make recover-pictures` draws both releases by threshold.
* `make grade-TARGET` runs any target of the 1,050 MHz build in the grade's
  folder with its constraints and settings (`grade-slice-final`,
  `grade-top-final`, `grade-flat-timing` and so on); `make grade-pictures`
  draws the grade's routed levels into `doc/images`.
* `make release-top-guard` and `make release-top-guard-fault`: the rebuilt
  release top against release 1.1's committed SHA-256, and a changed DEF
  that must be refused.
* Release 1.2: `make signoff-release-1.2` (release 1.1's layout rebuilt,
  the ECO on its slice, the whole sign-off of `rse_slice_eco` and
  `rse_top_eco` and the project's checks on release 1.2), `make
  handoff-release-1.2`, `make eco-layout`, `make eco-final`, `make
  eco-views`, `make eco-top`, `make eco-equiv`, `make eco-guard-fault`,
  `make eco-checks`, `make eco-handoff-check`, `make eco-bench`, `make
  eco-bench-old-slice`, `make eco-picture`; `make signoff-release-1.1`
  signs off the layout that the ECO starts from.
* `make bench` (all thirteen bench runs), `make model` (protocol models,
  outside CI), `make lef-pins`, `make hold-table`, `make model-timing`,
  `make pad-currents`, `make pictures` (release 1.2's routed pictures).

The sign-off command is the project's sign-off, and only its SIGNOFF PASS
signs a level off. Its verdict and the failing items of each whole run are
recorded in `runs/`.
