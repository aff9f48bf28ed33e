Top clock tree and routing
==========================

Runs 1 to 15 took the top from placement to a routed, filled and merged
database. Each stage was judged at the tree and at global route before the
detailed route was started. Setup is at SS and hold at FF on the flow's own
parasitics (placement or global-route estimates, extracted after routing).
Area is the standard-cell area of the top's own cells, the slices left out,
with the hold buffers in brackets. Runs 1 to 11 used the slice views that the
slice run wrote before its port buffers were moved (see the slice record);
runs 12 to 15 the views of the current slice.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - tree
     - -2,944
     - -25,586,252
     - -2,583
     - \-
     - \-
     - \-
   * - 3
     - tree
     - -50.8
     - -332
     - -13.1
     - \-
     - \-
     - 12,150 hold buffers, at the limit
   * - 4
     - tree
     - +3.6
     - 0
     - -35.4
     - \-
     - \-
     - 12,069 hold buffers, at the limit
   * - 5
     - global route
     - -10.5
     - -14.5
     - +6.9
     - 5
     - \-
     - 11,336 (2,450)
   * - 7
     - detailed route
     - \-
     - \-
     - \-
     - 1
     - 19,614
     - \-
   * - 8
     - final
     - +22.2
     - 0
     - +4.3
     - 3
     - 0
     - 9,640 (2,257)
   * - 9
     - final
     - +29.3
     - 0
     - +2.0
     - 0
     - 0
     - 9,635 (2,124)
   * - 10
     - final
     - +36.6
     - 0
     - +3.8
     - 0
     - 0
     - 9,689 (2,281)
   * - 11
     - final
     - +35.1
     - 0
     - +5.0
     - 0
     - 0
     - 9,219 (1,630)
   * - 12
     - final
     - +42.7
     - 0
     - +5.0
     - 0
     - 0
     - 9,428 (1,891), 20.05%
   * - 13
     - final
     - +34.8
     - 0
     - +0.6
     - 0
     - 0
     - 8,622 (1,171), 13.59%
   * - 14
     - final, routed repair
     - +34.8
     - 0
     - +5.2
     - 0
     - 0
     - 8,622 (1,171), 13.58%
   * - 16
     - final, routed repair
     - +34.8
     - 0
     - +5.2
     - 0
     - 0
     - (1,172), 13.58%

Run 1: the tree left the ``clk`` root net unbuffered (latency 875 to 3,763 ps,
slew 9.5 ns at the slice clock pins), because the port hook had marked every
non-clock port net dont_touch and the netlist marks no net as a clock. The
clock ports are now taken from the constraints and left free.

Run 2 lifted the case analysis on ``scan_en`` in the tree repair so that shift
paths would get hold repair. That timed ``scan_en`` to ``scan_out`` (-939 ps)
and 7,273 endpoints that exist in no mode, so the repair keeps the functional
constraints.

Run 3: with the clock gates moved next to the clock pin, ``scan_in[7]`` missed
by 50.8 ps to its first flop at mid-spine, 440 um from its port, and hold
repair stopped at its buffer limit. The chains are now cut into
bands by y, each running east and back, and the gates stay beside their banks,
since a bank whose clock parts from the others at the root leaves no common
path for the reconvergence credit.

Run 4: setup met, hold -35.4 ps at FF on ``dp_meta`` and ``dp_header`` into the
gather head registers, again at the buffer limit. Port budgets count from the
mean clock arrival, and the 5% early and late derates on the part of a 400 ps
tree that the reference register and the capturing one do not share are not
credited back, so every intake input needs 30 to 40 ps of delay at FF. The
buffer limit was raised to 40%.

Run 5: on global routes the insertion delay rose from 627 to 789 ps (SS), the
design repair added 28,260 buffers for long wires and the hold repair 18,041.
The design repair at global route was dropped, since slew and load are
repaired after placement.

Runs 6 and 7: the detailed route reached 0 violations in pass 15, then the
check without the ports found 9,624 Min Area and Width Table markers on M3 and
366 spacing markers on M5 at the north and south die edges. The outer pins had
been drawn 24 x 192 nm on every layer. They now take their layer's stock size.

Run 8: extracted, the tree came out as the tree step had it (591 ps mean at SS
against 745 ps on global routes), so the global-route estimate of the clock is
about 25% pessimistic. About 110 max-slew misses were left at intake port
buffers that the placer had pulled up to 170 um from their pins. The port
buffers now move back to their pins after global placement.

Runs 9 to 11: no overflow (0 / 0 / 0) and no router violation; setup +29.3 to
+36.6 ps, hold +2.0 to +5.0 ps. Left: 11 to 63 max-slew pins, of two kinds:
spine repeater hops of 105 to 140 um that the timing repair sized down after
the design repair (up to 560 ps against 320), and slice output pins such as
``pg_header_data[622]`` and ``[857]``, whose own driver stood 110 um inside the
slice (up to 342 ps at the slice pin). Hold buffers stood at 17.7% to 22% of
the top's cell area.

