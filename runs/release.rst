Releases
========

Release 2.1
-----------

Release 2.1 is release 2.0's routed layout with the threshold flavor of
4,969 cells of the slice and 18,755 of the top raised (Specification,
section Leakage recovery). Its layout was built at commit 00b0820 by ``make
-j4 signoff`` in a fresh clone with ``build/`` empty and
``SIGNOFF_ARGS=--record``: release 2.0's slice and top were laid out again
from RTL and matched their committed SHA-256 (``release-2.0-guard`` before
each stage), the slice's stage ran beside the top's flow, flat timing
accepted the recovered slices, the top's stage ran with the recovered
slice's views, flat timing accepted both levels, and the slice's whole run
passed (slice-recovered-signoff-1, 33 min). The top's whole run in that
make call was killed by the machine's out-of-memory killer after 9 minutes
(``Out of memory: Killed process (python3)``, 7.7 GB), beside the slice's
release run, CI and two probes of the stage on the same machine; nothing
of the build was touched. It was started again by hand with the same
command in the same clone on the same build (top-recovered-signoff-1,
79 min). ``make grade-recover-leakage`` ran there at 00b0820 and
``make grade-recover-checks`` at 94fed49, the two steps that ``make
signoff`` ends with. The commits between change no input of the layout
or the stage, only the make ordering of ``eco-src`` in CI, the census's
count of clock gates, pictures, records and documents. The records were
committed at 67097e6 (slice) and 94fed49 (top), and ``signoff run
--release`` ran at each level from a clone at its
records commit on the same build, each into a folder of its own (``--out``),
so that the top's whole run, the checks and the hand-off kept reading the
whole runs' folders. The hand-off ran at 94fed49. The recovered DEFs of
the release build have the SHA-256 of those of the working build's
recovery-4 (slice 9ac52eb6..., top 3004b007...), so the stage repeats
exactly at four threads.

Changes against 2.0
~~~~~~~~~~~~~~~~~~~

* No RTL, constraint, testbench or function change, and no change to
  release 2.0's flow: the stage (``flow/1100/recover.tcl``,
  ``flow/1100/recover.mk``) runs on release 2.0's routed database of each
  level in a flow variant of its own.
* The cell types of 4,969 slice cells and 18,755 top cells, within their
  function and drive; placement, wires, vias, clock trees and supply
  network unchanged.
* The timing views, netlists, GDS, SPEF and hand-off SDC of both levels,
  written again from the recovered databases; both LEF abstracts are byte
  for byte release 2.0's.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - slice-recovered-signoff-1 (``--record``)
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
     - 33 min, beside the top's flow and stage
   * - top-recovered-signoff-1 (``--record``)
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults,
       record
     - 79 min
   * - slice-recovered-release-1 (``--release``)
     - SIGNOFF PASS, 30 passed, record 35 of 35; not applicable: antenna,
       rebuilt, levels, faults
     - 33 min, beside the top's whole run
   * - top-recovered-release-1 (``--release``)
     - SIGNOFF PASS, 31 passed, record 35 of 35; not applicable: antenna,
       rebuilt, faults
     - 77 min

.. code-block:: text

   slice-recovered-signoff-1
   PASS  slack        36 of 36 items passed, 174 s
   PASS  frozen       18 of 18 items passed, 202 s
   PASS  routing      6 of 6 items passed, 685 s
   PASS  ir           2 of 2 items passed, 1487 s
   SIGNOFF PASS rse_slice_1100_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   top-recovered-signoff-1
   PASS  frozen       24 of 24 items passed, 409 s
   PASS  slack        36 of 36 items passed, 442 s
   PASS  ir           2 of 2 items passed, 1587 s
   PASS  routing      6 of 6 items passed, 2028 s
   PASS  drc          3 of 3 items passed, 4744 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rse_top_1100_recovered: 30 passed; not applicable: antenna, rebuilt, faults, record

   slice-recovered-release-1
   PASS  frozen       18 of 18 items passed, 323 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS rse_slice_1100_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

   top-recovered-release-1
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS rse_top_1100_recovered: 31 passed; not applicable: antenna, rebuilt, faults

The ``[frozen]`` checks found nothing added, removed or moved and no net
rerouted at either level, with cells_resized 4,969 in the slice and 18,755
at the top, the stage's own counts of changed cells, and every routing and
via layer, the clock tree, ports, pins, pin order and outline unchanged
against release 2.0's DEF.

Built again end to end
~~~~~~~~~~~~~~~~~~~~~~

Since the top's whole run in the release build was started again by hand,
``make -j4 signoff SIGNOFF_ARGS=--record`` ran once more in a fresh clone
of aa43642 with ``build/`` empty, beside CI in its first 35 minutes and
the two passes of recovery-7 (four threads, 10 minutes) at the start of
the top's whole run. Between 00b0820 and aa43642 no input of the
layouts or of the stage changed; the census's count of clock gates, the
pictures' target, records and documents did. The make call ran to its end
uninterrupted in 115 minutes (exit 0): release 2.0's DEFs matched their
SHA-256 again (slice d557ade3..., top a6764ed3...), both recovery stages
passed, flat timing accepted each level (after the slice's stage +20.0 ps
setup at SS and +15.8 and +4.1 ps hold at SS and FF, after the top's
+18.7, +16.2 and +4.1 ps), and

