# Basalt-RSE

Basalt-RSE is the resubmit engine of one switch ingress pipe. The deparser
spills a packet that must pass the parser again; the engine keeps a SEC-DED
coded record of the packet's metadata under a handle, queues its 128-byte
header, issues the header back into the parser ahead of front-panel traffic,
and restores the record into the parser's metadata vector when the handle
returns. The top, `rse_top`, holds intake, gather, dispatch along the spine
and the register port. The slice, `rse_slice`, is a hardened partition with
nine SRAMs, placed eight times (`u_slice0` to `u_slice7`), one per parser
group. Both levels are built on ASAP7 at 1.05 GHz against a yield-approved
cell list derived from the installed libraries.

**The design is not signed off.** Both levels are routed with no router violation; flat timing
across the levels misses by 97.5 ps at SS. No whole sign-off run has been made yet, and the
open items are listed in `signoff/pending`.

![The placed slice, north-row view: header queue pairs, context store row, pins on the outer (north) and inner (south) edges](doc/images/rse_slice_placed.png)

## Targets

Figures are from the runs named, on the commit that adds this table; the
records are in `runs/`.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Clock | 0.952 ns at SS, 5% OCV, 30 ps setup uncertainty | slice: setup +26.2 ps, hold +1.4 ps (sign-off slack check); top routed: setup +35.1 ps, hold +5.0 ps at FF (flow); flat: -97.5 ps | slice-route-2, top run 11, flat timing |
| Intake rate | 100% | 100% | bench `workload` |
| Slice rate | 100% | 100% | bench `workload` |
| Rejoin latency | at most 6 cycles | 5 | bench `workload` |
| Removed cells | 0 per level | slice 0 (routed); top 0 (placed) | census, slice-route-2, top-place-1 |
| SLVT share | at most 35% | slice 8.96% (routed); top 0% (placed) | census |
| Hold buffering | at most 7% of cell area | slice 5.72% (routed); top 17.7% (routed, missed: inputs with 0 ps minimum delay need 30 to 40 ps at FF) | census, slice-route-2, top run 11 |
| Gated flops | at least 95% | slice 99.58% (routed); top 99.43% (synthesis) | census |
| Port budgets | dp 380 ps, pg 430 ps, rp 2.5 ns | slice side passes at 465 ps on pg; top not timed against slice views yet | slice-route-2 |
| Idle power | at most 15% of sustained | slice 13.4% (loaded copy u_slice5; 35.7% on u_slice0), top 4.0% | idle-power script |
| Static IR drop | 1.0% slice, 2.0% top, at SS | not measured yet | |
| Coverage | 90% lines and branches | passes at both levels | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | slice 25 of 30, top 23 of 30 before the bench's last changes, which catch 13 of the 16 survivors (not rerun) | sign-off mutants |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface and registers (`interface.rst`), review table, integration notes, the project's own checks |
| `rtl/` | RTL: `common/` wrappers, `slice/`, `top/` |
| `sim/` | behavioural models of the SRAMs and the clock gate, for simulation |
| `tb/` | reference model and self-checking testbench (twelve runs) |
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

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, synthesis, each level's layout flow as far as it goes, the floorplan
and scan check, the early sign-off run on each placed design, the flow-result
check and the equivalence proofs, and ends with a line `ci: N passed, N
failed`.

Other targets: `make bench` (all twelve bench runs), `make model` (protocol
models, outside CI), `make signoff` (every level from a clean checkout to GDS,
then the whole sign-off and the project's own checks), `make handoff`
(GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff`).