Run 12, with the slice's views built ahead of the top by make (a clean build
had timed the top against the budget model, -54 ps and 67 unconstrained
endpoints in CI): setup +42.7 ps, hold +5.0 ps, hold buffers 20.05%. Of the
19,070 hold buffers of run 11, 6,389 sat on intake inputs, 2,726 on gather
head inputs and about 8,000 on the slices' ``pg_return_vector`` inputs; the
tree step inserted 14,184 and the repair on global routes another 7,688 for
622 endpoints, against a tree that the global routes put 25% late.

Run 13: the repair on global routes aims at setup, and the slice's port
buffers sit at its pins. Hold buffers fell to 13.59% (11,805 from the tree
step, 2,121 from the setup repair's own hold rounds), setup +34.8 ps, hold
+0.6 ps. No slice pin is over the slew limit; six spine hops are (335 to
370 ps, ``u_spine.east_header[944]``), of 110 to 125 um behind BUFx6f.

Run 14 added a post-route repair on extracted parasitics as the last step of
the detailed route (``tools/route_eco_top.tcl``). It raised hold to +5.2 ps and
kept setup, but left the six spine pins: the router took round the crowded
spine the repeaters that it added near them, and the repair took those rounds
back.

Run 15 put a repeater halfway along each net over the slew limit before that
repair, with every routed cell held in place, and routed the changed nets
again. Five of the six hops were fixed; the repair's own rounds then pushed
``u_spine.east_header[940]`` from just under the limit to 322 ps. Run 16 takes
every pin within 5% of the limit (304 ps) as well: eight repeaters, no pin
over the limit at either corner, setup +34.8 ps and hold +5.2 ps. Its third
repair round was taken back because it cost 190 ps of setup.

Runs 17 to 19 change the power grid (cause and drop figures in the top's
sign-off record): no cells in the rows along the north and south die edges
and in the two rows next to each slice, M7 straps of the slices' own over
each slice, M8 and M9 of 2.0 um every 10 and 20 um, and pads of 2 x 8 um.
Run 17 met setup (+26.0 ps) with no overflow and no router violation, but
left ``u_spine.u_gate_east_cfg.u_icg/SE`` at 462 ps, the far load of a scan
enable net behind one BUFx3, which the post-route repair did not touch
because it only split single-load nets. Run 18 kept every stack in the spine
and missed setup by 5.7 ps on a half-segment of the broadcast
(``u_dispatch.launch_header[407]`` to ``u_spine.east_header[407]``, nine
repeaters). Run 19 keeps the spine's every-other-stack rule except on the
first strap of each net at the west edge, and the post-route repair splits
off any load pin near the slew limit: setup +34.4 ps, hold +5.7 ps at FF, no
pin over the slew limit at either corner, no router violation, hold buffers
11.52% of the cell area.

Runs 20 to 22 settle the spine's stacks (drop figures in the top's sign-off
record). Run 20 kept every stack on the straps within 21.6 um of either die
edge: setup +38.5 ps, but the spine's middle over the drop share. Run 21 also
kept every stack in the spine's central 21.6 um: setup +25.7 ps. Run 22 keeps
every stack in the spine, with the repair on global routes aiming 20 ps past
zero setup slack: setup +26.6 ps, no router violation, no pin over the slew
limit.

Run 23 counts the port budgets from the mean clock arrival as a number at
each corner, and the flow times the slow and the fast corner each in a mode
of its own from the clock tree on (cause and before-and-after table in the
record of the top's hold buffering). It reads the views of slice-route-4.

::

    step          setup SS   hold SS   hold FF   hold buffers   mean arrival SS / FF
    clock tree    +42.2 ps   +15.7 ps  +6.4 ps   4.4%           564.3 / 364.3 ps
    global route  +38.3 ps   +8.0 ps   -0.0 ps   4.1%           665.2 / 443.9 ps
    routed        +51.5 ps   +14.0 ps  +5.3 ps   4.1%           549.8 / 353.6 ps

The router closed with no violation and the post-route repair left no pin
over the slew limit. The flow check passes with no listed row: no
unconstrained endpoint in either mode, hold buffers 4.10% of cell area, SLVT
0%, 99.43% of flops gated. Flat timing with the eight routed slices: setup
+23.4 ps at SS (a path inside ``u_slice5``, as the slice's own worst), hold
+14.0 ps at SS and +3.2 ps at FF. Through the slices' pins in ``func`` the
flat figures lie 1.0 to 2.5 ps above those with the slices' views (setup
+53.7 against +51.5 ps at SS, hold +13.9 against +12.9 ps at FF), so the
views are not optimistic there. In ``shift`` the flat setup through the
pins is 122 to 193 ps below the views', on ``rst_n``'s 1.9 ns bound, which
the flat session carries on to the synchronizer inside each slice (415 ps
left at SS); the views end it at the slice's pin, where the slice's own
400 ps bound takes over.

Not checked in the flow: shift-mode hold on the pass-through chains beyond the
flow's own report, IR drop (the sign-off run), DRC and LVS of the merged GDS
(the sign-off run).