* slice-recovered-signoff-2: SIGNOFF PASS, 29 passed; not applicable:
  antenna, rebuilt, levels, faults, record (27 min, beside the top's flow);
* top-recovered-signoff-2: SIGNOFF PASS, 30 passed; not applicable:
  antenna, rebuilt, faults, record (77 min);
* ``make grade-recover-checks`` and ``make grade-recover-leakage`` passed
  with the figures above (census, 73 and 8 chains shifted, idle 8.09% and
  2.03%, LEF pins, pad currents 2.35 mA on average and 26.66 mA at most,
  models within 2 ps, clock report, four-state reset), and the die's
  leakage at SS fell from 4.700 to 2.380 mW again.

Both recovered DEFs have the SHA-256 of release 2.1's (slice 9ac52eb6...,
top 3004b007...), each sign-off report has every figure of
slice-recovered-signoff-1 and top-recovered-signoff-1 but the simulator's
run time, and ``--record`` left ``runs/signoff.csv`` unchanged.

``signoff run --release`` then ran at each level in the same clone, one
after the other, each with ``--out`` into a folder of its own:

* slice-recovered-release-2: SIGNOFF PASS, 30 passed, record 35 of 35;
  not applicable: antenna, rebuilt, levels, faults (25 min);
* top-recovered-release-2: SIGNOFF PASS, 31 passed, ``[frozen]`` 24 of 24,
  levels PASS, record 35 of 35; not applicable: antenna, rebuilt, faults
  (70 min).

``make handoff`` (1 min) wrote the 38 files and the manifest, with 34
changed against release 2.0 and 4 the same, and ``make
grade-recover-handoff-check`` passed and refused the top's copy with its
core arrival 10 ps later. Against the hand-off of 94fed49, 18 files are
byte for byte the same; the others differ only in what names the run: the
build's commit in each SDC's first line, the date in each SPEF's header,
and the time stamps of the GDS libraries and structures (a record-by-record
comparison found no other difference in either GDS).

Project checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-recover-checks`` on the release build passed every check: the
census of both recovered netlists (no removed cell, SLVT 1.99% and 0.38%,
hold buffers 4.95% and 3.68%, gated flops 99.58% and 99.43%), scan shift
through all 73 chains, idle power (worst slice 8.09%, top 2.03%), the
four-state reset, flat timing with the release's floors (+18.7 ps setup,
+16.2 and +4.1 ps hold), the LEF pins, the pad currents (2.35 mA a pad on
average, at most 26.66 mA), the timing models (within 1.8 ps per port group
and per port) and the clock report. ``make handoff`` at 94fed49 wrote 38
files and the manifest, 2,124,638,971 bytes: 34 changed against release
2.0's and 4 the same, both LEF abstracts, the approved list and the cell
table. ``make grade-recover-handoff-check`` found every endpoint of both
levels, both modes and three corners within 0.01 ps of the project's
constraints, and refused the top's copy with its core arrival 10 ps later.
``make grade-recover-guard-fault`` on the working build refused release
2.0's slice DEF with its first filler turned over (``release-2.0-guard:
FAIL ... has SHA-256 385b62e2...``).

Release 2.0 against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures of the whole runs (slice-1100-signoff-1 and
top-1100-signoff-1 against slice-recovered-signoff-1 and
top-recovered-signoff-1), the recovery stage's figures on the flow's
extraction, the leakage report (the flow's timer, memories apart), the
census, the clock report and the project's checks on each build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 2.0 / 2.1
     - Top, 2.0 / 2.1
     - Die or flat, 2.0 / 2.1
   * - standard-cell leakage at SS (leakage report)
     - 0.395 / 0.274 mW (-30.6%)
     - 1.540 / 0.188 mW (-87.8%)
     - 4.700 / 2.380 mW (-49.4%)
   * - at TT
     - 0.052 / 0.033 mW
     - 0.233 / 0.017 mW
     - 0.649 / 0.277 mW (-57.2%)
   * - at FF
     - 0.033 / 0.021 mW
     - 0.148 / 0.010 mW
     - 0.411 / 0.177 mW (-57.0%)
   * - leakage in sign-off's power check (SS, memories in)
     - 1.626 / 1.481 mW
     - 1.758 / 0.199 mW
     - \-
   * - logic cells RVT / LVT / SLVT (census, clock trees apart)
     - 47,924 / 4,620 / 2,574 to 52,482 / 1,673 / 963
     - 37,713 / 8,034 / 11,199 to 56,069 / 659 / 218
     - \-
   * - clock trees, unchanged
     - 636 buffers LVT, 170 gates (20 LVT, 150 SLVT)
     - 474 buffers LVT, 28 gates RVT
     - \-
   * - SLVT share of instances
     - 4.87% / 1.99%
     - 19.49% / 0.38%
     - \-
   * - setup, func, SS / TT / FF
     - +36.7 / +122.7 / +165.0 to +22.1 / +121.7 / +164.1 ps
     - +55.5 / +167.8 / +222.9 to +17.1 / +147.7 / +216.9 ps
     - flat SS +31.5 / +18.7 ps
   * - setup, shift, SS
     - +327.4 / +327.4 ps
     - +192.3 / +38.6 ps
     - flat +179.8 / +21.5 ps
   * - hold, func and shift, SS / TT / FF
     - +14.5 / +10.3 / +1.087 to +16.4 / +11.2 / +1.087 ps
     - +15.4 / +8.7 / +3.646 to +15.2 / +9.5 / +3.549 ps
     - flat SS +15.0 / +16.2, FF +4.1 / +4.1 ps
   * - idle ratio at 1.10 GHz (worst slice)
     - 8.76% / 8.09%
     - 6.11% / 2.03%
     - \-
   * - total power at SS (sign-off)
     - 57.31 / 57.15 mW
     - \-
     - die 491.0 / 485.6 mW
   * - static IR drop, VDD / VSS
     - 0.537 / 0.451% to 0.537 / 0.449%
     - 1.667 / 1.571% to 1.663 / 1.567%
     - \-
   * - clock insertion at SS, skew (sign-off)
     - 241.6 ps, 40.4 ps to 241.6 ps, 40.3 ps
     - 622.6 ps, 22.1 ps to 622.5 ps, 22.0 ps
     - \-
   * - cells changed by the stage (steps to RVT, to LVT, last pass)
     - 4,969 (4,558, 368, 43)
     - 18,755 (18,356, 393, 6)
     - \-
   * - stage run time, four threads (release build)
     - 2.5 min, then GDS and views 1 min
     - 4.5 min, then GDS and views 2 min
     - flat check 4 min after each


Open items
~~~~~~~~~~

Two targets of the release are missed and listed in ``signoff/pending``
under keys of the project's own, each after three attempts (record Leakage
recovery, and the probes below):

