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
     - ``make idle-power-fault``, ``tests/cases/power_gates_open.tcl``;
       ``make idle-power-tree-fault``, ``tests/cases/power_tree_no_gates.tcl``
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
   * - clock tree report
     - ``make clock-report``
     - no bar: insertion delay and its spread for each clock and corner on
       extracted parasitics; fails when a level has no tree or a clock
       reaches no register
     - none, since it judges nothing
   * - LEF pins
     - ``make lef-pins``
     - every signal pin of each level's abstract LEF on the edge and layers
       that the floorplan targets give its port, supply pins on the supply
       layer
     - ``make lef-pins-fault``, the slice's LEF with ``clk`` moved to the
       outer edge
   * - pad currents
     - ``make pad-currents``
     - no bar: number of pads, total, average and largest pad current of
       each rail in the top's sign-off IR analysis; fails when a file is
       missing or a row can't be read, or when the pads do not carry the
       analysis' power
     - ``make pad-currents-fault``, the ``VSS`` current file cut off, the
       ``VDD`` log missing
   * - hand-off constraints
     - ``make handoff-sdc-check``
     - the hand-off SDC of each level, mode and corner, read from outside the
       repository, gives every endpoint of the routed layout the worst setup
       and hold slack of the project's constraints to 0.1 ps, on the hand-off
       SPEF, which must be sign-off's of the same layout
     - built in: a copy of the top's ``func`` SS file with the core clock's
       arrival 10 ps later must give other slack
   * - top's timing models
     - ``make model-timing``
     - at each corner, in ``func``, ``shift`` and under the common
       constraints, every port group's worst setup and hold slack and every
       port's own within 2 ps of the routed layout's, and no port that the
       layout times left untimed by the model
     - ``make model-timing-fault``, ``tests/cases/model_slow_scan_out.tcl``
       (the SS model with ``scan_out[4]``'s clock-to-output arc 50 ps slower)
   * - four-state reset
     - ``make xcheck``
     - no control output of the top or of any slice is unknown in reset or in
       the 200 cycles after it
     - ``make xcheck-fault``, the same run with both resets left high
   * - ECO start
     - ``make eco-guard``
     - the rebuilt slice DEF has release 1.1's SHA-256, committed in
       ``eco/rse_slice.def.sha256``; the ECO stage checks it before it starts
     - ``make eco-guard-fault``, a copy of the DEF with one filler's
       orientation changed
   * - ECO bench on the old slice
     - ``make eco-bench``
     - every run of the patched bench passes on the patched RTL, the tests
       ``errors_write`` and ``errors_broadcast`` alone too
     - ``make eco-bench-old-slice``: with the release's
       ``rse_slice_regs.v`` in place of the patched one, the runs
       ``errors``, ``errors_write`` and ``errors_broadcast`` must each end
       with a mismatch
   * - release 2.2's start
     - ``make grade-floor-guard``
     - the rebuilt recovered slice and top DEFs have release 2.1's SHA-256,
       committed in ``eco/floor/release_2.1.sha256``; the ECO stage and the
       top's stage check them before they start
     - ``make grade-floor-guard-fault``, a copy of the slice DEF with its
       first filler turned over
   * - release 2.2's bench on the old arbiter
     - ``make floor-bench``
     - every run of the patched bench passes on the mended RTL, the tests
       ``floor_slice`` and ``floor_top`` alone too
     - ``make floor-bench-old-arbiter``: with release 2.1's
       ``rse_arbiter.v`` in place of the mended one, ``floor_slice``,
       ``floor_top`` and ``reserve`` must each end with a mismatch
   * - release 2.2's mended sources
     - ``make grade-floor-sources-present``, before ``grade-floor-checks``
       and the hand-off constraints of release 2.2
     - the mended RTL and bench are in the folder that the checks'
       simulations read (``build/floor/src``, passed on by every ``make
       grade-floor-TARGET``), so that their source lists are never empty
     - ``make BUILD=build/1100 floor-sources-present``, which looks in
       ``build/1100/floor/src``, where no sources are made, and must fail

Release 1.2's layout is the ECO slice in the top's release layout, so the
checks are run on it by ``make eco-checks``. It sets the slice's layout,
views and the top's timing views to the ECO's, the RTL and bench that the
checks simulate to the patched copies, and the pad currents to the top's
ECO sign-off run, and runs the census of both netlists, the scan shift
simulation, idle power, flat timing, the four-state reset run, LEF pins, pad
currents and the timing models. ``make eco-handoff-check`` runs the hand-off
constraints check on release 1.2's hand-off once ``make handoff`` has
written it. ``make signoff`` runs the flow's own results and clock report on
the release flow that the ECO starts from, and ``make eco-checks`` after the
sign-off of both ECO configurations.

Release 2.0, the 1,100 MHz grade, builds in ``build/1100`` and runs every
check there with ``make grade-CHECK`` (``grade-flow-check``,
``grade-scan-sim`` and so on), which calls the check with the grade's
constraints, settings, patched RTL and bench, and the period of 0.909 ns for
the idle-power bench. ``make grade-checks`` runs them all after the grade's
two sign-off runs, and ``make grade-handoff-check`` runs the hand-off
constraints check on the grade's hand-off. Release 2.1's checks are ``make
grade-recover-checks`` and release 2.2's ``make grade-floor-checks``, which
``make signoff`` runs after release 2.2's two sign-off runs; every ``make
grade-floor-TARGET`` first makes the mended sources and passes their folder
on. It runs them with the new
slice's layout and views, the top's views written against them, the mended
RTL and bench for the simulations and the top's sign-off run for the pad
currents; ``make grade-floor-handoff-check`` checks release 2.2's hand-off.
The fault targets are the same checks on the same bad inputs.

Scan shift simulation
---------------------

``scripts/scan_sim.tcl`` runs in the layout tool on the level's database. It
writes the netlist without physical-only cells and traces every chain from its
``scan_in`` port through buffers and inverters to the next SDFH ``SI`` pin, to
the pin of a hardened block, or to the ``scan_out`` port behind its AND gate.
The traced length must equal the length in the stitch report, every scan flop
must lie on exactly one chain, and the inverters between flops must come in
pairs. A chain of the top that passes through a slice takes the slice's traced
length. The testbench ``tests/scan/scan_tb.sv`` then runs the netlist in the
simulator in four states, with cell models built from the SS Liberty functions,
the project's SRAM models and a clock gate model of
``tests/scan/clock_gate.v``. Flops start unknown. With ``scan_en`` high it
shifts a pseudo-random stream into each chain at 100 MHz for twice the longest
chain plus 64 cycles, and finds the latency and polarity at which ``scan_out``
repeats ``scan_in``. Each SDFH inverts once, so a chain of N flops must show
the stream after N shifts, inverted when N is odd. It then fills every chain
with the level that shows as 1, drops ``scan_en`` and checks that every
``scan_out`` falls at once and stays low for 32 clocks. The top is run with the
slice's netlist in all eight places, so the 64 chains that it passes through
are flushed too. A chain that is not stitched fails. The stuck-at coverage of
the chains and the capture cycle are not checked, and the models carry no
timing, so hold on the chains is left to the shift mode of sign-off. The top's
run takes about 10 seconds, the slice's about 2. In the fault run the ungated
``scan_out`` of chain 5 stays unknown after ``scan_en`` falls and is reported
in each of the 32 clocks.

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

The idle run also measures the ungated part of each clock tree, which runs
from the clock port (``clk``, and ``reg_clk`` at the top) through buffers and
inverters to the first clock gate, register clock pin or macro clock pin. At
the top the slices are macros, so only the top's own cells are counted. For
each clock the check counts the buffers and inverters of that part, sums the
wire capacitance (extracted, SS) and the pin capacitance of the nets that
they drive, and takes their internal power and the switching power of those
nets from the same session, activity and corner as the idle figure. The
clock port's own net is driven from outside the level and is not in the
idle figure, so its capacitance is written to the run's report apart and
left out of the sums. The check prints one line for each level with the
ungated power as a share of the idle figure, the largest share over the
slices for ``rse_slice``. It has no bar, but the level fails when a clock
port is missing, when a clock reaches no clock gate, or when a net of the
ungated part has no extracted wire on a routed database.
``make idle-power-tree-fault`` runs ``u_slice0`` alone twice, once with a
clock port that the slice does not have and once with every clock gate taken
off the tree (``tests/cases/power_tree_no_gates.tcl``), and each must fail.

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
constraints are applied as well. Every session reads ``tools/timer_settings.tcl``,
which turns off the layout tool's delay term for inputs that switch
together. Sign-off's timer has no such term, and the tool put it on other
gates in each flat copy of the slice than in the slice alone (record Flat
timing against the slice's own run). Clocks are propagated once the top has a
clock tree and ideal before.

The top's port budgets count from the mean clock arrival at the top's own
registers, as in the top's sign-off, where each slice is a macro. Flat, the
slices' flops would join that mean. A first session for each corner and mode
therefore loads the top with the slices' timing views, as sign-off does, and
takes the mean arrival of each clock. The flat session reads the constraints
with that number in place of every ``mean_arrival`` call, prints it, and fails
if a call is left for a clock that the first session did not measure. The
first session also gives the worst setup and hold slack through the slices'
pins with the views, which the flat session compares with its own.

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

Hand-off constraints
--------------------

``make handoff-sdc`` (``scripts/handoff_sdc.tcl``, called by ``make
handoff``) writes each level's SDC for each mode and corner into the hand-off
folder. Each file comes from a session of its own with that corner's cell
libraries (the SRAMs' for the slice, the slice's timing view for the top),
the routed database and the parasitics of that corner from the level's
sign-off run (``HANDOFF_SLICE_SIGNOFF``, ``HANDOFF_TOP_SIGNOFF``), in which
the project's constraints are read as sign-off reads them. The files that
they source are written in, the sign-off helper and the procedure around it
are left out, and each clock arrival is set as the session took it, as a
number at the top and as the reference register's pin at the slice. The
target fails when a sign-off run has no report, no parasitics of a corner, or
a report that gives the level's DEF another SHA-256 than the DEF beside the
routed database. It also fails when a line that sources a file or takes an
arrival is left, or when an arrival could not be taken. It prints each
level's mean arrival per clock and corner and the slice's reference register
(``build/handoff_sdc/arrivals.txt``).

``make handoff-sdc-check`` first requires the DEF of each level in the
hand-off folder to have the SHA-256 that its sign-off report gives, and each
hand-off SPEF to equal that run's file byte for byte. It then times the
routed layout of the hand-off folder on that SPEF in two sessions for each
level, mode and corner, one with the project's constraints from the project's
root and one with the hand-off file from a temporary folder outside the
repository, which fails if the sign-off helper's procedures are defined after
reading it. It compares the worst setup and hold slack and the worst slack of
every endpoint, and fails on a difference above 0.1 ps or an endpoint timed
in one session only. The table is written to
``build/handoff_sdc/check/report.txt``. The sessions run four at a time.

Timing models
-------------

``scripts/model_timing.tcl`` times the routed top in the layout tool, at one
corner a session, with that corner's libraries, the slice's view of that
corner and the extraction that came with the top's models. It reads the
constraints of ``func``, of ``shift`` and the common file (the only one that
leaves ``scan_en`` free), and writes every port's worst setup and hold slack
and the mean clock arrivals that the constraints took. A second session times
the model of the same corner alone, one instance under a wrapper with the
routed netlist's ports, with the same constraints. There the mean arrivals
are written in as numbers, since the model has no registers to take them
from. Clocks are propagated in both, and the constraints' derates apply to
the model as to any macro.

The ports are grouped as intake (``dp_*``), parser groups (``pg*``) and
register port (``rp_*``), each by direction, and ``scan_in``, ``scan_out``
and ``scan_en``. Each group's worst slack and each port's own are compared
over the ports that both sessions time. A port that only the model times is
listed and passes, because the layout holds it constant where the model
can't: the top's own ``scan_out`` bits are ANDed with ``scan_en``, which
``func`` holds low. A port that only the layout times fails. The reset ports
are left out, because their bound ignores clock latency, which a model's
setup arc holds inside (``rst_n`` shows 300 ps more slack on the model at
SS).

The bound of 2 ps covers the table interpolation and the driving cell, which
the models leave out. The intact models of the release 1.1 top came within
1.2 ps on a group's worst slack and 1.8 ps at a port (``scan_out[5]`` in
``shift`` at SS).

``scripts/model_arcs.py`` has no bar. It lists a model's arcs at given
transitions and load (``--pins``, ``--slew``, ``--load``), and with
``--compare`` it compares two models table by table and names the tables
that only one of them has.

Results
-------

Figures from the release 1.1 build: ``make -j4 signoff`` in a fresh clone
with ``build/`` empty at commit 4e83d8e, whose layout is identical to routed
slice-route-4 and top-route-23, each check on the final stage of its level.
``make signoff`` ran the checks of that commit, and every check below ran
again on the same build at commit 446a0d9, where the scan simulation and the
idle-power bench had moved to the simulator that the project uses and the
ungated tree, the pad currents, the hand-off constraints check and the check
of the top's timing models had come in. Both runs passed and gave the same
figures.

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
     - 1.625 mW idle against 20.522 to 20.673 mW, 7.86% to 7.92%, worst
       ``u_slice0``. 99.58% of flops gated. Ungated tree: 127 buffers,
       1,056.5 uW, 65.0% of idle
     - 1.539 mW idle against 50.673 mW, 3.04%, 99.43% of flops gated.
       Ungated trees: 122 buffers (``clk`` 112, ``reg_clk`` 10), 740.9 uW,
       48.1% of idle
   * - flat timing, top with eight routed slices
     - \-
     - SS ``func``: setup WNS +23.4 ps (inside ``u_slice5``), hold +14.0 ps.
       SS ``shift``: setup +155.7 ps. FF ``func`` and ``shift``: hold
       +3.2 ps, setup +257.7 and +508.2 ps. Through the slices' pins in
       ``func``, flat lies 1.0 to 2.5 ps above the views (views not
       optimistic); in ``shift``, setup through the pins is 122 to 193 ps
       below the views' on ``rst_n``'s bound, with 415 ps left
   * - flow results and census
     - pass: SLVT 2.21%, hold buffers 5.10%, gated 99.58%, no removed cell,
       no unconstrained endpoint
     - pass: SLVT 0%, hold buffers 4.10%, gated 99.43%, no removed cell, no
       unconstrained endpoint
   * - LEF pins
     - 3,469 signal pins: 2,103 on the outer edge (1,203 on M3, 900 on M5),
       1,366 on the inner edge (784 on M3, 582 on M5); supply on M6
     - 18,473 signal pins: 1,649 west (825 on M4, 824 on M6), 8,412 north and
       8,412 south (4,812 on M3, 3,600 on M5 each); supply on M9
   * - pad currents (top-signoff-5)
     - \-
     - 328 pads a rail, 738.3 mA each, 2.25 mA average; largest 19.23 mA
       (``VDD``, at 140, 220 um) and 25.52 mA (``VSS``, at 530, 300 um)
   * - hand-off constraints, run again on the same build with the
       parasitics of slice-signoff-5 and top-signoff-5
     - every endpoint agrees (59,199 in ``func``, 59,215 in ``shift``, largest
       difference below 0.001 ps); worst setup and hold +32.5 and +17.6 ps at
       SS, +191.8 and +2.7 ps at FF in ``func``
     - every endpoint agrees (82,370 and 82,388, largest difference
       0.001 ps); worst setup and hold +50.4 and +13.1 ps at SS, +254.4 and
       +5.2 ps at FF in ``func``. The copy with the core arrival 10 ps later
       moved setup by +6.5 ps and was refused
   * - top's timing models
     - \-
     - pass at SS, TT and FF in each mode: worst slack of a group within
       1.2 ps, of a port within 1.8 ps; in ``func`` the model alone times
       ``scan_out[8:0]``, worst setup +76.4 ps at SS
   * - four-state reset
     - with the top
     - pass; its fault case (both resets left high) was not run on this build
   * - clock tree (extracted)
     - SS 178.7 / 231.5 / 244.2 ps min / mean / max over 13,231 sinks, the
       SRAM clock pins included; FF 105.4 / 138.9 / 149.4 ps
     - ``clk`` SS 543.1 / 549.8 / 564.9 ps over 6,743 registers, FF 347.3 /
       353.6 / 367.0 ps; ``reg_clk`` SS 199.4 / 200.9 / 202.1 ps

On routed run 22 the flat check read hold -13.7 ps at SS, while its port
budgets counted from a reference register chosen over the slices' flops as
well; it now takes the top's own mean as the top's sign-off does.

Hold table
----------

``make hold-table`` (``scripts/hold_table.tcl``) measures where the top's
hold buffers go, and has no bar. It reads the top's routed database into the
layout tool and times it at one corner (FF unless ``HOLD_CORNER=SS``) on the
sign-off run's extraction, with the slice's view of that corner, the
functional constraints, propagated clocks and on-chip variation. It traces
each ``hold*`` buffer through its fanout to register, slice and output pins,
and prints for each interface the buffers, their area and the worst hold
slack with and without them (their cell delay set to zero). It then breaks
each requirement into parts, by interface and by what launches the path.
Where a register or a slice launches, the parts are skew, the derates on the
shared and the unshared part of the tree, common-path credit, uncertainty and
library hold. A port input launches at the mean arrival of its clock, which
the table prints, as the constraints set it. That number has no derate and
shares no tree with the capture, so the parts are the capture's arrival
against it, its late derate (none of it credited back), uncertainty and
library hold. The mean is taken on the extraction that the table reads, as
in sign-off, and can differ from the flow's own (365.8 against 353.6 ps at FF
on the release 1.0 build). The table also ranks the approved buffers and
inverters by hold delay per area at that corner. It fails when the layout,
the extraction, the slice's view or the cell list is missing or cannot be
read, or when the extraction is older than the layout. Its figures for routed
runs 16, 22 and 23 are in the record Top hold buffering by interface.

