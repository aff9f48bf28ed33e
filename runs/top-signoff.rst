Top sign-off
============

The first whole run of the sign-off command on ``rse_top`` (eight jobs,
``--record``, patience 3) judged the routed top of run 16 with the slices of
the second slice run. It took 85 minutes, 84 of them in DRC, and ended in
SIGNOFF FAIL on two checks.

.. code-block:: text

   signoff 1.6d: rse_top (block, asap7)
   FAIL  crossings    2 of 6 items passed, 100 s
   PASS  slack        36 of 36 items passed, 545 s
   PASS  electrical   13 of 13 items passed, 544 s
   PASS  routing      6 of 6 items passed, 1090 s
   FAIL  ir           0 of 2 items passed, 1181 s
           fail drop/VDD: 8.9113 % (at most 2), 56.1 mV at u_slice5 (336.231, 71.733)
           fail drop/VSS: 14.48 % (at most 2), 91.2 mV at input4401 (341.361, 0)
           note: static, with ideal supplies: VDD over its 160 pin shapes on M9; VSS over its 168 pin shapes on M9
   PASS  lvs          7 of 7 items passed, 1201 s
   PASS  mutants      2 of 2 items passed, 2911 s
   PASS  clocks       16 of 16 items passed, 3786 s
   PASS  drc          3 of 3 items passed, 5046 s
           note: the deck ran on 565 of the die's 2822 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL rse_top (not signed off): 27 passed; failed: crossings, ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (func, SS), hold slack (FF)
     - +30.1 ps, +5.4 ps
   * - clock latency, skew, port skew (SS)
     - 622.0 ps, 32.8 ps, 20.6 ps
   * - standard cells of the top, area
     - 67,728 placed, 8,632 um2; 355,855 cells over all levels
   * - utilization (cells, taps and macros over the core)
     - 73.9%
   * - power at the workload (SS)
     - 470.3 mW, of which the slices 441.1 mW
   * - static IR drop
     - VDD 8.91%, VSS 14.48%, limit 2.0%
   * - coverage, lines and branches
     - 99.21%, 98.70%
   * - mutants caught, all and control
     - 93.3%, 100%
   * - DRC, router violations
     - 0, 0

