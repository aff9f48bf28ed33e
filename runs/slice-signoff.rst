Slice sign-off
==============

The first two whole runs of the sign-off command on ``rse_slice``, each with
eight jobs and ``--record``, are below. The first (32 minutes) judged the
slice of the route record's final5 layout, the second (38 minutes) the slice
rebuilt with its port buffers moved to their pins. Both ended in SIGNOFF
PASS. ``runs/signoff.csv``, which the command writes under ``--record`` and
with which its record check compares later runs, holds the figures of the
latest recorded run (slice-signoff-4, below).

.. code-block:: text

   signoff 1.6d: rse_slice (block, asap7)
   PASS  lvs          7 of 7 items passed, 193 s
   PASS  slack        36 of 36 items passed, 365 s
   PASS  electrical   13 of 13 items passed, 363 s
   PASS  routing      6 of 6 items passed, 651 s
   PASS  mutants      2 of 2 items passed, 1278 s
   PASS  ir           2 of 2 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1116 s
           note: the deck ran on 54 of the die's 266 windows; --seed draws others
           note: 32757 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  clocks       10 of 10 items passed, 2251 s
   SIGNOFF PASS rse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack (func, SS)
     - +39.1 ps
     - +31.9 ps
   * - hold slack (FF)
     - +2.7 ps
     - +1.2 ps
   * - clock latency, skew (SS)
     - \-
     - 240.0 ps, 32.5 ps
   * - standard-cell area
     - 9,338 um2
     - 9,365 um2
   * - power at the workload (SS)
     - 54.9 mW
     - 55.1 mW, of which SRAMs 50.2 mW
   * - static IR drop
     - \-
     - 0.62% (3.9 mV), limit 1.0%
   * - coverage, lines and branches
     - 100%, 98.98%
     - 100%, 98.98%
   * - mutants caught, all and control
     - \-
     - 93.3%, 100%

Notes from the command: timing through the SRAMs rests on their typical-only
views (estimates, derated by the constraints); the equivalence of the routed
and synthesized netlists is proved except for 324 compare points in the
rejoin syndrome, which rest on 20,000 random cycles; ASAP7 has no LVS deck,
so the GDS's metal and vias were traced to the cell pins; the DRC deck ran on
a sample of windows. The IR drop is fed over the 24 M6 supply pin shapes, as
the top joins them.

The hold slack at FF of 1.2 ps leaves less than the 4 to 6 ps by which a
block's hold reads worse in flat timing than alone; the flat timing script
judges that.

Third whole run
---------------

slice-signoff-3 ran the unchanged slice layout again (eight jobs,
``--record``), since the testbench had gained its ``sustained`` run and the
slice's GDS had been written again by a rebuild of the final stage. It took
30 minutes beside the top's flow and ended in SIGNOFF PASS with the
same figures as slice-signoff-2: setup +31.9 ps, hold +1.2 ps, IR drop 0.62%,
power 55.1 mW, coverage 100% and 98.98%, mutants 93.3% and 100%.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 199 s
   PASS  drc          3 of 3 items passed, 1161 s
   PASS  ir           2 of 2 items passed, 1238 s
   PASS  mutants      2 of 2 items passed, 1347 s
   SIGNOFF PASS rse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Fourth whole run, from a clean checkout
---------------------------------------

slice-signoff-4 is the first whole run of ``make signoff`` from a fresh clone
with ``build/`` empty, at commit 0596fe3 (eight jobs, ``--record``), on
slice-route-4: the slice of the two-mode flow with the reset's input delay.
It took 27 minutes and ended in SIGNOFF PASS: setup +32.6 ps (func SS), hold
+2.7 ps (FF, both modes), IR drop 0.74% (4.7 mV) against the 1.0% share,
power 54.7 mW (50.2 mW of it the memories), clock skew 27.9 ps, port skew
15.1 ps, coverage 100% of lines and 98.98% of branches, mutants 93.3% and
100% in control, no DRC marker outside the stock rules.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 249 s
   PASS  drc          3 of 3 items passed, 1042 s
   PASS  ir           2 of 2 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  clocks       10 of 10 items passed, 1628 s
   SIGNOFF PASS rse_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check read not applicable in this run, because the clone stood
where the command finds no specification beside it; ``signoff lock`` in the
same clone passed once it could (files: 0 of 2 locked files missing or
changed), and the release run checks it. The IR drop rose from 0.62% to
0.74% with the new layout and keeps 1.6 mV of the share.