The layout tool's timer is not sign-off's, so the table's slacks are close to
sign-off's but not equal. On the release 1.0 build, 99% of the 28,588
endpoints that the table breaks down were within 0.16 ps of sign-off's hold
slack and the 173 below 10 ps within 0.12 ps. The largest difference was
3.4 ps, on an endpoint with 53.3 ps of slack, because the tool times the
inputs of a gate that carry one signal as switching together. The table's
worst slack is +5.2 ps against sign-off's +5.1 ps. Hold is judged on
sign-off's figures.

Pad currents
------------

``make pad-currents`` (``scripts/pad_currents.py``) reads the static IR
analysis of the top's sign-off run (``build/signoff/rse_top`` unless
``PADS_SIGNOFF`` names another) and gives, for each rail, the number of pads,
their total current, the average and the largest pad current and where that
pad lies. It has no bar. The pads are the feed points that the analysis was
given, which its script in ``ir/`` lists in database units, and the units
are read from the run's DEF. The current file ``ir/NET.current.csv`` holds one
row for each resistor of the rail's grid, with its two nodes and its current
in amperes. Every node on a pad is held at the supply, so the current of a
pad is the sum over the resistors with exactly one node on it, vias down to
M8 and the M9 strap on either side. Resistors between two nodes of one pad
carry next to nothing (at most 4 nA on top-signoff-4) and are only reported.

The script fails when a file is missing or a row can't be read, when the
number of rows or the largest current differs from the analysis log's, when
a pad meets no resistor, and when the pads' total differs by more than 1%
from the log's total power over the supply. Each pad's current is
written to ``build/pads/pads.tsv``. ``make pad-currents-fault`` runs it on a
copy of the analysis with the ``VSS`` current file cut off in the middle of a
row, and on one without the ``VDD`` log, and each must fail.
