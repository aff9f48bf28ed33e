Project checks
==============

Sign-off of ``rse_slice`` and ``rse_top`` is the installed sign-off command
together with the checks below, which cover what that command does not
measure. Each check reads the newest layout stage of a level that is not older
than the stage before it, so that a database left from an earlier run is never
taken, and prints the stage it used. Each exits non-zero on any miss and on any
input that it cannot read, and each has a fault target that feeds it a bad input
from ``tests/cases`` and must see it refused. The checks need the Makefile to
include ``scripts/checks.mk`` after the layout and testbench includes.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Bar
     - Fault target and bad input
   * - scan shift simulation
     - ``make scan-sim``
     - every chain of both levels shifts with its stitched length and
       polarity, and every ``scan_out`` is low while ``scan_en`` is low
     - ``make scan-sim-fault``, ``tests/cases/scan_faults.tcl``
   * - idle power
     - ``make idle-power``
     - idle standard-cell power at most 15% of sustained load's, at SS, for every slice and the top
     - ``make idle-power-fault``, ``tests/cases/power_gates_open.tcl``
   * - flat timing
     - ``make flat-timing``
     - no negative setup or hold slack in any corner and mode
     - ``make flat-timing-fault``, ``tests/cases/flat_fast_clock.sdc``
   * - flow results and cell census
     - ``make flow-check``
     - legal macros and placement, supplies connected, every net routed, no
       router violation, every constraint matched, no unconstrained endpoint,
       no negative slack; census: no removed cell, SLVT at most 35% of
       instances, hold buffers at most 7% of cell area, at least 95% of flops
       behind a clock gate
     - ``make flow-check-fault``, ``tests/cases/flow_check_macro_overlap.def``;
       ``make check-census``, ``tests/cases/census_removed_cell.v``
   * - LEF pins
     - ``make lef-pins``
     - every signal pin of each level's abstract LEF on the edge and layers
       that the floorplan targets give its port, supply pins on the supply
       layer
     - ``make lef-pins-fault``, the slice's LEF with ``clk`` moved to the
       outer edge
   * - four-state reset
     - ``make xcheck``
     - no control output of the top or of any slice is unknown in reset or in
       the 200 cycles after it
     - ``make xcheck-fault``, the same run with both resets left high

Scan shift simulation
---------------------

``scripts/scan_sim.tcl`` runs in the layout tool on the level's database. It
writes the netlist without physical-only cells and traces every chain from its
``scan_in`` port through buffers and inverters to the next SDFH ``SI`` pin, to
the pin of a hardened block, or to the ``scan_out`` port behind its AND gate.
The traced length must equal the length in the stitch report, every scan flop
must lie on exactly one chain, and the inverters between flops must come in
pairs. A chain of the top that passes through a slice takes the slice's traced
length. The testbench ``tests/scan/scan_tb.sv`` then runs the netlist in
Verilator with cell models built from the SS Liberty functions, the project's
SRAM models and a clock gate model of ``tests/scan/clock_gate.v``. Flops start
from random values. With ``scan_en`` high it shifts a pseudo-random stream into
each chain at 100 MHz for twice the longest chain plus 64 cycles, and finds the
latency and polarity at which ``scan_out`` repeats ``scan_in``. Each SDFH
inverts once, so a chain of N flops must show the stream after N shifts,
inverted when N is odd. It then fills every chain with the level that shows as
1, drops ``scan_en`` and checks that every ``scan_out`` falls at once and stays
low for 32 clocks. The top is run with the slice's netlist in all eight places,
so the 64 chains that it passes through are flushed too. A chain that is not
stitched fails. The stuck-at coverage of the chains and the capture cycle are
not checked, and the models carry no timing, so hold on the chains is left to
the shift mode of sign-off. The top's bench takes about 20 minutes to build,
the slice's about 3.

Idle power
----------

