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

**Both levels are signed off, as release 1.0.** One build of commit 0596fe3,
made by `make signoff` in a fresh clone with `build/` empty, gave SIGNOFF
PASS for the slice `rse_slice` (slice-signoff-4) and the top `rse_top`
(top-signoff-4, routed run 23), and then in `signoff run --release` at both
levels (slice-release-1, top-release-1). Every one of the project's own
checks passed on that build, the LEF pin check and flat timing's boundary
comparison, added in later commits, among them, and nothing is listed in
`signoff/pending`. `make handoff` wrote the hand-off views of that build
with a manifest (record Release 1.0 in `runs/`). The sign-off's own limits
stand as it states them: its DRC deck ran on a sample of windows (565 of
2,822 at the top), ASAP7 has no LVS deck (metal and vias are traced to the
cell pins), and the SRAMs' timing and power are the kit's typical-only
models, so every figure through them is an estimate.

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

Figures are from the runs named, on commit 0596fe3, built by `make signoff`
from a fresh clone with `build/` empty; the records are in `runs/`. Sign-off
means the whole run of the sign-off command, flow means the layout flow's own
extracted timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.952 ns at SS, 5% OCV, 30 ps setup uncertainty, hold at FF | slice: setup +32.6 ps, hold +2.7 ps; top: setup +50.6 ps, hold +5.1 ps; flat across both levels: setup +23.4 ps, hold +14.0 ps at SS and +3.2 ps at FF | slice-signoff-4, top-signoff-4, flat timing |
| Port budgets | dp 380 ps, pg 430 ps, rp 2.5 ns (slice pg 465 ps, bc and cfg 550 ps), from the mean clock arrival, minimum 0 ps | met in every mode at every corner | slice-signoff-4, top-signoff-4 |
| Intake rate | 100% | 100% | bench `workload` |
| Slice rate | 100% | 100% | bench `workload` |
| Rejoin latency | at most 6 cycles | 5 | bench `workload` |
| Removed cells | 0 per level | 0 at both levels, routed, clock tree and hold repair included | census |
| SLVT share | at most 35% | slice 2.21%, top 0% | census |
| Hold buffering | at most 7% of cell area | slice 5.10%, top 4.10% | census |
| Gated flops | at least 95% | slice 99.58%, top 99.43% | census |
| Idle power | at most 15% of sustained, SS | slice 7.92% (worst of `u_slice0` to `u_slice7`), top 3.04% | idle-power script |
| Static IR drop | 1.0% slice, 2.0% top, at SS | slice 0.74%; top 1.59% VDD, 1.50% VSS (fed from 2 x 8 um pads every 40 um on each M9 strap) | slice-signoff-4, top-signoff-4 |
| Power at SS | | slice 54.7 mW (50.2 mW in its memories, typical-only models), die 465.1 mW | slice-signoff-4, top-signoff-4 |
| Coverage | 90% of lines and branches | slice 100% and 98.98%, top 99.21% and 98.70% | slice-signoff-4, top-signoff-4 |
| Mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 100%, top 93.3% and 100% | slice-signoff-4, top-signoff-4 |
| DRC, LVS | no error beyond a stock block's | both levels pass (DRC on sampled windows; ASAP7 LVS by tracing to cell pins) | slice-signoff-4, top-signoff-4 |
| Scan | 8 chains a slice, 8 top chains on `clk`, 1 on `reg_clk` | every chain flushed: slice 1,652 or 1,653 flops, top 842 or 843, `reg_clk` 90 | scan-sim script |
| Clock tree | | slice 231.5 ps mean insertion at SS, 27.9 ps skew at sign-off; top 549.8 ps mean (SS) to its registers, balanced to the slices' flops, 22.9 ps skew | clock-report script, sign-off |
| Hand-off pins | on the floorplan's edges and layers | slice 3,469 and top 18,473 signal pins on target | LEF pin script |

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
line `ci: N passed, N failed`. In a fresh clone with an empty HOME at commit
53e5f5f it gave 14 passed, 0 failed in 26 minutes on 15 cores, the function
checks running beside the layout flow and the whole run beside a sign-off
run of the top.

Other targets: `make bench` (all thirteen bench runs), `make model` (protocol
models, outside CI), `make signoff` (every level from a clean checkout to GDS,
then the whole sign-off of the slice and of the top and the project's own
checks, which Project checks describes; 135 minutes from an empty build;
`SIGNOFF_ARGS=--record` or `--release` is passed to the sign-off command),
`make lef-pins` (the hand-off LEFs against the floorplan's pin sides),
`make hold-table` (the top's hold buffers by interface), `make handoff`
(routed databases, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and a
standalone SDC for each mode and corner of both levels, the cell census with the approved list it was judged
against, and `MANIFEST.tsv` with every file's size, SHA-256, commit and run,
in `build/handoff`), `make handoff-sdc-check` (the hand-off SDC against the
project's constraints on the hand-off layouts), `make pictures` (the routed pictures in `doc/images`,
generated files kept in the repository).

The sign-off command is the project's sign-off, and only its SIGNOFF PASS
signs a level off. Its verdict and the failing items of each whole run are
recorded in `runs/`.