* Hold at FF at the top: +3.55 ps in sign-off against release 2.0's
  +3.65 ps. The path, ``dp_header[148]`` into
  ``u_intake.skid_header[148]``, is one that the stage left as it was; its
  input delay counts from the top registers' mean clock arrival, which moved
  0.1 ps earlier at FF as the swapped flops' clock pins got lighter (H5).
  Probes on the working build with ``signoff run --only slack``: hold floor
  7.1 ps (the release's layout) +3.55 ps, floor at the worst as routed
  (5.3 ps) +3.53 ps, and every register of the top kept at its flavor
  +3.65 ps, but with 1,666 SLVT cells left at the top (1,524 of them flops)
  and 0.435 mW at SS. The release keeps the first, since the others keep
  the hold figure only by keeping SLVT that no setup path needs.
* 42 SDFHx1 scan flops of the top stay SLVT for hold, not for setup: at
  LVT their own SI hold time takes a hop below the floor of 7.1 ps. With
  the floor at the worst as routed none stays, at +3.53 ps hold in
  sign-off, and with floors of 8.3 ps 866 stayed.

Other limits: DRC on sampled windows, no ASAP7 LVS deck, typical-only SRAM
models, as in release 2.0. The stage finds a good set of swaps, not the
best: the order of its batches decides which of two cells on one path goes
up. A second pass on the recovered layouts (recovery-7, a probe) changed 84
slice and 379 top cells for 0.018 mW of the die's 2.38 mW at SS, so that
order costs under 1%. The leakage figures are the flow's timer on the kit's Liberty, and
sign-off's own power figure is reported beside them.

Release 2.0
-----------

Release 2.0 is release 1.2's design closed at 1.10 GHz, a core clock period
of 0.909 ns (Specification, section The 1,100 MHz grade). Its layout was
built at commit 51712a4 by ``make -j4 signoff`` in a fresh clone with
``build/`` empty and ``SIGNOFF_ARGS=--record``, in 104 minutes from the
start to the end of the project's checks: release 1.1's slice and top were
rebuilt for the top's ``[frozen]`` start (the top's DEF with its committed
SHA-256, ``release-top-guard``), both levels of the grade were laid out from
release 1.2's RTL in ``build/1100``, both grade configurations were signed
off, and the project's checks ran on the grade's layout. The records were
committed at c78d929, and ``signoff run --release`` ran at each level from a
clone of that commit on the same build. The hand-off and its check ran at
1c0a8cc, which changes no input of the layout. Both release runs passed
their lock, ``[frozen]`` and record checks (35 of 35 figures at each level
within 2% of the recorded run's).

Changes against 1.2
~~~~~~~~~~~~~~~~~~~

* No RTL, testbench or function change: the design is ``rtl/`` with release
  1.2's patch, the bench is release 1.2's patched bench at
  ``+period_ns=0.909``.
* Constraints at 0.909 ns (``constraints/1100``): the core clock and the
  one-period bounds between the clock domains. The port budgets stay in
  picoseconds, the slice's own budgets stay 465 and 550 ps.
* Both levels laid out again from synthesis at 0.909 ns in the same outline,
  the slice's outline given rather than derived; the top's repairs may take
  SLVT, the top's post-route repair keeps 15 ps of setup, and the slice is
  repaired once more for hold on its routed extraction (records Layout of
  the 1,100 MHz grade and Flat timing against the slice's own run).
* The project's timing checks leave out the layout tool's joint-input delay
  term, which sign-off's timer does not have; release 1.2's flat setup slack
  reads +22.1 ps with it left out (+19.8 ps before).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - slice-1100-signoff-1 (``--record``)
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
     - 33 min, beside CI
   * - top-1100-signoff-1 (``--record``)
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults,
       record
     - 72 min
   * - slice-1100-release-1 (``--release``)
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
     - 23 min
   * - top-1100-release-1 (``--release``)
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 73 min

.. code-block:: text

   slice-1100-signoff-1
   PASS  slack        36 of 36 items passed, 145 s
   PASS  frozen       4 of 4 items passed, 148 s
   PASS  ir           2 of 2 items passed, 1333 s
   PASS  mutants      2 of 2 items passed, 1376 s
   SIGNOFF PASS rse_slice_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   top-1100-signoff-1
   PASS  frozen       5 of 5 items passed, 171 s
   PASS  slack        36 of 36 items passed, 480 s
   PASS  ir           2 of 2 items passed, 973 s
   PASS  drc          3 of 3 items passed, 4029 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rse_top_1100: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``[frozen]`` check of the top found no change against release 1.2's top
in ports, pins, pin order, outline or the M9 layer (straps, vias and the
supply pads' pins); the slice's found none in ports, pins, pin order or
outline against release 1.2's slice.

Release 1.2 against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures of slice-eco-release-1 and top-eco-release-1 against
slice-1100-signoff-1 and top-1100-signoff-1; flat timing, census and idle
power from the project's checks on each build (release 1.2's flat setup
with the timer setting above).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 0.952 ns
     - Release 2.0, 0.909 ns
   * - slice setup at SS / hold at FF (sign-off)
     - +31.3 / +2.7 ps
     - +36.7 / +1.1 ps
   * - top setup at SS / hold at FF (sign-off)
     - +50.4 / +5.1 ps
     - +55.5 / +3.6 ps
   * - flat setup at SS / hold at SS / hold at FF
     - +22.1 / +14.0 / +3.2 ps
     - +31.5 / +15.0 / +4.1 ps
   * - SLVT share of instances, slice / top
     - 2.19% / 0%
     - 4.87% / 19.49%
   * - leakage at SS, slice / top's own cells (sign-off)
     - 1.50 / 0.47 mW
     - 1.63 / 1.76 mW
   * - idle / sustained power, slice (worst) / top
     - 7.93% / 3.04%
     - 8.76% / 6.11%
   * - total power at SS, slice / die (sign-off)
     - 54.7 / 465.2 mW
     - 57.3 / 491.0 mW
   * - static IR drop, slice VDD / VSS
     - 0.74% / 0.59%
     - 0.54% / 0.45%
   * - static IR drop, top VDD / VSS
     - 1.59% / 1.50%
     - 1.67% / 1.57%
   * - cells and cell area, slice
     - 42,434, 9,189 um2
     - 42,592, 9,175 um2
   * - cells and cell area, top
     - 20,359, 7,695 um2
     - 20,437, 7,922 um2
   * - hold buffers, share of cell area, slice / top
     - 5.08% / 4.10%
     - 4.95% / 3.68%
   * - clock insertion at SS and skew, slice (sign-off)
     - 231.0 ps, 27.9 ps
     - 241.6 ps, 40.4 ps
   * - clock insertion at SS and skew, top (sign-off)
     - 562.7 ps, 22.9 ps
     - 622.6 ps, 22.1 ps
   * - flow run time in CI, slice / top (four threads)
     - 219 to 253 s / 571 to 686 s
     - 310 s / 1,070 s, beside the release build

The slice's worst setup paths are the arbiter's reservation paths, as at
1,050 MHz (``u_regs.g_reserve[0].quantum[0]`` to
``u_arbiter.g_port[0].credit[7]``), and its worst hold path a scan hop in
the write buffer. The top's worst setup path is now a parser group input
into its slice (``pg3_return_valid`` to ``u_slice3/pg_return_valid``, its
budget), the spine segments having gained from SLVT. The slice's IR drop
fell although its power rose. Its worst point is again a leaf clock buffer
in the middle of the slice (``clkbuf_leaf_8_clk`` against
``clkbuf_leaf_12_clk``), where the drop follows the current of the tree's
last stage nearby, which the new tree spreads differently; this was not
analysed further. The specification's estimate of 0.78% scaled release
1.2's worst point with the power. The top's leakage
rose with its SLVT share, and so did its idle ratio.

Project checks
~~~~~~~~~~~~~~

On the release 2.0 build (``make grade-checks`` inside ``make signoff``),
every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flow results and census
     - both levels pass: no removed cell, slice SLVT 4.87%, hold buffers
       4.95%, gated 99.58%; top SLVT 19.49%, hold buffers 3.68%, gated
       99.43%; every constraint matched, no unconstrained endpoint, no
       negative slack, every net routed, no router violation
   * - scan shift
     - all 73 chains (64 in the slices, 9 at the top) shift with their
       length and polarity
   * - idle power at 1.10 GHz
     - slice worst 8.76% (``u_slice0``, 1.894 of 21.614 mW), top 6.11%
       (3.618 of 59.231 mW)
   * - four-state reset
     - no control output unknown after reset
   * - flat timing at 0.909 ns
     - +31.5 ps setup and +15.0 ps hold at SS, +4.1 ps hold at FF; through
       the slices' pins 1.8 ps below the views at SS
   * - LEF pins
     - slice 3,469 and top 18,473 signal pins, each on its edge and layer
   * - pad currents
     - 328 pads a rail, 2.38 mA on average, largest 20.15 mA on VDD and
       26.74 mA on VSS
   * - timing models
     - every port group of the top within 1.1 ps of its layout, every port
       within 1.4 ps (bound 2 ps)
   * - clock report
     - slice 242.1 ps mean at SS, 74.9 ps spread over all sinks; top
       607.8 ps mean at SS, 20.0 ps spread

Hand-off
~~~~~~~~

``make handoff`` on the release build (commit 1c0a8cc, with the parasitics
of slice-1100-signoff-1 and top-1100-signoff-1) wrote 38 files and the
manifest, 2,124,976,559 bytes. Against release 1.2's manifest 34 files
changed and 4 are the same: both LEF abstracts, which are byte for byte
release 1.2's, and the approved cell list with its cell table. Both
censuses pass. ``make grade-handoff-check`` found every endpoint of both
levels in both modes at SS, TT and FF within 0.01 ps of the project's
constraints, and refused the top's copy with its core arrival 10 ps later
(-10.0 ps setup). The arrivals are in Integration notes, section The
1,100 MHz grade. ``make grade-pictures`` on that build drew
``doc/images/rse_top_1100_routed.png`` and ``rse_slice_1100_routed.png``.

The guard of G2 was shown in the working build at a442107: ``make
release-top-guard`` passed on the release top rebuilt at the grade's
commits, and ``make release-top-guard-fault`` refused the DEF with its first
filler turned over (SHA-256 b96b514a... against 5ab1d3eb...). Its first
version turned only an N filler, and since the top's first filler is FS it
left the DEF unchanged and the copy was accepted; the target now fails on a
copy that comes out unchanged.

Release 1.2 signed off again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j4 signoff-release-1.2`` ran whole on the working build that had
laid out the grade, started at commit 18c89e5, in 97 minutes, its largest
process at most 23.8 GB resident. The commits that landed during the run
(to c624e3e) change CI, records and the SLVT probe's target in
``scripts/checks.mk``, and no input of release 1.2's layout or checks. It
rebuilt the stages whose inputs were older
than their sources (the ECO's cone and slice synthesis, the top's start and
the slice's last stages), and ``release-top-guard`` found the rebuilt top's
DEF equal to release 1.1's digest. Both ECO configurations passed, and every
figure of both runs equals that of release 1.2's release runs
(slice-eco-release-1, top-eco-release-1), the simulator's run time aside;
the record check passed 35 of 35 at each level.

.. code-block:: text

   slice-eco-signoff-2
   PASS  slack        36 of 36 items passed, 164 s
   PASS  frozen       6 of 6 items passed, 192 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS rse_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   top-eco-signoff-2
   PASS  frozen       8 of 8 items passed, 259 s
   PASS  slack        36 of 36 items passed, 552 s
   PASS  drc          3 of 3 items passed, 4215 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS rse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks in the same call passed as in release 1.2: flow check
and census (top SLVT 0.00%, hold buffers 4.10%, gated 99.43%; slice SLVT
2.21%, hold 5.10%, gated 99.58%), scan shift through every chain, idle
power (slice worst 7.93%, top 3.04%), flat timing (+22.1 ps setup, +14.0 ps
hold at SS, +3.2 ps at FF), LEF pins, pad currents and the timing models
(every port group within 2 ps).

Not run in this release: flat timing with the top at global route. The
SLVT that the top's repairs took was probed afterwards on the routed top
(record Layout of the 1,100 MHz grade, grade-7): 7 of its 11,199 SLVT
cells hold +40.1 ps of setup on the flow's extraction; release 2.0 keeps
its signed-off layout.

Release 1.2
-----------

Release 1.2 lets software take counted events off the slice's ``ERRORS``
register by a write (Specification, section Release 1.2), and makes the
change as an ECO on release 1.1's routed slice. Its layout was built at
commit a5800b9 by ``make -j4 signoff`` in a fresh clone with ``build/``
empty and ``SIGNOFF_ARGS=--record``: release 1.1's slice and top were
rebuilt from the release's unchanged sources (the slice DEF with release
1.1's SHA-256; the top's DEF, database and netlist byte for byte release
1.1's), the ECO stage ran on the slice, and both ECO configurations were
signed off. The records were committed at dd4cab8, and ``signoff run
--release`` ran at each level from a clone of that commit on the same build.
The project's checks ran on that build at d64383d and ``make handoff`` at
bfaf26a, neither of which changes an input of the layout.

Changes against 1.1
~~~~~~~~~~~~~~~~~~~

* A write to ``ERRORS`` subtracts its fields from the two counts (Interface,
  section Clearing ERRORS). The RTL, reference model and bench change only
  through patches in ``eco/``, applied to a copy under ``build/eco/src``;
  ``rtl/``, ``constraints/`` and ``flow/`` are release 1.1's.
* The slice: 343 cells synthesized from the changed cone, added by
  ``eco/eco.tcl`` on release 1.1's routed database (record ECO of release
  1.2 on the routed slice). The top's layout is release 1.1's, merged with
  the ECO slice's GDS, and its timing views are written again against the
  ECO slice's.
* The hand-off SPEF is the extraction that sign-off timed, and the hand-off
  SDC takes its arrivals from it.
* The testbench no longer lets one process read on an edge what another
  writes with blocking stores on the same edge; the simulator reports no
  race. The windows of the workload moved one cycle earlier (308.4 ns
  instead of 309.4 ns), every rate and latency is unchanged.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - slice-eco-signoff-1 (``--record``)
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
     - 23 min
   * - top-eco-signoff-1 (``--record``)
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults,
       record
     - 78 min
   * - slice-eco-release-1 (``--release``)
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
     - 23 min
   * - top-eco-release-1 (``--release``)
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 68 min

The lock check passed in every run, and both release runs passed their
record check (35 of 35 figures at each level within 2% of the recorded
run's).

.. code-block:: text

   slice-eco-release-1
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 175 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS rse_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   top-eco-release-1
   PASS  frozen       8 of 8 items passed, 286 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS rse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

   slice-eco-signoff-1
   PASS  frozen       6 of 6 items passed, 155 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  ir           2 of 2 items passed, 1168 s
   PASS  mutants      2 of 2 items passed, 1232 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rse_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   top-eco-signoff-1
   PASS  frozen       8 of 8 items passed, 272 s
   PASS  slack        36 of 36 items passed, 342 s
   PASS  ir           2 of 2 items passed, 1156 s
   PASS  drc          3 of 3 items passed, 4232 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rse_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``[frozen]`` figures of the slice: 343 cells added (at most 400), none
removed, moved or resized, 639 nets rerouted (at most 920); ports, pins, pin
order, outline, placement and clock tree unchanged. At the top every kept
item is unchanged (ports, netlist, clock tree, placement, base layers, pins,
pin order, outline), against OpenROAD's database of the top's release DEF.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - slice setup, SS (sign-off)
     - +32.6 ps
     - +31.3 ps
   * - slice hold, FF (sign-off)
     - +2.7 ps
     - +2.7 ps
   * - slice static IR drop, VDD
     - 0.74%
     - 0.74%
   * - slice power at SS
     - 54.7 mW
     - 54.7 mW
   * - top setup, SS (sign-off)
     - +50.6 ps
     - +50.4 ps
   * - top hold, FF (sign-off)
     - +5.1 ps
     - +5.1 ps
   * - top static IR drop, VDD and VSS
     - 1.59%, 1.50%
     - 1.59%, 1.50%
   * - die power at SS
     - 465.1 mW
     - 465.2 mW
   * - flat timing at SS, setup and hold
     - +23.4 ps, +14.0 ps
     - +19.8 ps, +14.0 ps
   * - flat timing at FF, hold
     - +3.2 ps
     - +3.2 ps
   * - slice coverage, lines and branches
     - 100%, 98.98%
     - 100%, 98.06%
   * - slice mutants, all and control
     - 93.3%, 100%
     - 96.7%, 100%

Setup is worse in three places, each by a path of release 1.1 whose cells
did not change. The slice's worst path at SS, from
``u_regs.g_reserve[7].quantum[0]`` to ``u_arbiter.g_port[7].credit[7]``,
lost 1.3 ps, because the gated clock of the reservation registers runs
beside the new wires and its net took 0.6 fF more (record ECO of release 1.2
on the routed slice). The top's worst path lost 0.25 ps with the slice's new
timing models. Flat timing lost 3.6 ps on a path that release 1.1 did not
have among its worst: from ``u_rejoin.valid4`` to the per-profile counts in
``u_profile_array``, in slice 6. The cone reads ``valid4`` at its inverted
output, which gives that net, already heavily loaded, one more pin and a
longer wire; the flop's output took 134.3 ps there. The script taps the
release registers' nets directly, because its repair may touch none of
them. A buffer at each tap would have shielded those nets, and is the first
change for another ECO. Hold is unchanged at both levels.

Two branches of the slice stay uncovered: the corrected-word count stopping
at 0xFFFF, in the release's counting and after a write. Reaching 0xFFFF
needs about 32,000 records with injected errors, each after a write to the
injection register, which no run of the bench's time budget reaches, so the
corrected-word field at 0xFFFF is not tested; the rejoin-error field at
0xFFFF is, reached by returns.

Project checks
~~~~~~~~~~~~~~

``make signoff`` ran the flow's own results check and the clock report on
the release flows that the ECO starts from, and both passed (every net
routed, no router violation, no removed cell, no negative slack). ``make
eco-checks`` ran on the build at d64383d (3.7 minutes, and pad currents and
timing models again once the top's sign-off folder had been saved), and
every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - census
     - slice 55,896 cells (343 more), 9,189.37 um2, 0 removed, SLVT 2.19%,
       hold buffers 5.08% of cell area, 99.58% of flops gated; top as in 1.1
   * - scan shift
     - every chain flushed: slice 8 chains of 1,652 or 1,653 flops, top 73
       chains
   * - idle power
     - slice worst 7.93% (``u_slice0``), top 3.04%; ungated tree of the
       slice 127 buffers, 1,057.0 uW, 64.97% of idle
   * - flat timing
     - SS: setup +19.8 ps, hold +14.0 ps; FF: hold +3.2 ps
   * - four-state reset, LEF pins
     - pass
   * - pad currents (top-eco-signoff-1)
     - 328 pads a rail, 2.25 mA on average, largest 19.23 mA on ``VDD`` and
       25.52 mA on ``VSS``
   * - top's timing models
     - within 1.2 ps of the layout per port group and 1.8 ps per port
   * - ECO bench
     - ``make eco-bench``: 15 runs pass; ``make eco-bench-old-slice``:
       ``errors``, ``errors_write`` and ``errors_broadcast`` each end with a
       mismatch on the release slice
   * - ECO start
     - ``make eco-guard-fault``: a DEF with one filler flipped was refused

The first ``make eco-checks`` in the release build set the slice views that
the top's own flow reads to the ECO's, so make started the top's flow again
from synthesis. It was stopped in its detailed route; the top's final
database, DEF, GDS and netlist were untouched, and the sign-off runs had
already read them. The stages from synthesis to global route of both
release flows in that build hold the outputs of that stopped run. The
checks now name the ECO's views only where they time the ECO slice, and
tell make that the finished layouts are up to date.

The first ``make handoff`` then found the ECO stage's inputs changed, since
the checks' run had hashed the ECO's results in place of release 1.1's, and
ran the ECO again, which gave the same routed database byte for byte. Its
final stage stopped on the run name that the command line gave (a
semicolon in it), so the flow's final and GDS steps of the ``eco`` variant
were run again by hand: DEF and netlist came out as the signed-off ones. The
stage now names release 1.1's results by a path that the checks do not
move.

Hand-off
~~~~~~~~

``make handoff`` at 469223c wrote 38 files, 2,091,593,060 bytes, with
``MANIFEST.tsv``, whose first lines give the differences against release
1.1's manifest: 8 files the same (the approved list and cell table, the
slice's LEF, and the top's DEF, database, netlist, LEF and census), 30
changed, none added or removed. The slice's files change with the ECO, the
top's GDS with the slice's merged in, the top's Liberty with the slice's
models, both levels' SPEF because they are now sign-off's extraction
(slice-eco-release-1, top-eco-signoff-1), and the SDC files with the
arrivals that this extraction gives.

.. code-block:: text

   level      clock    mode          SS        TT        FF
   rse_slice  clk      func     230.986   171.401   139.314
   rse_top    clk      func     562.849   436.751   365.818
   rse_top    reg_clk  func     199.828   148.856   120.227

``make eco-handoff-check``: every endpoint of both levels, both modes and
three corners agrees with the project's constraints (largest difference
below 0.01 ps); the top's ``func`` SS file with the core arrival 10 ps later
gave other slack and was refused::

   rse_slice func  ff         190.5     190.5   +0.00       2.7       2.7   +0.00     59199     0.00 agree
   rse_top   func  ss          50.2      50.2   +0.00      13.1      13.1   +0.00     82370     0.00 agree
   rse_top   func  ss          50.2      58.3   +8.06      13.1      13.1   +0.00     82370    10.00 DIFFER
   handoff-sdc-check: PASS

CI (``.ci/run``) in a fresh clone with an empty HOME: 19 passed, 0 failed
at 0c30506 in 23 minutes and at 4420cce in 23 minutes, with the ECO stage,
its equivalence proof and the bench of both ECO configurations.

Open
~~~~

* Flat timing at SS lost 3.6 ps on ``valid4``'s net (above); a buffer at
  each of the cone's taps would win it back.
* The corrected-word count at 0xFFFF is not reached by the bench.
* A write that lands in the slice during its reset, or in the cycle that
  reset ends, can't be made from the top's ports; the bench checks a write
  cut short by a core reset and one raised as ``rst_n`` rises.
* As in 1.1: DRC on sampled windows, no LVS deck for ASAP7, typical-only
  SRAM models, the slice's FF hold of +2.7 ps, and the hold table's slacks
  from the layout tool's timer.

Release 1.1
-----------

Release 1.1 corrects the hand-off of release 1.0 and leaves the design
alone: the RTL stays at f6f4861, and the flows and constraints change only
in form. Its layout was built at commit 4e83d8e by ``make -j4 signoff`` in a
fresh clone with ``build/`` empty and ``SIGNOFF_ARGS=--record``, in 134
minutes with exit status 0. The slice's and the top's routed databases,
DEFs, netlists, SPEFs, LEFs and the slice's timing models came out byte for
byte equal to release 1.0's (slice-route-4 and routed run 23), and every
figure of the whole sign-off runs equals release 1.0's. The clone was then
brought to commit 446a0d9, which changes no input of the layout, for the
project's checks, ``make handoff``, ``make handoff-sdc-check``, ``make
pictures`` (both pictures unchanged) and ``signoff run --release`` at each
level, from a second clone of 446a0d9 on the same build.

Changes against 1.0
~~~~~~~~~~~~~~~~~~~

* The hand-off holds each level's SDC for each mode and corner (twelve
  files), standalone, with the mean clock arrivals as numbers at the top and
  the reference register as a fixed pin at the slice, in place of the
  project's files, which source the sign-off command's helper.
* The top's timing models are written from its common constraints with
  ``scan_en`` free, as the slice's are, and so carry the clock-to-output arcs
  of ``scan_out[8:0]`` and every arc of ``scan_en``. Their functional tables
  are unchanged.
* The top's two mode files share one file for derates, drive and load, mean
  arrivals, scan port lists and the crossing and reset bounds; ``write_sdc``
  of both modes on the routed top is byte-identical to 1.0's, and the
  synthesized netlist is unchanged. The sign-off counts 9 exceptions at the
  top where it counted 16, since the shared ones are read from one file; the
  excepted endpoints stay 1,052.
* The flow's make runs with ``-j1`` inside each call, so that ``make -j``
  keeps the order of the steps that one call names. Under ``make -j`` the
  slice's fill step had read ``5_2_route.odb`` before the router wrote it.
* New project checks: the ungated clock tree in the idle-power check, the
  pad currents of the top's sign-off run, the hand-off constraints check and
  the check of the top's timing models. The scan shift simulation and the
  idle-power bench run in the simulator that the project uses. Flat timing
  and the hold table were tidied, the hold table runs in the layout tool.
* Comments in the top's constraints and repair hooks name the mean arrival,
  not the reference register of release 1.0's budgets.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - slice-signoff-5 (``--record``)
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record
     - 34 min
   * - top-signoff-5 (``--record``)
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       faults, record
     - 74 min
   * - slice-release-2 (``--release``)
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 27 min
   * - top-release-2 (``--release``)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
     - 73 min

The lock check passed in all four runs. The record check of the release
runs passed, every main figure within 2% of the recorded one (34 of 34 at
each level), and every figure of the release runs equals that of the
recorded run but the bench's simulation time.

.. code-block:: text

   slice-release-2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 227 s
   PASS  drc          3 of 3 items passed, 978 s
   PASS  ir           2 of 2 items passed, 1099 s
   PASS  mutants      2 of 2 items passed, 1140 s
   PASS  sdc          20 of 20 items passed, 1578 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS rse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   top-release-2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 509 s
   PASS  ir           2 of 2 items passed, 1294 s
   PASS  mutants      2 of 2 items passed, 2876 s
   PASS  sdc          21 of 21 items passed, 3319 s
   PASS  drc          3 of 3 items passed, 4368 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS rse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks
~~~~~~~~~~~~~~

Every project check passed on the build, first as ``make signoff`` ran them
at 4e83d8e and again at 446a0d9 (``make flow-check scan-sim idle-power
flat-timing clock-report xcheck lef-pins pad-currents model-timing``, 6
minutes): figures in Project checks, Results, the same as release 1.0's where
a check existed then. The new figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - ungated clock tree
     - slice 127 buffers, 1,056.5 uW, 65.0% of the idle 1.625 mW; top 122
       buffers, 740.9 uW, 48.1% of the idle 1.539 mW
   * - pad currents (top-signoff-5)
     - 328 pads a rail, 2.25 mA on average, largest 19.23 mA on ``VDD`` and
       25.52 mA on ``VSS``
   * - hand-off constraints
     - every endpoint of both levels, both modes, SS, TT and FF agrees with
       the project's constraints (largest difference below 0.01 ps); the top's
       ``func`` SS file with the core arrival 10 ps later gave -6.67 ps of
       setup and was refused
   * - top's timing models
     - within 1.2 ps of the layout per port group and 1.8 ps per port, at SS,
       TT and FF, in ``func``, ``shift`` and under the common constraints

.. code-block:: text

   rse_top   func  ss          51.5      51.5   +0.00      14.0      14.0   +0.00     82370     0.00 agree
   rse_top   shift ff         508.2     508.2   +0.00       5.3       5.3   +0.00     82388     0.00 agree
   rse_slice func  ff         191.9     191.9   +0.00       3.2       3.2   +0.00     59199     0.00 agree
   rse_top.func.ss with the core arrival 10 ps later:
   rse_top   func  ss          51.5      44.8   -6.67      14.0      14.0   +0.00     82370    10.00 DIFFER
   handoff-sdc-check: PASS

CI (``.ci/run``) in a fresh clone with an empty HOME: 14 passed, 0 failed
at 5e530d3 in 25 minutes, beside the release build's sign-off run of the
slice. The commits after it move the scan shift simulation and the
idle-power bench, which CI does not run, to the project's simulator, and
change documents and records.

Hand-off
~~~~~~~~

``make handoff`` wrote 38 files, 2,145,173,525 bytes, with ``MANIFEST.tsv``
(commit 446a0d9). Against release 1.0's 32 files, the six project SDC copies
gave way to twelve standalone files, the top's three Liberty models hold the
scan arcs, and the two GDS files differ only in their library and structure
time stamps (``BGNLIB`` and ``BGNSTR`` records). Every other file has the
SHA-256 of release 1.0's. The census is release 1.0's: removed cells 0 at
both levels, SLVT 2.21% and 0%, hold buffers 5.10% and 4.10% of cell area,
gated flip-flops 99.58% and 99.43%.

Open
~~~~

* The hand-off SDC takes its arrivals on the hand-off SPEF. On sign-off's
  own extraction the top's ``clk`` mean lies 12 to 13 ps later (562.7 ps at
  SS) and the slice's reference flop is another one, so the files reproduce
  the project's slack on the hand-off SPEF, which is what was checked.