``scripts/idle_power_trace.sv`` instantiates the unchanged testbench one level
down and, only when ``+power_saif`` is given, writes a SAIF of ``dut`` over the
window that the testbench reports for its run and then ends the run. The
``sustained`` and ``idle`` runs are first run as the testbench's own runs,
which must pass and give their windows, and then again for the SAIF. The
``sustained`` run holds the load of Specification, section Sustained load:
one window in which the intake takes a spill every cycle for rotating slices,
for the top, and then one window for each slice in which that slice alone
takes a spill, or an issue and a rejoin, every cycle.
``scripts/idle_power.tcl`` reads the level's database at SS with the SS
libraries and the SDC of the ``func`` mode, with extracted parasitics once the
level is routed and parasitics estimated from the placement before. It gives
each flop's ``QN`` the inverted activity of the RTL register that the flop is
named after, each clock gate's ``GCLK`` and each macro output the activity of
the same pin in the RTL, and the level's input ports their own. The rest of the
logic gets the activity that the timer propagates from those pins. The
standard-cell figure is the total less macros and pads. Each of ``u_slice0``
to ``u_slice7`` is measured in its own window and the worst is judged, and
the top in the rotating window. The share of flops behind a clock gate is taken from the
cell census of the same netlist and printed with the ratio. The figures are
estimates in these ways: the timer's propagation replaces the real
activity of combinational cells, clock tree buffers take the activity of the
clock or of the gate above them and glitches are not counted, and the SAIF
counts high and low time from time zero, so a duty is taken as the level at
the start of the window for the time before it. The SRAMs' power comes from
their typical-only Liberty and is left out of the figure.

Flow results and cell census
----------------------------

``scripts/flow_check.tcl`` runs in the layout tool on the newest stage of a
level and judges what CI needs from the flow. A miss fails unless
``signoff/pending`` lists its key (``flow_LEVEL_KIND``), and a row whose check
passes fails as well. The cell census (``scripts/census.tcl``) reads the same
netlist and the installed Liberty files. It counts cells by master and
threshold, names any removed cell, counts one-site fillers apart, counts as
hold buffers the cells that the hold repair names ``hold*``, and counts a flop
as gated when its clock pin is reached from a clock gate's output through
buffers and inverters only.

Four-state reset
----------------

``tb/rse_xcheck_tb.sv`` runs the top's RTL with all eight slices in the
four-state simulator, holds both resets low for 21 core cycles and then
releases them, and checks at every core cycle from the sixth on that no
``pg*_header_valid``, ``pg*_slot_grant``, ``pg*_rejoin_valid``,
``pg*_rejoin_error``, ``dp_ready`` or ``scan_out`` bit is unknown, in reset
and for 200 core cycles after it, and at every ``reg_clk`` cycle from the 24th
core cycle on that ``rp_ack`` is not.

Flat timing
-----------

``scripts/flat_timing.tcl`` first writes the top's netlist from its database,
and parasitics estimated from its placement until the top is routed. It then
times the top with the slice's routed netlist linked into all eight places, the
top's parasitics and the slice's read under each copy with ``read_spef -path``,
in one session for each corner and mode: SS and FF, each in ``func`` and
``shift`` from the top's sign-off constraints. The kit has one extraction rule
set, so the top's one extraction serves both corners, and the slice's views of
each corner carry the same parasitics. The slice's macro derates from its own
constraints are applied as well. Clocks are propagated once the top has a
clock tree and ideal before.

The top's port budgets count from the mean clock arrival at the top's own
registers, as in the top's sign-off, where each slice is a macro; flat, the
slices' flops would join that mean. A first session for each corner and mode
therefore loads the top with the slices' timing views, as sign-off does, and
takes the mean arrival and the register nearest it; the flat session reads the
constraints with those in place of the helpers that compute them, and prints
them. The first session also gives the worst setup and hold slack through the
slices' pins with the views, which the flat session compares with its own.

Each session reports setup and hold WNS and TNS, the boundary comparison, the
five worst paths of each group through a slice's pins, and the three worst
paths overall. The check fails on negative slack, and it also fails, after
printing its figures, while the top's parasitics are estimated or while the
slice's views are older than its final database. The boundary comparison has
no bar of its own here; the margin for it is in Specification, Port budgets.
Crosstalk, signal integrity and the register port's crossings are left to
sign-off, which times each level alone.

