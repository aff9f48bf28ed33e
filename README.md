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
list derived from the installed libraries, at 1.10 GHz (release 2.0) and at
1.05 GHz (release 1.2).

**Both levels are signed off at 1.10 GHz, as release 2.0.** Release 2.0 is
release 1.2's design, with its RTL and function unchanged, laid out again
from RTL at a core clock period of 0.909 ns in the same outline, with the
top's ports, pin places and supply pads those of release 1.2 (Specification,
section The 1,100 MHz grade). One build of commit @BUILD@, made by `make -j4
signoff` in a fresh clone with `build/` empty, gave SIGNOFF PASS for
`rse_slice_1100` (slice-1100-signoff-1) and `rse_top_1100`
(top-1100-signoff-1), and then in `signoff run --release` at both levels
(slice-1100-release-1, top-1100-release-1). Every one of the project's own
checks passed on that build, and nothing is listed in `signoff/pending`.
`make handoff` wrote the hand-off views of that build with a manifest that
lists its differences against release 1.2 (record Release 2.0 in `runs/`).
The sign-off's own limits stand as it states them: its DRC deck ran on a
sample of windows, ASAP7 has no LVS deck (metal and vias are traced to the
cell pins), and the SRAMs' timing and power are the kit's typical-only
models, so every figure through them is an estimate.

Release 1.2 at 1.05 GHz stays buildable from the same checkout: `make
signoff-release-1.2` rebuilds release 1.1's layout, guarded by the SHA-256
of its slice and top DEFs in `eco/`, runs release 1.2's ECO on the slice and
signs off `rse_slice_eco` and `rse_top_eco` with the project's checks, and
`make handoff-release-1.2` writes its hand-off. Those flows and the ECO stage
left CI with this release; their configurations still run their lock,
design and bench checks there.

