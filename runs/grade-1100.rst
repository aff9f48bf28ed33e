Layout of the 1,100 MHz grade
=============================

Runs grade-1 to grade-4 laid out release 1.2's RTL at 0.909 ns in the
working build, each from synthesis with four threads, with the grade's
constraints and settings of the commit named. The slice's flow takes six to
seven minutes, the top's about 30, most of it in the post-route repair's
detailed routing. Slack is at SS with 5% OCV and 30 ps uncertainty, hold at
FF; the flow's figures are on its own extraction, sign-off's on its own.
Release 1.2's figures at 0.952 ns are given for comparison.

The first run already met every timing target at both levels without any of
the plan's closure steps (threshold voltage, useful skew, placement of the
arbiter's credit logic and the rejoin stage, the spine's repeaters). The
runs after it fixed the outline and hold, not setup.

grade-1: the same flow at 0.909 ns
----------------------------------

Commit e3124c4, the top routed again at ea239c1 after the fault below. Synthesis at 0.909 ns gave 42,610 cells and 16,183 um2 for
the slice (41,976 and 16,105 at 0.952 ns) and estimated -129 ps where the
release's synthesis estimated -371 ps; it restructured the worst cones for
the shorter period. The placed slice read -465.7 ps before any repair, all
of it on the encoder's carry-save tree from ``u_landing.landing_record`` to
the write buffer's entries (FAx1 outputs driving up to 9.8 fF on placement
wires). The release read -168.3 ps at the same point. The repair after the
tree removed it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice, grade-1
     - Slice, release 1.2
     - Top, grade-1
     - Top, release 1.2
   * - after the tree, setup / hold
     - +16.5 / +1.6
     - +30.5 / -0.6
     - -5.2 / +7.3
     - +42.2 / +6.4
   * - global route, setup / hold
     - +25.7 / +4.8
     - +20.4 / \-
     - +8.3 / -0.4
     - +38.3 / -0.0
   * - routed, setup / hold
     - +35.0 / +2.2
     - +23.4 / +2.7
     - +36.8 / +6.0
     - +51.5 / +5.3
   * - sign-off timing, setup / hold
     - +36.4 / +1.3
     - +31.3 / +2.7
     - \-
     - +50.4 / +5.1

