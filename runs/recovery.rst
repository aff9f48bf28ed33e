Leakage recovery of the 1,100 MHz grade
=======================================

Runs recovery-1 to recovery-4 ran the threshold-recovery stage
(``flow/1100/recover.tcl``) on release 2.0's routed slice and top, read
from the release build of 51712a4 or from the working build, whose release
2.0 DEFs have the same SHA-256. Each run reads the level's routed database
and its flow extraction, times at SS and FF in functional and scan shift
mode, and writes a new database in a folder of its own. recovery-1 to
recovery-3 were started by hand with the script as it then stood, with
release 2.0's slice views at the top. recovery-4 is ``make
grade-recover-ready`` and the checks after it, with the script and settings
of commit 00b0820, from which the release build was made, and the recovered
slice's views at the top.
Figures are the stage's own, on the flow's extraction, with four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice: cells changed, SLVT left
     - Top: cells changed, SLVT left
     - What it decided
   * - recovery-1
     - 5,318, 904
     - 18,111, 712
     - whole batches fell back to single tries on losses of a few
       hundredths of a picosecond through no swapped cell
   * - recovery-2
     - 4,961, 962
     - 17,677, 1,031 (866 for hold)
     - margin of 70 ps on the slice's port paths, drift of 0.5 ps taken
   * - recovery-3
     - 4,961, 962
     - 17,677, 1,031 (866 for hold)
     - a hold path blames only its registers; the same result
   * - recovery-4
     - 4,969, 963
     - 18,755, 218 (42 for hold)
     - hold floors from release 2.0's sign-off worst: the release's settings
   * - recovery-5 (probe)
     - \-
     - 18,915, 176 (none for hold)
     - the top's floor at its worst as routed: sign-off hold at FF +3.534 ps
   * - recovery-6 (probe)
     - \-
     - 16,824, 1,666 (1,524 flops kept)
     - the top's registers kept at their flavor: sign-off hold +3.646 ps
   * - recovery-7 (probe)
     - 84 more, 961
     - 379 more, 206
     - a second pass on recovery-4's layouts: the batch order leaves less
       than 1% of the die's leakage

recovery-1: the stage as first written
--------------------------------------

With a margin of 20 ps everywhere and a hold floor of the level's worst as
routed plus 3 ps, a batch whose failing path held no cell of the batch went
back whole and its cells were tried one at a time. On the top that happened
in 17 of 48 batches of the step to RVT, 15,174 single tries, 207 s of the
step. The failures were port paths into ``u_arbiter``'s credit registers
and scan hops such as ``u_regs.g_profile[0].word2[14]``'s SI, which lost
0.01 to 0.1 ps through the lighter input pins of swapped cells elsewhere on
their driver or clock leaf::

  recover: no cell of the batch on hold 6.989929 func_ff,u_regs.g_profile[0].word2[14]$_SDFF_PP0_/SI

The stage now takes a loss of up to 0.5 ps on a path through no swapped
cell as drift, never below the level's worst hold as routed.

recovery-2: the margin from the endpoint measurement
----------------------------------------------------

``make grade-endpoint-diff`` on release 2.0 (Specification, section Leakage
recovery) found the slice alone and flat within 0.022 ps on every path that a
slice register launches, but up to 57.5 ps apart on paths from the slice's
ports. The slice's paths from its inputs and to its outputs keep 70 ps
since this run; 69 endpoints of the slice were already below 70 ps as
routed and may not lose slack. The clock port is not one of those inputs.

On the top, 866 SLVT cells stayed for hold, 862 of them SDFHx1 scan flops:
at RVT or LVT their own SI hold time grows, and their hops fell to 5 to
8 ps, below the floor of 8.3 ps (5.3 ps worst as routed plus 3 ps). The top
held 0.325 mW at SS against 1.54 mW as routed.

recovery-3: hold blames registers only
--------------------------------------

A slower data path only helps hold, so a failing hold path now puts back
only its own registers, or failing that the swapped registers on their clock
nets. The result was the same cell for cell: the hold failures of
recovery-2 were all on the capture registers.