Crossings failed on the configuration, not on the netlist. ``rst_n`` reaches
the eight slices' ``rst_n`` pins, which the reset scheme does not take as
synchronizer chains; the entry for the register port's own synchronizer of
``rst_n`` was taken by the reset entry before it; and the read data from
``u_regport_core`` was listed under the synchronizer scheme, whose first stage
must feed one flip-flop only. The slices' ``rst_n`` is now a crossing listed
with its reason (each slice's own run checks its synchronizer), the rst_n
synchronizer entry is gone, and the read data stands with the held address
and data as qualified. ``signoff run --only crossings`` on the same netlist
then passed 6 of 6, with the slices' ``rst_n`` printed as not verified.

IR drop is a real miss. The drop map (``ir/VDD.voltage.csv``, binned by
60 x 30 um) shows 20 to 40 mV on VDD across the spine and both outer strips
and 52 to 56 mV at the slices, whose 441 mW enter through their M6 pins. The
feed is a 1.6 x 4 um contact every 40 um on each 1.6 um M9 strap, with M8 at a
20 um pitch and 0.544 um M7 straps every 10.8 um. The ground drop is 20 to
30 mV along most of the south edge but 78 to 91 mV under the ``pg5`` port
buffers and 47 to 63 mV under ``pg7``, which points at the rails of those
rows rather than the mesh. Neither was changed in this run; both were listed in
``signoff/pending``.

The second whole run, on the same layout with the corrected crossings and
the IR rows in ``signoff/pending``, took 85 minutes and ended in SIGNOFF OPEN:
29 checks passed, crossings 6 of 6, the record check 34 of 34 against the
first run's figures, and IR drop open with the same figures.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 92 s
   PASS  drc          3 of 3 items passed, 4790 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF OPEN rse_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Mesh trial (outside the flow, in a scratch checkout): 2.0 um M8 straps every
10 um (the layer's widest), 2.0 um M9 straps every 20 um and feed contacts of
2 x 8 um, the rest of the flow unchanged. ``signoff run --only power,ir`` with
each slice at its own run's 55.14 mW:

.. list-table::
   :header-rows: 1

   * - Mesh
     - VDD drop
     - VSS drop
     - Setup, hold (flow)
   * - run 16: M8 1.6 um / 20 um, M9 1.6 um / 40 um
     - 8.91% at ``u_slice5``
     - 14.48% at ``input4401`` (341.4, 0)
     - +34.8 ps, +5.2 ps
   * - trial
     - 3.05% at ``u_slice0``
     - 14.31% at ``output14894`` (339.3, 0)
     - +38.7 ps, +5.8 ps

The denser mesh takes most of the supply drop, which confirms the mesh as its
cause; 3.05% is still over the 2% share. The ground drop did not move, so it
lies in the rows of the south outer strip under ``pg5``. The trial also left
one pin over the slew limit (``rebuffer30683/A``, 451 ps), so it was not taken
into the flow in this run series.

IR drop closed at its causes
----------------------------

Both causes were read from the drop analysis of top-signoff-2
(``ir/VDD.current.csv``, ``VSS.current.csv`` and ``*.voltage.csv``) and
tried in a scratch session that rebuilt only the grid on that routed top and
ran the same analysis, before any layout run.

Ground: the south die edge's VSS rail lies half outside the die, so the grid
placed no stack on it (``[WARNING PDN-0195] Removing 29 via(s) between M2 and
M7 at (434.7000 um, 0.0010 um) for VSS``, on every strap) and its M7 straps
start at y = 0.513 um. The rail reached a strap only in the channels, about
every 194 um, so the port buffers in row 0 under ``pg5`` and ``pg7`` fed
their current along 0.018 um rails. The rows along the north and south die
edges now hold no cells.

Supply: a slice's current enters its M6 pins at the slice's centre line in
the analysis (the largest M6 segment currents, 4.2 mA, run from
x = 724.167 um on ``u_slice7``). The top's nearest VDD strap stood 4.5 to
6.2 um from it, so 4 to 6 mA ran along 0.288 um of M6 (up to 22 mV) and
through one V6 array. Over each slice the top now has M7 straps of its own,
in VDD and VSS pairs every 10.8 um with one pair astride the centre line
(the slice pitch of 193.968 um is no multiple of 10.8, so the die-wide straps
cannot serve for this), with the mesh of the trial above (M8 2.0 um every 10 um, M9
2.0 um every 20 um) and pads of 2 x 8 um. The die-wide straps stop short of
the slices' own straps, which left the first rail beside each slice without a
stack (a floating VDD rail at y = 136.35 um in the scratch session), so the
four rows next to each slice's inner and outer edges hold no cells.

.. list-table::
   :header-rows: 1

   * - Routed run
     - Grid
     - VDD drop
     - VSS drop
     - Setup, hold (flow)
   * - 16
     - as landed before
     - 8.91%, ``u_slice5``
     - 14.48%, row 0 under ``pg5``
     - +34.8 ps, +5.2 ps
   * - 17
     - edge rows empty, centre pairs over the slices, dense mesh
     - 2.14%, 13.5 mV at ``clkbuf_0_clk`` (0.702, 168.75)
     - under 2% (the pending row failed as stale)
     - +26.0 ps; one slew pin, ``u_gate_east_cfg.u_icg/SE`` at 462 ps
   * - 18
     - as 17, every spine stack kept
     - not run
     - not run
     - -5.7 ps (``launch_header[407]`` to ``east_header[407]``)
   * - 19
     - as 17, the first strap of each net at the west edge keeps every stack
     - 1.60%, 10.1 mV at ``u_slice6``
     - 1.51%, 9.5 mV at ``u_slice0``
     - +34.4 ps, +5.7 ps, no slew pin over the limit

Each drop is ``signoff run --only power,ir`` on that run's layout with each
slice at its own run's 55.14 mW (given as ``[power] macro_mw`` in a scratch
configuration for runs 21 and 22, whose checkouts held no slice run). In run
17 the worst point was the clock root buffer at the west die edge, fed from
straps on its east side only, where the spine's every-other-stack rule had
left each rail a stack every 21.6 um. Keeping every spine stack (run 18) read
1.60% in the scratch session but cost 32 ps of setup against run 17 on the
spine's half-segments. Run 19 kept every stack on the first strap of each net
at the west edge only and passed, but the review of the grid found the same
one-sided rails at the east edge, and run 20, with the rule at both edges,
put the spine's middle over the share: the repeaters there had moved closer
together.

.. list-table::
   :header-rows: 1

   * - Routed run
     - Spine stacks
     - VDD drop
     - VSS drop
     - Setup (flow)
   * - 20
     - every other, all on straps within 21.6 um of either edge
     - 2.09%, 13.2 mV at ``load_slew37451`` (375.7, 161.2)
     - 2.28%, 14.4 mV at ``load_slew36960`` (370.4, 162.5)
     - +38.5 ps
   * - 21
     - as 20, and all in the spine's central 21.6 um
     - 1.63%, 10.1 mV at ``u_slice6``
     - 1.63%, 10.3 mV in the spine's first row (210.7, 137.2)
     - +25.7 ps
   * - 22
     - all, and the repair on global routes keeps 20 ps of setup in hand
     - 1.60%, 10.1 mV at ``u_slice6``
     - 1.51%, 9.5 mV at ``u_slice0``; top cells at most 5.0 mV
     - +26.6 ps

Run 22 is taken: its own cells read at most 5.1 mV on either rail, half of
run 21's, so the slices' centre lines alone set the drop. The slice's scan
enable branch to ``u_gate_east_cfg`` (190 um behind one BUFx3) in run 17 is
repaired by the post-route repair, which now puts a repeater halfway to any
load pin near the slew limit, not only on single-load nets.

Not checked in these runs: the whole sign-off (see the run after them),
current density (ASAP7 states no limit), and the slice's power under the
sustained load of each slice, which is higher in standard cells (about 21 mW
against 5 mW in the sign-off workload) but lower in macros (the specification's
23.5 mW against the 50.2 mW that sign-off reads from the memories' Liberty),
so the 55.14 mW that the top's analysis uses stands above the 44.5 mW that
the specification's memory powers and sustained load give.

Third whole run
---------------

top-signoff-3 judged routed run 22 with the slices of slice-signoff-3 (eight
jobs, ``--record``, patience 3). It took 78 minutes, most of them in DRC,
beside CI in a fresh clone, and ended in SIGNOFF PASS.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 97 s
   PASS  slack        36 of 36 items passed, 536 s
   PASS  ir           2 of 2 items passed, 1071 s
   PASS  lvs          7 of 7 items passed, 1207 s
   PASS  mutants      2 of 2 items passed, 3115 s
   PASS  drc          3 of 3 items passed, 4683 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-2 (routed run 16)
     - top-signoff-3 (routed run 22)
   * - setup, hold slack
     - +30.1 ps, +5.4 ps
     - +27.4 ps, +3.3 ps
   * - static IR drop, worst rail
     - 14.48% (VSS), 8.91% (VDD)
     - 1.60% (VDD, 10.1 mV), 1.51% (VSS)
   * - power at SS
     - 470.3 mW
     - 470.5 mW, slices 441.1 mW
   * - clock latency, skew, port skew
     - 622 ps, 32.8 ps, 20.6 ps
     - 639 ps, 27.8 ps, 10.3 ps
   * - standard-cell area
     - 8,632 um2
     - 8,582 um2
   * - coverage, lines and branches
     - 99.21%, 98.70%
     - 99.21%, 98.70%
   * - mutants caught, all and control
     - 93.3%, 100%
     - 93.3%, 100%

Notes from the command: the DRC deck ran on 565 of the die's 2,822 windows,
and 676,803 markers lie in 15 rules that stock blocks break too, which are
not judged; the slices' power is their own run's 55.14 mW, so power and IR
drop are estimates; ASAP7 has no LVS deck, so metal was traced to the cell
pins. Left outside this run: the project's own checks, of which the census
(hold buffers 12.82%) and flat timing (hold -13.7 ps at SS on the intake
inputs) miss and are listed in ``signoff/pending``.

Fourth whole run, from a clean checkout
---------------------------------------

top-signoff-4 is the top's part of ``make signoff`` from a fresh clone with
``build/`` empty at commit 0596fe3 (eight jobs, ``--record``, patience 3),
after slice-signoff-4. It judged routed run 23: the port budgets counted from
the mean clock arrival as a number at each corner, and the top laid out with
a mode per corner (records of the top's routing and hold buffering). The
top's layout in that build was made by a ``make handoff`` in the same clone,
run while the slice's sign-off ran, after a ``make signoff`` that had stopped
at once because the command refuses ``--record`` together with
``--release``. The following ``make signoff`` found the layout current. Its flow figures equal run 23's. The run took 78
minutes, most of them in DRC, beside CI in another fresh clone for the first
26, and ended in SIGNOFF PASS.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 88 s
   PASS  slack        36 of 36 items passed, 504 s
   PASS  ir           2 of 2 items passed, 1126 s
   PASS  lvs          7 of 7 items passed, 1227 s
   PASS  mutants      2 of 2 items passed, 3143 s
   PASS  sdc          21 of 21 items passed, 3360 s
   PASS  drc          3 of 3 items passed, 4399 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3 (routed run 22)
     - top-signoff-4 (routed run 23)
   * - setup slack (func SS), hold slack (FF)
     - +27.4 ps, +3.3 ps
     - +50.6 ps, +5.1 ps
   * - hold slack at SS and TT
     - \-
     - +12.9 ps, +8.9 ps
   * - static IR drop at SS
     - 1.60% (VDD, 10.1 mV), 1.51% (VSS)
     - 1.59% (VDD, 10.0 mV at ``u_slice6``), 1.50% (VSS, 9.5 mV at ``u_slice0``)
   * - power at SS
     - 470.5 mW
     - 465.1 mW, slices 437.6 mW
   * - clock latency, skew, port skew
     - 639 ps, 27.8 ps, 10.3 ps
     - 563 ps, 22.9 ps, 7.4 ps
   * - standard-cell area
     - 8,582 um2
     - 7,695 um2
   * - coverage, lines and branches
     - 99.21%, 98.70%
     - 99.21%, 98.70%
   * - mutants caught, all and control
     - 93.3%, 100%
     - 93.3%, 100%

Notes from the command: the DRC deck ran on 565 of the die's 2,822 windows,
and 681,108 markers lie in 14 rules that stock blocks break too, which are
not judged; each slice counts with the 54.71 mW of its own run, and the
activity comes from a run without cell delays, so glitch power is left out;
ASAP7 has no LVS deck, so metal was traced to the cell pins. The lock check
read not applicable, since no specification stood beside the clone when the
run started; the release run checks it. The project's own checks of the
same build are in Project checks, Results.