LEF pins
--------

``scripts/lef_pins.tcl`` reads the technology LEF and a level's abstract LEF
(the slice's from its views, the top's from its own hand-off views) into the
layout tool, and classifies every pin shape of the macro by the edge it
touches and its layer. Each signal pin must touch only the edge that the
level's floorplan targets (``flow/slice/targets.tcl``, ``flow/top/targets.tcl``,
the same that the floorplan check holds the placed database to) give its port,
on their signal layers, and each supply pin must lie on the supply layer. The
report counts pins by edge and layer.

Results
-------

Figures from the routed databases of slice-route-3 and top-route-22, each
check on the final stage of its level.

.. list-table::
   :header-rows: 1

   * - Check
     - ``rse_slice``
     - ``rse_top``
   * - scan shift simulation
     - 8 chains of 1,652 (chains 0 and 4) and 1,653 flops pass
     - 73 chains pass: chains 0 to 7 of 842 and 843 flops, chain 8
       (``reg_clk``) of 90, and the 64 chains through the slices
   * - idle power at SS
     - 2.150 mW idle against 20.905 to 21.059 mW, 10.21% to 10.28%, worst
       ``u_slice0``. 99.58% of flops gated
     - 1.520 mW idle against 54.231 mW, 2.80%, 99.43% of flops gated
   * - flat timing, top with eight routed slices
     - \-
     - SS ``func``: setup WNS +17.2 ps, hold -13.7 ps. SS ``shift``: setup
       +124.7 ps. FF ``func`` and ``shift``: hold -0.6 ps, setup +226.2 and
       +477.6 ps. Fails on hold (listed in ``signoff/pending``)
   * - flow results and census
     - pass: SLVT 6.41%, hold buffers 5.99%, gated 99.58%, no removed cell
     - hold buffers 12.82% of cell area and 11 reset synchronizer inputs
       untimed by the flow's timer (both listed in ``signoff/pending``);
       SLVT 0%, gated 99.43%, no removed cell
   * - four-state reset
     - with the top
     - pass; with both resets left high, 1,800 unknown samples and a fail
   * - clock tree (extracted)
     - SS 189.0 / 241.1 / 263.3 ps min / mean / max over 13,231 sinks, the
       SRAM clock pins included; FF 111.2 / 144.6 / 156.9 ps
     - ``clk`` SS 614.9 / 626.1 / 644.5 ps over 6,743 registers, FF 382.6 /
       391.5 / 402.7 ps; ``reg_clk`` SS 162.0 / 162.7 / 164.6 ps

The worst flat hold path at SS, -13.7 ps, runs from ``dp_header[916]`` to
``u_intake.skid_header[916]``. In the flat session the input budgets count
from a reference register chosen over the slices' flops as well, whose early
arrival at SS (560.9 ps) lies about 36 ps before the top's own mean (626.1
ps), while the top's sign-off run, with the slices as models, counts from the
top's registers alone and meets hold on these paths. On routed run 16 the
same check read +8.8 ps at SS and +0.8 ps at FF.

Hold table
----------

``make hold-table`` (``scripts/hold_table.tcl``) measures where the top's
hold buffers go, and has no bar. It loads the routed top as sign-off does, at
one corner (FF unless ``HOLD_CORNER=SS``) with the sign-off run's extraction,
traces each ``hold*`` buffer through its fanout to register, slice and output
pins, and prints for each interface the buffers, their area, the worst hold
slack with and without them (their cell delay set to zero) and the parts of
each requirement: skew, derate on the shared and the unshared part of the
tree, common-path credit, uncertainty and library hold. It also ranks the
approved buffers and inverters by hold delay per area at that corner. It
fails when the layout, the extraction, the slice's view or the cell list is
missing, or when the extraction is older than the layout. Its figures for
routed run 16 are in the run records, "Top hold buffering by interface".
