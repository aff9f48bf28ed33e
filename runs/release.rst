Release 1.0
===========

Release 1.0 is the layout built at commit 0596fe3 by ``make signoff`` in a
fresh clone with ``build/`` empty (slice-route-4, top-route-23), judged by the
sign-off command in three steps on that one build: the whole runs of ``make
signoff`` with ``SIGNOFF_ARGS=--record`` (slice-signoff-4, top-signoff-4),
then ``signoff run --release`` at each level (slice-release-1,
top-release-1), each with eight jobs. The command refuses ``--record``
together with ``--release``, since a release compares its figures with the
record. ``make handoff`` and ``make pictures`` followed on the same build.
The records of each step name their figures; the commits after 0596fe3 touch
the project's checks, the Makefile's order of the checks, the documents and
``tools/README.rst``, not the flows or the constraints.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - slice-signoff-4 (``--record``)
     - SIGNOFF PASS, 27 passed; not applicable: lock, frozen, antenna,
       rebuilt, levels, faults, record
     - 27 min
   * - top-signoff-4 (``--record``)
     - SIGNOFF PASS, 28 passed; not applicable: lock, frozen, antenna,
       rebuilt, faults, record
     - 78 min
   * - slice-release-1 (``--release``)
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 28 min
   * - top-release-1 (``--release``)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
     - 63 min

The lock check read not applicable in the two recorded runs, because no
specification stood beside the clone when they started; it passed in both
release runs. The record check passed in the release runs: every main figure
within 2% of the recorded one (34 of 34 at each level). The release runs'
figures equal those of the recorded runs (top: setup +50.6 ps, hold +5.1
ps, IR drop 1.59%, power 465.1 mW).

.. code-block:: text

   slice-release-1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 200 s
   PASS  drc          3 of 3 items passed, 823 s
   PASS  ir           2 of 2 items passed, 843 s
   PASS  mutants      2 of 2 items passed, 946 s
   PASS  sdc          20 of 20 items passed, 1640 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS rse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   top-release-1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 455 s
   PASS  ir           2 of 2 items passed, 895 s
   PASS  mutants      2 of 2 items passed, 2545 s
   PASS  sdc          21 of 21 items passed, 2850 s
   PASS  drc          3 of 3 items passed, 3774 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS rse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks on the same build
--------------------------------

``make signoff`` ran the project's checks after the two whole runs and ended
with exit status 0 (135 minutes in all): flow results and census, scan flush,
idle power, flat timing, clock report and four-state reset, each passing
(figures in Project checks, Results). The LEF pin check and the boundary comparison
of flat timing, added after 0596fe3, were run on the same build and passed.
CI (``.ci/run``) in a fresh clone with an empty HOME at commit 53e5f5f: 14
passed, 0 failed in 26 minutes.

Hand-off
--------

``make handoff`` on the build wrote 32 files, 2,144,593,379 bytes, into
``build/handoff`` with ``MANIFEST.tsv`` (size, SHA-256, commit and run of
each): for each level the routed database, DEF, GDS (the top's merged with
the slice's and the standard cells'), abstract LEF, Liberty at SS, TT and FF,
the routed netlist with scan stitched, SPEF at SS, TT and FF, the SDC of both
modes with their common file, and the cell census; and the approved list with
the cell table it came from. The manifest gives the commit as
``0596fe3...+changes``: when it ran, the clone's ``runs/signoff.csv`` held the
recorded runs' figures and its two pictures had been drawn again, both
generated files, committed afterwards as they were.

.. list-table::
   :header-rows: 1

   * - Census of the routed netlist
     - ``rse_slice``
     - ``rse_top``
   * - standard cells, area
     - 55,553, 9,155.11 um2
     - 57,531, 7,695.11 um2
   * - removed cells, unknown masters
     - 0, 0
     - 0, 0
   * - SLVT share of instances
     - 2.21%
     - 0%
   * - hold buffers, share of cell area
     - 5,589, 5.10%
     - 3,755, 4.10%
   * - clock tree buffers and inverters
     - 615, 148.85 um2
     - 378, 91.46 um2
   * - flip-flops behind a clock gate
     - 99.58%
     - 99.43%

Weaknesses
----------

Stated by the sign-off command and not removed: the DRC deck ran on 565 of
the top's 2,822 windows (another seed draws others); ASAP7 has no LVS deck;
the SRAMs' timing and power are typical-only estimates, which the
constraints derate by 10%; the sign-off counts a slice's memories at 50.2 mW
against the specification's 23.5 mW. The hold slack at FF is +2.7 ps inside
the slice and +3.2 ps flat, within the margin that the top's flow keeps at
its boundary but less than the 4 to 6 ps that flat analysis can take from a
block; flat timing judges it and passes.