Flat timing across the top and the eight routed slices (``make
grade-flat-timing``, with the timer term of the record Flat timing against
the slice's own run left out) read +35.5 ps setup and +15.4 ps hold at SS,
+2.2 ps hold at FF, and through the slices' pins 64.2 ps flat against
65.3 ps with the slices' views. The slice's worst paths are the port 0 and
port 7 reservation paths (``u_regs.g_reserve[N].quantum[0]`` to
``u_arbiter.g_port[N].credit[7]``) and the write buffer's pick to the rejoin
syndrome, as at 1,050 MHz.

The top's mean clock arrival at its registers rose from 549.8 to 628.6 ps at
SS and from 353.6 to 397.7 ps at FF, since the tree balances the top's
registers to the slice's internal latency, which grew from 206.5 to
223.7 ps, and the tree builder took another route to it.

Two faults stopped the run:

* The top's post-route slew step stopped the detailed route with
  ``TypeError in method 'dbWire_destroy'``. Two pins over the slew limit on
  one net (the scan enable of the spine's two east clock gates, 489 and
  421 ps against 304) made the step destroy the net's wires twice. It now
  destroys them once (commit ea239c1).
* The top's ``[frozen]`` check failed on pins, outline and M9: the die was
  823.392 x 332.37 um against 821.664 x 331.83, every pin had moved, and two
  M9 vias stood elsewhere. The slice's outline is derived from its cell
  area, and the grade's netlist is 0.5% larger, so the slice grew by 0.49 x
  0.27 um and the top's floorplan, which is built from the slice's, grew
  with it. The grade's slice now takes the release slice's outline as given
  (``flow/1100/slice_floorplan.tcl``).

grade-2: the release outline
----------------------------

Commit 86a7eb6, with the outline fix. The slice's ``[frozen]`` check passed
(ports, pins, pin order, outline), and the top's floorplan DEF had the
release top's die, the same PINS section and the same M9 wires and vias.
Sign-off timing of the slice: setup +36.7 ps, hold at FF -1.3 ps on a scan
hop between two gated branches::

    u_rejoin.vector2[188]$_DFF_P_/QN -> u_rejoin.vector3[203]$_DFF_P_/SI
    clock 126.5 ps at the launch, 158.8 ps at the capture (FF)
    -1.3 ps slack (sign-off), -0.6 ps (the flow)

grade-3: more hold margin, not kept
-----------------------------------

Commit 86a7eb6 with the slice's hold margin raised from 5 to 10 ps from
global routing on (a setting that was not committed). It fixed the hop (+4.9 ps on the flow's extraction) but took hold buffering to
7.00% of cell area, the limit itself, and SLVT to 4.66%. It was not kept.

grade-4: post-route hold repair
-------------------------------

Commit 6232ab6. The slice's routed database is repaired once more for hold
on its own extraction, with 4 ps in hand, as the detailed route's last step
(``tools/route_eco_slice.tcl``). It found 6 endpoints under the margin and
added 8 buffers.

.. list-table::
   :header-rows: 1

   * - Slice
     - grade-2
     - grade-4
     - release 1.2
   * - routed (flow), setup / hold
     - +31.3 / -0.6
     - +31.3 / +4.1
     - +23.4 / +2.7
   * - sign-off timing, setup / hold
     - +36.7 / -1.3
     - +36.7 / +1.1
     - +31.3 / +2.7
   * - SLVT share of instances
     - \-
     - 4.87%
     - 2.19%
   * - hold buffers, share of cell area
     - \-
     - 4.95%
     - 5.08%

The worst hold path in sign-off is now another scan hop in the write buffer
(``g_entry[9].stored[117]`` to ``g_entry[7].stored[117]``, +1.1 ps). The
flow's extraction reads hold about 3 ps better than sign-off's on these
hops, so the 4 ps margin leaves about 1 ps.

grade-5 and grade-6: the top
----------------------------

grade-4's top, laid out around grade-4's slice, missed by 10.2 ps after
routing (-38.7 ps after the tree, -27.0 ps at global route), where grade-1's
top had met with +36.8 ps around grade-1's slice. Every miss was a spine
segment from the launch registers in the west strip to the mid-spine
registers, the longest register-to-register wire in the top::

    u_dispatch.launch_header[889]$_DFF_P_ -> u_spine.east_header[889]$_DFF_P_
    launch clock 648.7 ps, capture clock 564.9 ps, common path credit 23.4 ps
    data 718 ps through 10 repeaters, BUFx2 of 97 to 109 ps among them
    -10.2 ps

The two registers' clocks arrive within 1 ps of each other nominally, but
the 5% derates act on about 610 ps of tree, of which only 23 ps is common
path, so the segment loses 60 ps to variation. The other segments were close
behind: mid-spine to the east slices +3.1 ps, launch to the west slices
+9.9 ps.

grade-5 (commit 45e5554) let the top's repairs take SLVT, the plan's first
step: +34.2 ps after the tree and +28.0 ps at global route. The routed top
still read -4.7 ps (``u_dispatch.launch_header[163]`` to
``u_spine.east_header[163]``): the post-route repair's last round traded
setup for slew limits at the slices' pins (pins at or over their limits from
3,965 to 1,314), down to +0.3 ps on its own working parasitics, and the
final extraction read 5 ps worse than those.

grade-6 (commit 2747f30) gives the post-route repair a setup margin of
15 ps. Its last round then ended at +13.8 ps and was undone, and the routed
top reads +56.9 ps setup and +5.3 ps hold at FF, with hold buffers at 3.7%
of the top's cell area. The top's detailed routing with its post-route
repair took 14 minutes.

What the top's SLVT cost, on grade-6 against release 1.2 (census of each
routed netlist, ``make grade-idle-power``):