![The routed top of release 2.0: eight slices in two rows, the spine's M6 and M7 signal wiring between them, the west strip](doc/images/rse_top_1100_routed.png)

## RTL freeze

The RTL is frozen at commit `f6f4861` ("Select the forwarded record in the
syndrome stage"), the last change to `rtl/` and `sim/`. From here on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit. Release 1.2 changes the slice's register block by a patch in
`eco/`, which make applies to a copy under `build/`, so `rtl/` stays as
frozen and still builds release 1.1. Release 2.0 builds that patched copy
at 0.909 ns and changes no RTL. The outline that the 62% slice utilization
and the floorplan give, which release 2.0 keeps as given:

| Item | Width | Height | Area |
|---|---|---|---|
| Die of `rse_top` | 821.664 um | 331.830 um | 272,653 um2 (2.48 to 1) |
| `rse_slice`, eight times, south row mirrored | 184.302 um | 130.680 um | 24,085 um2 |

## Releases

| Release | Layout built at | Sign-off runs | Changes |
|---|---|---|---|
| 1.2 | a5800b9, records at dd4cab8, project checks at d64383d, hand-off at 469223c | slice-eco-signoff-1, top-eco-signoff-1, slice-eco-release-1, top-eco-release-1: SIGNOFF PASS | a write to `ERRORS` subtracts its fields from the counts, as an ECO of 343 cells on release 1.1's routed slice (none moved or removed); the top's layout unchanged, with the ECO slice's views and GDS; the hand-off SPEF is sign-off's extraction; the testbench race fixed |
| 1.1 | 4e83d8e, project checks, hand-off and release runs at 446a0d9 | slice-signoff-5, top-signoff-5, slice-release-2, top-release-2: SIGNOFF PASS | hand-off SDC per mode and corner that stands alone; the top's timing models with the scan arcs; pad currents and ungated trees measured again; the top's shared constraints in one file; `make -j` keeps the flow's steps in order. Layout unchanged, byte for byte |
| 1.0 | 0596fe3, records at a3dfd1f | slice-signoff-4, top-signoff-4, slice-release-1, top-release-1: SIGNOFF PASS | first release |

## Targets

Figures are from the runs named, on the release 1.2 build of commit
a5800b9, made by `make -j4 signoff` from a fresh clone with `build/` empty,
and the project's checks on that build at commit d64383d; the records are in
`runs/`. Sign-off means the whole run of the sign-off command, flow means the
layout flow's own extracted timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.952 ns at SS, 5% OCV, 30 ps setup uncertainty, hold at FF | slice: setup +31.3 ps, hold +2.7 ps; top: setup +50.4 ps, hold +5.1 ps; flat across both levels: setup +19.8 ps, hold +14.0 ps at SS and +3.2 ps at FF | slice-eco-signoff-1, top-eco-signoff-1, flat timing |
| Port budgets | dp 380 ps, pg 430 ps, rp 2.5 ns (slice pg 465 ps, bc and cfg 550 ps), from the mean clock arrival, minimum 0 ps | met in every mode at every corner | slice-eco-signoff-1, top-eco-signoff-1 |
| Intake rate | 100% | 100% | bench `workload` |
| Slice rate | 100% | 100% | bench `workload` |
| Rejoin latency | at most 6 cycles | 5 | bench `workload` |
| Removed cells | 0 per level | 0 at both levels, routed, clock tree and hold repair included | census |
| SLVT share | at most 35% | slice 2.19%, top 0% | census |
| Hold buffering | at most 7% of cell area | slice 5.08%, top 4.10% | census |
| Gated flops | at least 95% | slice 99.58%, top 99.43% | census |
| Idle power | at most 15% of sustained, SS | slice 7.93% (worst of `u_slice0` to `u_slice7`), top 3.04% | idle-power script |
| Static IR drop | 1.0% slice, 2.0% top, at SS | slice 0.74% VDD, 0.59% VSS; top 1.59% VDD, 1.50% VSS (fed from 2 x 8 um pads every 40 um on each M9 strap) | slice-eco-signoff-1, top-eco-signoff-1 |
| Power at SS | | slice 54.7 mW (50.2 mW in its memories, typical-only models), die 465.2 mW | slice-eco-signoff-1, top-eco-signoff-1 |
| Coverage | 90% of lines and branches | slice 100% and 98.06%, top 99.22% and 98.31% | slice-eco-signoff-1, top-eco-signoff-1 |
| Mutants | 85% of 30, 70% of 20 in control | slice 96.7% and 100%, top 93.3% and 100% | slice-eco-signoff-1, top-eco-signoff-1 |
| DRC, LVS | no error beyond a stock block's | both levels pass (DRC on sampled windows; ASAP7 LVS by tracing to cell pins) | slice-eco-signoff-1, top-eco-signoff-1 |
| Scan | 8 chains a slice, 8 top chains on `clk`, 1 on `reg_clk` | every chain flushed: slice 1,652 or 1,653 flops, top 842 or 843, `reg_clk` 90 | scan-sim script |
| Clock tree | | slice 231.0 ps mean insertion at SS, 27.9 ps skew at sign-off; top 562.7 ps mean (SS) to its registers at sign-off, balanced to the slices' flops, 22.9 ps skew | sign-off |
| Hand-off pins | on the floorplan's edges and layers | slice 3,469 and top 18,473 signal pins on target | LEF pin script |
| Hand-off SDC | the project's slack to 0.1 ps | every endpoint of both levels, both modes, SS, TT and FF, within 0.01 ps, on sign-off's parasitics | hand-off constraints check |
| Timing models | the layout's slack at the ports to 2 ps | top within 1.2 ps per port group and 1.8 ps per port, scan arcs included | model check |
| ECO of release 1.2 | goals of its configuration: at most 400 cells added, none removed or moved, 920 nets rerouted | 343 added, 0 removed, 0 moved, 639 rerouted; netlist equal to the patched RTL | slice-eco-signoff-1, equivalence |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface and registers (`interface.rst`), review table, integration notes, the project's own checks |
| `rtl/` | RTL: `common/` wrappers, `slice/`, `top/` |
| `sim/` | behavioural models of the SRAMs and the clock gate, for simulation |
| `tb/` | reference model and self-checking testbench (thirteen runs) |
| `eco/` | release 1.2: the RTL and bench patches, the ECO's cone, script and make stages, release 1.1's slice DEF digest and manifest |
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
census, and the equivalence proofs of the routed netlists; for release 1.2
the patched sources, the ECO stage on the rebuilt slice with its equivalence
proof, and the lock, design and bench checks of both ECO configurations. It
ends with a line `ci: N passed, N failed`. In a fresh clone with an empty
HOME at commit 4420cce it gave 19 passed, 0 failed in 23 minutes on 15
cores, beside the release run of the top.

Other targets: `make bench` (all thirteen bench runs), `make eco-bench`
(the patched bench of release 1.2, every run and both new tests alone),
`make eco-bench-old-slice` (the new tests must fail on the release slice),
`make model` (protocol models, outside CI), `make signoff` (every level from
a clean checkout to GDS, the ECO of release 1.2 included, then the whole
sign-off of both ECO configurations and the project's own checks, which
Project checks describes; 107 minutes from an empty build to the end of
both sign-off runs under `make -j4`, whose jobs keep the flows' steps in
order; `SIGNOFF_ARGS=--record` or
`--release` is passed to the sign-off command), `make signoff-release-1.1`
(release 1.1's configurations on the layout that the ECO starts from),
`make eco-layout`, `make eco-final`, `make eco-views` and `make eco-top` (the
ECO's stages), `make eco-equiv` (the ECO's netlist against the patched RTL),
`make eco-guard-fault` (a changed start DEF must be refused), `make
eco-checks` (the project's checks on release 1.2), `make eco-picture` (the
ECO's cells on the slice, in `doc/images`),
`make lef-pins` (the hand-off LEFs against the floorplan's pin sides),
`make hold-table` (the top's hold buffers by interface), `make handoff`
(release 1.2's routed databases, GDS, LEF, Liberty at SS, TT and FF,
netlist, sign-off's SPEF, and a standalone SDC for each mode and corner of
both levels, the cell census with the approved list it was judged against,
and `MANIFEST.tsv` with every file's size, SHA-256, commit and run and the
files changed against release 1.1, in `build/handoff`), `make
eco-handoff-check` (the hand-off SDC against the project's constraints on
the hand-off layouts), `make model-timing` (the top's timing models against its layout),
`make pad-currents` (each supply pad's current in the top's sign-off run),
`make pictures` (the routed pictures in `doc/images`, generated files kept in
the repository).

The sign-off command is the project's sign-off, and only its SIGNOFF PASS
signs a level off. Its verdict and the failing items of each whole run are
recorded in `runs/`.