* The simulator reports a race in the testbench (``tb/rse_tb.sv``, the
  ``negedge clk`` monitor stores with blocking assignments that other
  processes read on the same edge). No figure of any run changed, and the
  bench was not changed in this release.
* The hold table's slacks come from the layout tool's timer, within 0.16 ps
  of sign-off's on 99% of the top's endpoints.
* As in 1.0: DRC on sampled windows, no LVS deck for ASAP7, typical-only
  SRAM models, the slice's FF hold of +2.7 ps.

Release 1.0
-----------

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran the project's checks after the two whole runs and ended
with exit status 0 (135 minutes in all): flow results and census, scan flush,
idle power, flat timing, clock report and four-state reset, each passing
(figures in Project checks, Results). The LEF pin check and the boundary comparison
of flat timing, added after 0596fe3, were run on the same build and passed.
CI (``.ci/run``) in a fresh clone with an empty HOME at commit 53e5f5f: 14
passed, 0 failed in 26 minutes.

Hand-off
~~~~~~~~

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
~~~~~~~~~~

Stated by the sign-off command and not removed: the DRC deck ran on 565 of
the top's 2,822 windows (another seed draws others); ASAP7 has no LVS deck;
the SRAMs' timing and power are typical-only estimates, which the
constraints derate by 10%; the sign-off counts a slice's memories at 50.2 mW
against the specification's 23.5 mW. The hold slack at FF is +2.7 ps inside
the slice and +3.2 ps flat, within the margin that the top's flow keeps at
its boundary but less than the 4 to 6 ps that flat analysis can take from a
block; flat timing judges it and passes.