.. list-table::
   :header-rows: 1

   * - Top
     - release 1.2
     - grade-6
   * - routed setup / hold at FF (flow)
     - +51.5 / +5.3 ps
     - +56.9 / +5.3 ps
   * - SLVT share of instances
     - 0%
     - 19.49%
   * - hold buffers, share of cell area
     - 4.10%
     - 3.68%
   * - idle / sustained power at SS
     - 3.04%
     - 6.11% (3.618 of 59.231 mW)
   * - mean clock arrival at SS
     - 549.8 ps
     - 608 ps

The repairs spent SLVT well beyond the spine segments that needed it, since
once allowed they take it wherever a swap is the cheapest fix by area. The
share stays within the 35% cap and the idle ratio within 15%, so it was
kept; limiting SLVT to the spine's repeaters was not tried.

On grade-6 the slice's idle ratio is 8.76% (worst of the eight, 1.894 of
21.6 mW) against 7.93% in release 1.2, and every project check that runs
without a sign-off run passed: flow check, clock report, LEF pins, timing
models (every port group within 2 ps), flat timing (+31.5 ps setup and
+15.0 ps hold at SS, +4.1 ps hold at FF, through the slices' pins 1.8 ps
below the views), idle power, scan shift through all 73 chains and the
four-state reset run.

Not measured on these working runs: the idle ratio, and the SLVT and
hold-buffer shares of grade-1 and grade-2; the release build's figures are
in the release record. The SLVT share rose from 2.19% to 4.87% without any
SLVT budget being spent by hand, from the repair's own threshold swaps.

grade-7: how much of the top's SLVT the routed top needs (probe)
-----------------------------------------------------------------

A probe on the release build's routed top, not a layout run: ``make
grade-vt-probe`` (``scripts/vt_probe.tcl``) at commit b9397a7, on the top
of release 2.0 (build of 51712a4, its own flow extraction), read without
writing the database back. It turns each SLVT cell of the top back to its
LVT twin, from the most setup slack down, and keeps the LVT cell only while
the cell's own output and the whole top keep the given margin at SS; the
twins share footprint and pins, so no wire changes. Hold is then timed at FF
in a session of its own with the FF libraries and the slice's FF view.

.. list-table::
   :header-rows: 1

   * - Top (flow extraction)
     - as routed
     - margin 40 ps
     - margin 20 ps
   * - SLVT cells (share of 57,448 logic cells)
     - 11,199 (19.49%)
     - 7 (0.01%)
     - 0
   * - setup at SS
     - +56.9 ps
     - +40.1 ps
     - +27.0 ps
   * - hold at SS / FF
     - +15.8 / +5.3 ps
     - +16.4 / +5.6 ps
     - +16.4 / +5.6 ps
   * - slew and load violations
     - 0
     - 0
     - 0
   * - leakage of the top's cells at SS
     - 1.54 mW
     - 0.48 mW
     - 0.48 mW
   * - top's cell power at SS (the layout tool's default activity)
     - 109 mW
     - 102 mW
     - 102 mW

After the probe the worst setup path runs from the input port
``dp_profile[1]`` into the top's own ``u_gather.head_select[7]`` (+27.0 ps
with no SLVT left). The seven cells kept SLVT at a margin of 40 ps are
repair buffers and remapped gates (``rebuffer32581``, ``load_slew33763``,
``load_slew33765``, ``remap40745``, ``remap40748``, ``remap40751``,
``rebuffer41427``); ``remap40748`` and ``rebuffer41427`` lie on that path,
and the others were not traced. The
spine segments that grade-4 missed by 10.2 ps keep more than 27 ps with
every cell LVT: once allowed SLVT, the repairs also sized and buffered those
segments differently, and that change, not the SLVT, closed them.

So the top's 19.49% SLVT (idle ratio 6.11% against release 1.2's 3.04%)
buys 17 ps of setup margin above +40 ps, for about 1.1 mW of leakage and
7 mW of cell power at SS. Release 2.0 keeps its layout as signed off: the
share is within the 35% cap and the idle ratio within 15%, and the change
would need the top signed off and released again. A threshold-recovery
stage on the routed top, after the post-route repair and keeping 40 ps,
is the proposed next step; the figures above are the flow's, and sign-off
read the routed top 1.4 ps below the flow (+55.5 against +56.9 ps).
Not run: the probe on the slice (4.87% SLVT), the idle-power check and
sign-off on a probed top.