recovery-4: the release's settings
----------------------------------

The hold floor is now release 2.0's sign-off worst hold of the level plus
3 ps (the flow's extraction reads a scan hop up to 3 ps better than
sign-off's) plus 0.5 ps of drift: 4.6 ps in the slice and 7.1 ps at the top,
never below the level's worst as routed. The top's floor fell from 8.3 to
7.1 ps, and 813 more SLVT cells went up.

.. list-table::
   :header-rows: 1

   * - recovery-4
     - Slice
     - Top
   * - logic cells RVT / LVT / SLVT as routed
     - 47,924 / 4,620 / 2,574
     - 37,713 / 8,034 / 11,199
   * - recovered
     - 52,482 / 1,673 / 963
     - 56,069 / 659 / 218
   * - clock-tree cells (kept), RVT / LVT / SLVT
     - 0 / 656 / 150
     - 28 / 474 / 0
   * - step to RVT: candidates, swapped, put back, below ``M``
     - 7,194, 4,558, 1,038, 1,598
     - 19,233, 18,356, 683, 194
   * - step to LVT: candidates, swapped, put back, below ``M``
     - 1,374, 368, 311, 695
     - 617, 393, 141, 83
   * - SLVT left, and why LVT fails alone
     - 963: setup
     - 218: 176 setup, 42 hold
   * - setup at SS, as routed / recovered
     - +31.53 / +20.01 ps
     - +56.94 / +19.99 ps
   * - hold at FF, as routed / recovered
     - +4.08 / +4.08 ps
     - +5.30 / +5.74 ps
   * - hold at SS, as routed / recovered
     - +14.97 / +17.11 ps
     - +15.81 / +16.38 ps
   * - slew and load violations
     - 0
     - 0
   * - run time of the stage
     - 2.5 min
     - 4 min

The worst setup paths after the stage end at
``u_allocator.free[198]`` (slice) and ``u_dispatch.launch_record[244]``
(top). Hold at FF is set by the same scan hop in the slice as before
(``u_rejoin.vector3[349]`` SI), and at the top by
``u_gather.head_meta[415]`` SI, since the old worst hop's launch flop went up
to RVT. ``recover_slvt.txt`` in each level's results lists every SLVT cell
left, with the slack that LVT and RVT would leave on its paths.

Flat timing across the top and the eight slices, with the project's timer
settings, after each level's stage:

.. list-table::
   :header-rows: 1

   * - Flat, recovery-4
     - release 2.0
     - recovered slices, release 2.0's top
     - both recovered
     - floor
   * - setup at SS, func
     - +31.5 ps
     - +20.0 ps
     - +18.7 ps
     - +10 ps
   * - hold at SS
     - +15.0 ps
     - +15.8 ps
     - +16.2 ps
     - +15.0 ps
   * - hold at FF
     - +4.1 ps
     - +4.1 ps
     - +4.1 ps
     - +4.1 ps

The top's stage left +19.99 ps with the slices' views and flat timing read
+18.7 ps, 1.3 ps apart, within the 2 ps held for the views in ``M``.

Standard-cell leakage (``make grade-recover-leakage``, the timer's power
report on each level's database at each corner, memories apart):

.. list-table::
   :header-rows: 1

   * - Corner
     - Slice
     - Top
     - Die (top and eight slices)
   * - SS
     - 0.395 to 0.274 mW (-30.6%)
     - 1.540 to 0.188 mW (-87.8%)
     - 4.700 to 2.380 mW (-49.4%)
   * - TT
     - 0.052 to 0.033 mW (-37.2%)
     - 0.233 to 0.017 mW (-92.9%)
     - 0.649 to 0.277 mW (-57.2%)
   * - FF
     - 0.033 to 0.021 mW (-36.8%)
     - 0.148 to 0.010 mW (-93.1%)
     - 0.411 to 0.177 mW (-57.0%)

Both recovered netlists are equivalent to release 1.2's patched RTL
(``make grade-recover-equiv-slice``, ``grade-recover-equiv-top``: slice
13 s, top 5 s). ``signoff run --only frozen,placement,routing`` on
recovery-2's slice passed with cells_added, cells_removed, cells_moved and
nets_rerouted at 0 and cells_resized 4,961, the stage's count, and
``--only frozen,placement`` on its top with cells_resized 17,677.

recovery-5 and recovery-6: the top's hold at FF in sign-off
-----------------------------------------------------------

``signoff run --only slack`` on recovery-4's top (the release's layout)
read setup at SS +17.1 ps and hold at FF +3.549 ps, against release 2.0's
+3.646 ps. The worst hold path is the same in both, ``dp_header[148]`` into
``u_intake.skid_header[148]``, whose cells (an RVT input buffer and an RVT
flop) and capture clock (418.7 ps) did not change. Its input delay counts
from the mean clock arrival at the top's registers, which sign-off takes
from the layout: 393.85 ps in release 2.0 and 393.76 ps after the stage, as
the swapped flops' lighter clock pins let the leaf buffers switch a little
sooner. Two probes on the top, each written to a folder of its own and
judged by the same slack check with a copy of the configuration:

.. list-table::
   :header-rows: 1

   * - Top
     - recovery-4 (release)
     - recovery-5
     - recovery-6
   * - hold floor, registers
     - 7.1 ps, swapped
     - 5.3 ps (worst as routed), swapped
     - 7.1 ps, kept at their flavor
   * - SLVT left, of which for hold
     - 218, 42
     - 176, 0
     - 1,666, 1,524 flops kept by rule
   * - leakage at SS (stage's report)
     - 0.188 mW
     - 0.172 mW
     - 0.435 mW
   * - sign-off setup at SS / hold at FF
     - +17.1 / +3.549 ps
     - +17.2 / +3.534 ps
     - +19.2 / +3.646 ps

No layout meets both the hold figure of release 2.0 and the rule that SLVT
stays only for setup: any swapped flop moves the mean arrival, and the
path's own cells are RVT already. The release keeps recovery-4, which holds
1.8 ps more of the flow's margin on the scan hops than recovery-5 for 42
flops' leakage (about 6 uW at SS), and lists both misses in
``signoff/pending``.

What the runs left open: the order of the batches decides which of two
cells on one path goes up, so the stage finds a good set, not the best one.
The slice's 963 SLVT cells stand on paths that would fall below ``M``, of
which 1,598 cells were not tried at RVT at all because their paths were
already under 20 ps as routed.

recovery-7: a second pass on the recovered layouts
--------------------------------------------------

A probe of how much the greedy order leaves: the stage with the release's
settings, started on recovery-4's recovered database of each level (the
working build's, whose DEFs have the release build's SHA-256) in place of
release 2.0's, with release 2.0's extraction and the recovered slice's
views at the top as in recovery-4, written to a scratch folder. Each cell
that the first pass left at a lower threshold is tried again against the
slacks that the first pass left. ``scripts/leakage.tcl`` then read both
databases at SS.

.. list-table::
   :header-rows: 1

   * - Second pass
     - Slice
     - Top
   * - cells changed
     - 84 (82 to RVT, 2 to LVT)
     - 379 (367 to RVT, 12 to LVT)
   * - SLVT logic cells left
     - 963 to 961
     - 218 to 206
   * - standard-cell leakage at SS (the flow's timer)
     - 0.274 to 0.273 mW
     - 0.188 to 0.178 mW
   * - setup at SS, hold at FF (the flow's extraction)
     - +20.0 and +4.1 ps, as before
     - +20.0 and +5.7 ps, as before

The die's leakage would fall by about 0.018 mW, 0.8% of release 2.1's
2.38 mW: the batch order of the stage costs little, and the cells that
stay at a low threshold stand on paths that the margin binds. Neither
layout was signed off (the top's 379 cells include flops, which move the
mean clock arrival that the top's worst hold path at FF counts from, as in
recovery-5), and the release keeps recovery-4's.

