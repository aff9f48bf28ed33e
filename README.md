# Basalt-RSE

Basalt-RSE is the resubmit engine of one switch ingress pipe. The deparser
spills a packet that must pass the parser again. The engine keeps a SEC-DED
coded record of the packet's metadata under a handle and queues its 128-byte
header. It issues the header back into the parser ahead of front-panel
traffic, and restores the record into the parser's metadata vector when the
handle returns. The top, `rse_top`, holds intake, gather, dispatch along the
spine and the register port. The slice, `rse_slice`, is a hardened partition
with nine SRAMs, placed eight times (`u_slice0` to `u_slice7`), one per
parser group. Both levels are built on ASAP7 at 1.05 GHz against a
yield-approved cell list derived from the installed libraries.

**The design is not signed off.** Both levels pass their whole sign-off
runs: the slice `rse_slice` in slice-signoff-3 and the top `rse_top` in
top-signoff-3 (routed run 22), with static IR drop at 1.60% against the top's
2% share. Three of the project's own checks still miss: the cell census of
the routed top (hold buffers 12.82% of cell area against 7%), flat timing
across both levels (hold 13.7 ps short on the intake inputs), and the layout
flow's timer, which leaves the reset synchronizers' first flops untimed.
These items are listed in `signoff/pending` with their causes. The whole
runs were made on a build rebuilt in steps from the committed files; `make
signoff` from a clean checkout has not been run on this commit.

![The routed top: eight slices in two rows, the spine's M6 and M7 signal wiring between them, the west strip](doc/images/rse_top_routed.png)

## RTL freeze

The RTL is frozen at commit `f6f4861` ("Select the forwarded record in the
syndrome stage"), the last change to `rtl/` and `sim/`. From here on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit. The outline that the 62% slice utilization and the floorplan give:

| Item | Width | Height | Area |
|---|---|---|---|
| Die of `rse_top` | 821.664 um | 331.830 um | 272,653 um2 (2.48 to 1) |
| `rse_slice`, eight times, south row mirrored | 184.302 um | 130.680 um | 24,085 um2 |

## Targets

Figures are from the runs named, on the commit that adds this table; the
records are in `runs/`. Sign-off means the whole run of the sign-off command,
flow means the layout flow's own extracted timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.952 ns at SS, 5% OCV, 30 ps setup uncertainty, hold at FF | slice: setup +31.9 ps, hold +1.2 ps; top: setup +27.4 ps, hold +3.3 ps; flat across both levels: setup +17.2 ps, hold -13.7 ps at SS, **missed** (listed) | slice-signoff-3, top-signoff-3, flat timing on top-route-22 |
| Port budgets | dp 380 ps, pg 430 ps, rp 2.5 ns (slice pg 465 ps, bc and cfg 550 ps) | met in every mode at both corners | slice-signoff-3, top-signoff-3 |
| Intake rate | 100% | 100% | bench `workload` |
| Slice rate | 100% | 100% | bench `workload` |
| Rejoin latency | at most 6 cycles | 5 | bench `workload` |
| Removed cells | 0 per level | 0 at both levels, routed, clock tree and hold repair included | census, slice-route-3, top-route-22 |
| SLVT share | at most 35% | slice 6.41%, top 0% | census |
| Hold buffering | at most 7% of cell area | slice 5.99%; top 12.82%, **missed** (inputs count from the reference register's early arrival with no common-path credit) | census, top-route-22 |
| Gated flops | at least 95% | slice 99.58%, top 99.43% | census |
| Idle power | at most 15% of sustained, SS | slice 10.28% (worst of `u_slice0` to `u_slice7`), top 2.80% | idle-power script, top-route-22 |
| Static IR drop | 1.0% slice, 2.0% top, at SS | slice 0.62%; top 1.60% VDD, 1.51% VSS (fed from 2 x 8 um pads every 40 um on each M9 strap) | slice-signoff-3, top-signoff-3 |
| Coverage | 90% of lines and branches | slice 100% and 98.98%, top 99.21% and 98.70% | slice-signoff-3, top-signoff-3 |
| Mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 100%, top 93.3% and 100% | slice-signoff-3, top-signoff-3 |
| DRC, LVS | no error beyond a stock block's | both levels pass (DRC on sampled windows; ASAP7 LVS by tracing to cell pins) | slice-signoff-3, top-signoff-3 |
| Scan | 8 chains a slice, 8 top chains on `clk`, 1 on `reg_clk` | every chain flushed: slice 1,652 or 1,653 flops, top 842 or 843, `reg_clk` 90 | scan-sim script |
| Clock tree | | slice 241 ps mean insertion at SS, 32.5 ps skew at sign-off; top 626 ps mean (SS) to its registers, balanced to the slices' flops | clock-report script, sign-off |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface and registers (`interface.rst`), review table, integration notes, the project's own checks |
| `rtl/` | RTL: `common/` wrappers, `slice/`, `top/` |
| `sim/` | behavioural models of the SRAMs and the clock gate, for simulation |
| `tb/` | reference model and self-checking testbench (thirteen runs) |
| `model/` | protocol models of the handle lifecycle and the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | layout hooks and settings per level |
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

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesis, each level's layout flow through detailed
routing and the post-route repair, the floorplan and scan check, the early
sign-off run on each placed design, the flow-result check with the cell
census, and the equivalence proofs of the routed netlists, and ends with a
line `ci: N passed, N failed`. It took 26 minutes on 15 cores, the
function checks running beside the layout flow.

Other targets: `make bench` (all thirteen bench runs), `make model` (protocol
models, outside CI), `make signoff` (every level from a clean checkout to GDS,
then the whole sign-off of the slice and of the top and the project's own
checks, which Project checks describes), `make hold-table` (the top's hold
buffers by interface), `make handoff` (GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and SDC of both levels in `build/handoff`),
`make pictures` (the routed pictures in `doc/images`).

The sign-off command is the project's sign-off, and only its SIGNOFF PASS
signs a level off. Its verdict and the failing items of each whole run are
recorded in `runs/`.
