Integration notes
=================

Basalt-RSE is delivered as two hardened levels. ``rse_slice`` is one master,
placed eight times inside ``rse_top``, and ``rse_top`` is placed once per
ingress pipe. Both are routed on ASAP7 with the yield-approved cell list and
fit inside the outline below. The ports and their behaviour are given in
Interface, and the design in Specification.

Hand-over
---------

The Makefile builds every item below from a clean checkout, and none of them
is kept in the repository.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rse_slice``
     - ``rse_top``
   * - routed database
     - yes
     - yes, with the slices as abstracts
   * - GDS
     - yes
     - merged with the slice's and the standard cells'
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model
     - SS (0.63 V, 100 C), TT and FF, from the routed database
     - SS, TT and FF, from the routed database, with the slice's model of
       each corner
   * - Verilog netlist
     - routed, with scan stitched
     - routed, with scan stitched, slices as instances
   * - SPEF
     - SS, TT and FF, sign-off's extraction (the kit has one rule set, so the
       three files are the same)
     - SS, TT and FF, sign-off's extraction, slices as blocks
   * - SDC
     - ``func`` and ``shift`` at SS, TT and FF, standalone, counting from
       the corner's reference register
     - ``func`` and ``shift`` at SS, TT and FF, standalone, counting from
       the corner's mean clock arrivals as numbers
   * - cell census
     - yes, against the approved list of the same build
     - yes, against the approved list of the same build

``make handoff`` puts these in ``build/handoff`` for release 2.2 (section
Release 2.2), ``make handoff-release-2.1`` for release 2.1 (section Release
2.1), ``make handoff-release-2.0`` for release 2.0 (section The 1,100 MHz
grade) and ``make handoff-release-1.2`` for release 1.2, each
with the approved list and the cell table that the census read (``cells/``)
and ``MANIFEST.tsv``, which gives every file's size, SHA-256, the commit that
the build came from and the run that made it. Release 1.2 hands off the ECO slice (section Error counters
in release 1.2) and the top's release 1.1 layout around it, whose GDS holds
the ECO slice and whose timing models are written again against the ECO
slice's. The manifest's first lines list the files that differ from release
1.1's hand-off, read from its manifest, which the repository keeps as
``eco/release_1.1_manifest.tsv``.

The SPEF of each level is the extraction that sign-off timed, copied from
the sign-off run that ``HANDOFF_SLICE_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF``
name (for release 1.2 the folders of ``rse_slice_eco`` and ``rse_top_eco``).
Sign-off extracts each level again from the routed layout, in OpenROAD with
the kit's rule file and via resistances, and writes one file that serves SS,
TT and FF alike. ``make handoff`` stops when a file is missing, and when the
report of that run gives the level's DEF another SHA-256 than the routed
layout's, so parasitics of another layout are never handed off. In
slice-signoff-5 and top-signoff-5 (release 1.1 build of commit 4e83d8e) the
files hold exactly the nets of the layout flow's own extraction, which
release 1.1 handed off, under the routed netlist's names: 58,838 in the slice
and 76,233 at the top, where the slices are blocks whose pins end the nets.
They use the flow's units (ns, pF, ohm) and the divider ``/``. Read back in
the layout tool on the routed database and in OpenROAD on its DEF, they leave
no net unannotated but the 259 unloaded ``CON`` outputs of the slice's full
adders, as the flow's extraction does. Their wire capacitance is 7% below the
flow's and their resistance 1 to 2% above it, and they put the top's ``clk``
mean 12 to 13 ps later (section Port budgets). The Liberty models are still
written by the layout flow on its own extraction.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off's SPEF, each corner
     - Flow's SPEF of release 1.1, each corner
   * - ``rse_slice``
     - 123.0 MB
     - 104.4 MB
   * - ``rse_top``
     - 202.6 MB
     - 241.0 MB

The SDC of each level is handed off once for each mode and corner
(``rse_top.func.ss.sdc`` and so on). It stands alone: the level's common file
is written in, and it sources no file and calls no procedure of the sign-off
command. ``make handoff`` writes it from the project's constraints of that
mode, read on the routed database with that corner's libraries and the
hand-off SPEF as sign-off reads them, and sets each clock arrival that the
constraints took there in place of the call that took it (section Port
budgets). Its first line names the database, SPEF and corner that it comes
from, and it must not be edited. The top's budgets count from its mean clock
arrivals as numbers. The slice's count from the register nearest its mean
arrival, named by its clock pin, because the timer takes that register's
early or late arrival, as each check needs, and gives each output back the
clock path that it shares with the register that launches it. No single
number does the same. With the closest numbers, ten outputs of the slice lose
7.5 ps of setup and hold slack at SS, because their launching flops share
more of the tree with the reference register than the others do.

Timed on the routed layouts and SPEF in the hand-off folder, the hand-off SDC
and the project's constraints give every endpoint the same worst setup and
hold slack to 0.1 ps, for both levels in both modes at SS, TT and FF. The
largest difference at any endpoint was 0.001 ps (``make handoff-sdc-check``,
release 1.1 build of commit 4e83d8e with the parasitics of slice-signoff-5
and top-signoff-5). The hand-off files were read there from a folder outside
the repository. The timing models were written from the common file without
its driving cell, one corner to a session.

The kit's SRAMs are abstract models without layout. The GDS holds them as
empty cells under their macro names (``fakeram_256x64``,
``fakeram7_256x32``, ``fakeram7_64x256``), which the memory views replace at
chip assembly. Figures that rest on their timing and power models are
estimates. The census of each level's routed netlist lists every cell by
name and threshold, with zero cells removed from the approved list, the SLVT
share, the hold-buffer area and the share of gated flip-flops. Physical-only
cells are counted apart. The README states whether both levels are signed
off.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die of ``rse_top``
     - 821.664 x 331.830 um (272,653 um2, 2.48 to 1)
   * - ``rse_slice``
     - 184.302 x 130.680 um (24,085 um2), north row R0, south row MX
   * - routing
     - slice M1 to M6; top M1 to M7 for signals, M8 and M9 for supply
   * - blockage for the chip
     - every layer up to M9 over the whole die

The outline follows from 62% standard-cell utilization of the slice core
outside its macros and halos, and from the floorplan in Specification. It is
fixed at RTL freeze and does not change after that. The chip routes no
signal over the die, and joins its grid to the top only through the pads on
M9 (section Supply).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge of ``rse_top``
     - Ports
     - Layers
   * - west
     - intake ``dp_*``, register port ``rp_*``, ``clk``, ``rst_n``,
       ``reg_clk``, ``reg_rst_n``, ``scan_en``, ``scan_in[8:0]``,
       ``scan_out[8:0]``
     - M4 and M6
   * - north, within slice G's span (G = 0 to 3)
     - ``pgG_*``, ``scan_in`` and ``scan_out`` bits 8G+16 to 8G+9
     - M3 and M5
   * - south, within slice G's span (G = 4 to 7)
     - as on the north edge
     - M3 and M5
   * - east
     - none
     -

The hand-off LEF of each level has its pins as below: 18,473 signal pins at
the top and 3,469 on a slice (``make lef-pins``, which holds every pin to the
edge and layers that the floorplan targets give its port; read on the views
of routed runs slice-route-4 and top-route-23).

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins on M3
     - Pins on M4
     - Pins on M5
     - Pins on M6
   * - ``rse_top``
     - west
     - \-
     - 825
     - \-
     - 824
   * - ``rse_top``
     - north
     - 4,812
     - \-
     - 3,600
     - \-
   * - ``rse_top``
     - south
     - 4,812
     - \-
     - 3,600
     - \-
   * - ``rse_slice``
     - north (outer edge in R0)
     - 1,203
     - \-
     - 900
     - \-
   * - ``rse_slice``
     - south (inner edge in R0)
     - 784
     - \-
     - 582
     - \-

The top's supply pins are its ``VDD`` and ``VSS`` pads on M9, the slice's its
M6 straps.

Slice G spans the die from 50.112 + 193.968G um to 234.414 + 193.968G um
from the west edge for G = 0 to 3, and likewise with G - 4 for G = 4 to 7
(DEF of routed run 23). The parser group's wiring should meet its pins within
that span.

``rse_slice`` has its ``pg_*``, ``scan_in`` and ``scan_out`` pins on its
outer edge and its ``bc_*``, ``cfg_*``, ``clk``, ``rst_n`` and ``scan_en``
pins on its inner edge, on M3 and M5. Its supply pins are its horizontal M6
straps, ``VDD`` and ``VSS``, across its full width. The top's vertical M7
straps land on them.

Supply
------

The top is fed through pads on its M9 straps, which stand for the vias of
the chip's grid above it. Each rail needs a pad of 2.0 x 8.0 um every 40 um
along every M9 strap of its net, centred at y = 20 + 40k um, on the straps
at x = 20k um for ``VDD`` and x = 10 + 20k um for ``VSS`` (k = 0, 1, ...).
Each rail so has a pad on a 20 x 40 um grid, 328 pads in all, which the
top's grid script draws as the pins of ``VDD`` and ``VSS`` and lists in its
report ``2_feed_points.txt``.

The drop analysis draws each slice's current along its centre line, so the
pads beside that line carry the most, and the chip's grid must supply each
pad at the current below. The pads of the west strip carry almost nothing.
Figures are from the static drop analysis of top-signoff-5 (release 1.1),
as ``make pad-currents`` reads it (Project checks, section Pad currents):

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Total
     - Average
     - Largest
   * - ``VDD``
     - 328
     - 738.3 mA
     - 2.25 mA
     - 19.23 mA at (140, 220) um, beside ``u_slice0``'s centre line
   * - ``VSS``
     - 328
     - 738.3 mA
     - 2.25 mA
     - 25.52 mA at (530, 300) um, beside ``u_slice2``'s centre line

The static IR drop of 3% per rail at SS is shared as 1.0% for a slice and
2.0% for the top, measured from the pads with an ideal supply there. Any drop
in the chip's grid before the pads is outside this budget. M8 and M9 carry
only the top's power grid.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Drive
   * - ``clk``
     - 1.05 GHz (952 ps) in ``func``, 100 MHz in ``shift``, from the chip's
       core clock tree. The top's clock latency to its registers and the
       slices is given in its Liberty model, and the top balances its own
       registers to the slices.
   * - ``reg_clk``
     - 200 MHz (5 ns) in ``func``, 100 MHz in ``shift``, with no phase
       relation to ``clk``
   * - ``rst_n``
     - asynchronous, active low, at least 20 ns low, asserted and released at
       any time. The pipe's parser groups must be reset by the same
       ``rst_n``.
   * - ``reg_rst_n``
     - asynchronous, active low, at least 20 ns low, independent of
       ``rst_n``

The timing models give each level's clock latency from its clock pin to its
registers, the shortest and the longest path for a sharp edge, derates
included (hand-off views of slice-route-4 and top-route-23):

.. list-table::
   :header-rows: 1

   * - Model and clock
     - SS
     - TT
     - FF
   * - ``rse_top``, ``clk``
     - 464.1 to 563.7 ps
     - 365.0 to 438.4 ps
     - 307.5 to 371.1 ps
   * - ``rse_top``, ``reg_clk``
     - 176.0 to 187.6 ps
     - 132.7 to 142.4 ps
     - 108.1 to 116.8 ps
   * - ``rse_slice``, ``clk``
     - 148.5 to 225.6 ps
     - 113.7 to 172.9 ps
     - 93.8 to 144.2 ps

The top's tree balances its own registers to the slices' flops, the slices'
own latency taken from their models: on the routed top the mean register
arrival is 549.8 ps at SS and 353.6 ps at FF, over a spread of 21.8 and
19.7 ps (flow report of routed run 23, extracted), and sign-off holds the
registers on port paths within 5% of the period of that mean.

Each tree runs ungated from its clock pin through buffers and inverters to
the clock gates, and that part toggles in every cycle, idle or not. It is
the largest part of each level's idle power. The idle-power check measures
it at SS on extracted parasitics, with the activity of its idle run
(Project checks, section Idle power). On the release 1.1 build of commit
4e83d8e it
gave:

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Buffers and inverters
     - Ends at
     - Wire
     - Pins
     - Power
   * - ``rse_slice``, ``clk``
     - 127
     - 170 clock gates, 55 flops, 9 SRAMs
     - 288.4 fF
     - 1,046.8 fF
     - 1,056.5 uW
   * - ``rse_top``, ``clk``
     - 112
     - 26 clock gates, 26 flops, 8 slices
     - 391.6 fF
     - 314.1 fF
     - 729.3 uW
   * - ``rse_top``, ``reg_clk``
     - 10
     - 2 clock gates, 13 flops
     - 27.5 fF
     - 23.6 fF
     - 11.6 uW

Wire and pins are those of the nets that the ungated buffers drive, and the
power is their internal power and the switching power of those nets. In the
slice this is 65.0% of the idle standard-cell power of 1.625 mW, or 5.1% of
the sustained load's 20.522 mW in ``u_slice0``, against the limit of 15%.
At the top the 740.9 uW of both clocks is 48.1% of the idle 1.539 mW, or
1.5% of the sustained load's 50.673 mW, the slices' own trees not included.

Both resets are synchronized inside the block, and both clocks must run while
a reset is low for the minimum to hold. What each reset alone does is given
in Interface, section Resets. The chip must keep three rules: each reset low
for at least 20 ns with its clock running; the pipe's parser groups reset by
the same ``rst_n``, so that they forget every handle that they hold and none
issued before the reset returns after it; and a register-port master that
keeps to the four-phase handshake of Interface, section Register port,
across either reset. The constraints drive every input with a
``BUFx4_ASAP7_75t_R`` and load every output with 5 fF; the timing models
leave the driving cell out.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
   * - 0 to 7, the top's
     - ``clk``
     - 842 or 843
   * - 8, the register port's
     - ``reg_clk``
     - 90
   * - 8G+9 to 8G+16, slice G's
     - ``clk``
     - 1,652 or 1,653

The chip drives ``scan_en`` high in ``shift`` and holds it low in ``func``.
The scan outputs are ANDed with ``scan_en`` in each level and are low in
``func``. No chain mixes clocks. The lengths above are those that the scan
shift simulation traced on the routed netlists.

The top's timing models carry the arcs of the scan ports below (models of the
release 1.1 build of commit 4e83d8e). Each
figure is read from the tables at 20 ps transition on the clock and data pins
and 5 fF load. A setup or hold figure is the largest over the bits and both
edges, and a delay is given from the shortest early to the longest late arc.

.. list-table::
   :header-rows: 1

   * - Ports
     - Related pin
     - Arc
     - SS
     - TT
     - FF
   * - ``scan_in[7:0]``
     - ``clk``
     - setup
     - -322.4 ps
     - -263.8 ps
     - -230.1 ps
   * - ``scan_in[7:0]``
     - ``clk``
     - hold
     - 500.1 ps
     - 388.1 ps
     - 329.7 ps
   * - ``scan_in[8]``
     - ``reg_clk``
     - setup
     - -46.2 ps
     - -40.2 ps
     - -38.6 ps
   * - ``scan_in[8]``
     - ``reg_clk``
     - hold
     - 118.6 ps
     - 91.8 ps
     - 76.1 ps
   * - ``scan_in[72:9]``
     - ``clk``
     - setup
     - -294.4 ps
     - -256.2 ps
     - -229.8 ps
   * - ``scan_in[72:9]``
     - ``clk``
     - hold
     - 469.6 ps
     - 378.2 ps
     - 327.9 ps
   * - ``scan_out[7:0]``
     - ``clk``
     - clock to output
     - 738.8 to 914.6 ps
     - 552.9 to 674.1 ps
     - 448.8 to 536.1 ps
   * - ``scan_out[8]``
     - ``reg_clk``
     - clock to output
     - 419.5 to 433.0 ps
     - 298.9 to 309.1 ps
     - 228.9 to 237.6 ps
   * - ``scan_out[72:9]``
     - ``clk``
     - clock to output
     - 694.6 to 779.3 ps
     - 524.3 to 580.8 ps
     - 426.6 to 471.9 ps
   * - ``scan_out[7:0]``
     - ``scan_en``
     - combinational
     - 192.5 to 401.6 ps
     - 135.4 to 268.6 ps
     - 101.0 to 196.6 ps
   * - ``scan_out[8]``
     - ``scan_en``
     - combinational
     - 213.7 to 234.8 ps
     - 152.3 to 161.0 ps
     - 114.3 to 118.9 ps
   * - ``scan_out[72:9]``
     - ``scan_en``
     - combinational
     - 963.3 to 2,433.1 ps
     - 687.0 to 1,655.5 ps
     - 517.3 to 1,259.9 ps
   * - ``scan_en``
     - ``clk``
     - setup
     - 2,854.0 ps
     - 1,864.4 ps
     - 1,341.2 ps
   * - ``scan_en``
     - ``clk``
     - hold
     - 396.4 ps
     - 320.4 ps
     - 283.9 ps
   * - ``scan_en``
     - ``reg_clk``
     - setup
     - 466.8 ps
     - 290.8 ps
     - 196.3 ps
   * - ``scan_en``
     - ``reg_clk``
     - hold
     - -51.5 ps
     - -25.8 ps
     - -9.5 ps

Both modes hold ``scan_en`` constant, so its arcs count only where the chip
times a change of it. Its setup against ``clk`` and its arcs to the slices'
scan outputs are long because it reaches the slices through a chain of about
20 buffers, 2.1 ns at SS from the port to the pin of ``u_slice3``.

Port budgets
------------

A budget is the time on the far side of the pin, from the launching clock
edge to the pin for an input and from the pin to the capturing edge for an
output, in both directions. Each counts from the mean clock arrival at the
level's own registers, and the minimum input and output delay is 0 ps: the
chip's side must hold each input at least until that mean arrival and may
change it from then on. Setup and hold uncertainty are 30 ps and 8 ps. The
top takes the mean as a number at each corner (the constraints'
``mean_clock_arrival``), the slice from the register nearest it
(``at_mean_arrival``), for the reason given in Specification, Port budgets.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``rse_top``
     - ``dp_*``
     - ``clk``
     - 380 ps
     - 3 ns
   * - ``rse_top``
     - ``pgG_*``
     - ``clk``
     - 430 ps
     - 3 ns
   * - ``rse_top``
     - ``rp_*``
     - ``reg_clk``
     - 2.5 ns
     - 3 ns
   * - ``rse_top``
     - ``scan_in``, ``scan_out``
     - ``clk``, ``reg_clk``
     - 430 ps
     - 3 ns
   * - ``rse_slice``
     - ``pg_*``, ``scan_in``, ``scan_out``
     - ``clk``
     - 465 ps
     - 3 ns
   * - ``rse_slice``
     - ``bc_*``, ``cfg_*``
     - ``clk``
     - 550 ps
     - 3 ns

The hand-off SDC of each corner carries the arrivals below, which are the
same in both modes. They are taken in the layout tool on sign-off's
extraction, which the hand-off carries (release 1.1 build of commit 4e83d8e,
``make handoff-sdc`` with the parasitics of slice-signoff-5 and
top-signoff-5). The table gives beside them the arrivals that sign-off took
in its own sessions (top-signoff-5, constraints as read) and those of the
layout flow's extraction, which release 1.1 handed off.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Taken
     - SS
     - TT
     - FF
   * - ``rse_top``
     - ``clk``
     - hand-off SDC
     - 562.8 ps
     - 436.8 ps
     - 365.8 ps
   * - ``rse_top``
     - ``clk``
     - by sign-off
     - 562.7 ps
     - 436.7 ps
     - 365.8 ps
   * - ``rse_top``
     - ``clk``
     - release 1.1 hand-off
     - 549.8 ps
     - 424.1 ps
     - 353.6 ps
   * - ``rse_top``
     - ``reg_clk``
     - hand-off SDC
     - 199.8 ps
     - 148.9 ps
     - 120.2 ps
   * - ``rse_top``
     - ``reg_clk``
     - by sign-off
     - 199.8 ps
     - 148.8 ps
     - 120.2 ps
   * - ``rse_top``
     - ``reg_clk``
     - release 1.1 hand-off
     - 200.9 ps
     - 149.3 ps
     - 120.4 ps
   * - ``rse_slice``
     - ``clk``
     - hand-off SDC
     - 230.5 ps
     - 171.1 ps
     - 139.1 ps
   * - ``rse_slice``
     - ``clk``
     - release 1.1 hand-off
     - 231.5 ps
     - 171.4 ps
     - 138.9 ps

Timed with these arrivals on the hand-off SPEF, the top's worst setup and
hold slack in each mode and corner lies within 0.21 ps of sign-off's figures
(``make handoff-sdc-check``, same build and runs).

Release 1.2's hand-off (build of commit a5800b9, parasitics of
slice-eco-release-1 and top-eco-signoff-1) gives the top the same arrivals
to 0.01 ps. The ECO slice's mean is 231.0, 171.4 and 139.3 ps at SS, TT
and FF, and its budgets count from ``u_header_queue.g_side[34].stored[8]``
(SS), ``u_allocator.issued[6]`` (TT) and ``u_allocator.free[139]`` (FF),
the flops nearest that mean. Every endpoint of both levels agrees with the
project's constraints to 0.01 ps there too.

The slice's figures are its mean. Its budgets count from the flop nearest
that mean at each corner, whose rising edge arrives as below:

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference flop of ``rse_slice``
     - Early
     - Late
     - Sign-off's choice
   * - SS
     - ``u_write_buffer.g_entry[0].stored[164]$_DFF_P_``
     - 211.1 ps
     - 250.0 ps
     - ``u_allocator.issued[87]$_SDFF_PP0_``
   * - TT
     - ``u_regs.g_profile[4].word2[7]$_SDFF_PP0_``
     - 156.4 ps
     - 185.8 ps
     - ``u_write_buffer.g_entry[5].stored[131]$_DFF_P_``
   * - FF
     - ``u_landing.landing_record[213]$_DFF_P_``
     - 128.1 ps
     - 150.1 ps
     - ``u_write_buffer.g_entry[4].stored[50]$_DFF_P_``

At each corner the midpoints of 35 to 44 flops lie within 0.01 ps of the
slice's mean, sign-off's choices among them, so which one is nearest rests on
rounding in the timer. The choice still moves the ports, because flops with
the same midpoint differ in their early and late arrival and in the part of
the tree that they share with each output. Timed in the layout tool in
``func`` with sign-off's flops written into copies of the hand-off files,
single port endpoints of the slice moved by up to 10.2 ps and the worst slack
of a corner by up to 1.2 ps, to within 0.13 ps of sign-off's figures. With the flops above, the slice's
worst setup and hold slack lie between 1.1 ps below (TT) and 0.2 ps above
sign-off's. The hand-off SDC names its flop, so a chip flow that reads it
chooses none of its own.

A budget counts from the mean arrival of the extraction that times the
level, so a chip flow with its own extraction should set the arrivals in
these files from it, as the mean rising-edge clock arrival at the level's own
registers.

The constraints of both modes hold ``scan_en`` by case analysis (low in
``func``, high in ``shift``), so neither mode times a path from it. The timing
models carry its arcs (section Scan). ``rst_n`` and ``reg_rst_n`` are
asynchronous and reach only reset synchronizers, so they are bounded by a
maximum delay instead of a budget: 1.9 ns for ``rst_n`` across the top to the
slices' pins and 400 ps from a slice's pin to its synchronizer, one core
period for ``reg_rst_n``.

The slice's ``pg_*`` budget is the top's 430 ps plus 35 ps for the top's port
buffer and its wire. Its ``bc_*`` and ``cfg_*`` budgets leave the top about
400 ps of spine wire per segment. Flat timing across both levels confirms the
split.

Models and open items
---------------------

The SRAMs are the kit's ``fakeram`` macros with typical-only timing and power
views. Every figure that passes through them (the slice's timing into and
out of its memories, its power and so the IR drop at both levels) is an
estimate, and the constraints derate the memories' arcs by 10% for it. The
static IR drop counts each memory at the power that sign-off reads from its
Liberty view, 50.2 mW for a slice's nine memories against the 23.5 mW that
the specification's memory powers give.

``signoff/pending`` is empty at this hand-over. Both levels passed their
whole sign-off runs from a clean checkout at commit 4e83d8e (slice-signoff-5,
top-signoff-5) and their release runs (slice-release-2, top-release-2), and
the project's checks passed on that build (Project checks, section
Results). The sign-off leaves these open
by its own limits:

* the DRC deck ran on a sample of windows (565 of 2,822 at the top);
* ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cell
  pins;
* the memories' figures are the typical-only estimates above.

Both levels' timing models are written from their common constraints, with
``scan_en`` free, so they hold the arcs of both modes. The top's models of
release 1.0 were written from ``func`` and lack the clock-to-output arcs of
``scan_out[8:0]`` and every arc of ``scan_en``. Written again from the common
constraints, they keep every functional table of those models unchanged. The
top's model leaves the 5% early and late cell derates on its delay arcs to
the constraints that time it, as for any macro; without them its outputs came
out up to 47 ps optimistic at SS. Timed with them, alone under the
constraints of ``func``, of ``shift`` and the common ones at SS, TT and FF,
the top's models gave every port group's worst setup and hold slack within
1.2 ps of the routed top's, and every port's own within 1.8 ps (release 1.1
build of commit 4e83d8e; Project checks, section Timing models). In ``func`` the model
also times ``scan_out[8:0]``, which the layout holds low, with a worst setup
slack of +76.4 ps at SS. The reset ports' setup arcs contain the clock
latency, so the top's own bound on ``rst_n``, which ignores clock latency,
can't be carried through the model.

Error counters in release 1.2
-----------------------------

Release 1.2 changes what a write does to each slice's ``ERRORS`` register,
at register port address 0x101 + 0x100 G for slice G. The register still
counts rejoin outputs with ``pg_rejoin_error`` in bits 15:0 and corrected
words in bits 31:16, each count stopping at 0xFFFF, and a read still has no
side effect. A write, which releases 1.0 and 1.1 acknowledge and ignore, now
subtracts its bits 15:0 and 31:16 from the two counts, each stopping at
zero. Events counted in the cycle in which the write lands are added after
the subtraction, so none is lost. Interface, section Clearing ERRORS, gives
the cycle-level behaviour.

Software clears a slice's counts in two transfers:

1. read ``ERRORS`` of slice G and take the two counts;
2. write the value read back to the same address.

The write removes exactly the events that the read returned. Errors that
arrive between the two transfers stay in the counts and are returned by the
next read, so traffic need not stop. A count read as 0xFFFF has stopped and
has missed events since, and software should clear it in this way before it
can count again.

A write to 0xF01 reaches every slice with the same value, while a read of
0xF01 returns the OR of the eight slices' values. Writing back a broadcast
read therefore does not clear what was seen, and the only useful broadcast
write is 0xFFFF_FFFF, which empties every count and discards the events that
no read has returned. A write of 0 changes nothing.

On a part of release 1.0 or 1.1 the same two transfers are harmless but
clear nothing, and only ``rst_n`` clears the counts. Software then takes the
difference between successive reads, and a count that has stopped at 0xFFFF
shows no new error until the pipe is reset. The top's registers, ``ID`` and
``CONFIG`` among them, read the same in every release, so the release
cannot be read from the block itself.

The change lies inside the slice. Release 1.2 leaves the top's ports, pins,
floorplan and the arcs of its timing views as they were in release 1.1, and
the pins of the slice's LEF abstract are unchanged.

The 1,100 MHz grade
-------------------

Release 2.0 runs the engine at 1.10 GHz, a core clock period of 0.909 ns,
with release 1.2's function. It takes release 1.2's place as a drop-in: the
outline, the pins and their order, the LEF pins and the supply pads on M9 are
release 1.2's, which the top's sign-off run checked against release 1.2's
layout (top-1100-signoff-1, ``[frozen]``: no change in ports, pins, pin
order, outline or M9). ``reg_clk`` stays at 200 MHz and scan shift at
100 MHz, and every port budget stays the same number of picoseconds (section
Port budgets).

Chip integration takes again:

* the timing models of both levels at SS, TT and FF;
* sign-off's parasitics of both levels;
* the hand-off SDC of both levels, whose clock period and arrivals change;
* the netlists, routed databases, DEF and GDS, since both levels were laid
  out again from RTL;
* the census of both levels.

Both LEF abstracts of release 2.0 are byte for byte release 1.2's, as are
the approved cell list and its table (hand-off manifest).

The arrivals from which the budgets count, on sign-off's parasitics (release
2.0 build of commit 51712a4, ``make handoff`` with the parasitics of
slice-1100-signoff-1 and top-1100-signoff-1):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - SS
     - TT
     - FF
   * - ``rse_top``
     - ``clk``
     - 622.8 ps
     - 476.6 ps
     - 393.9 ps
   * - ``rse_top``
     - ``reg_clk``
     - 187.0 ps
     - 140.0 ps
     - 113.0 ps
   * - ``rse_slice``
     - ``clk``, mean
     - 241.5 ps
     - 179.1 ps
     - 144.8 ps

The top's clock arrives about 60 ps later than in release 1.2 (562.8 ps at
SS), because its tree is balanced to the slice's flops, whose own latency
grew, and because the grade's tree is longer. The slice's budgets count from
``u_write_buffer.g_entry[0].stored[77]`` (SS, 222.0 ps early and 261.1 ps
late), ``u_regs.g_profile[1].word2[5]`` (TT) and
``u_write_buffer.g_entry[3].stored[34]`` (FF).

Port slack of the new views, from the top's sign-off run at SS: the worst
input path has 55.5 ps (``pg3_return_valid`` into slice 3, against its
430 ps budget), the worst output path 65.2 ps (``pg1_header_data[129]``).
Hold at the ports is at least 15.4 ps at SS (an intake input into the skid
buffer) and 3.6 ps at FF over the whole top. The top's models agree with its
layout at the ports within 1.1 ps for every port group and 1.4 ps for every
port (``make grade-model-timing``).

The supply currents rise with the clock: the die draws 491.0 mW at SS
(465.2 mW in release 1.2), the supply pads carry 2.38 mA each on average and
at most 20.15 mA on ``VDD`` and 26.74 mA on ``VSS``, and the top's static IR
drop is 1.67% on ``VDD`` and 1.57% on ``VSS`` against its 2.0%. The SRAM
figures are the kit's typical-only models scaled to 1.10 GHz, so these are
estimates.

Release 2.1
-----------

Release 2.1 is release 2.0's routed layout with the threshold flavor of
4,969 cells of the slice and 18,755 of the top raised, to take back the
leakage that release 2.0's repairs spent (Specification, section Leakage
recovery). No cell was added, removed or moved and no wire changed, which
both sign-off runs checked against release 2.0's layout
(slice-recovered-signoff-1, top-recovered-signoff-1, ``[frozen]``). The
function, ports, pins and their order, the outline, the supply pads, the
clock trees' cells and both LEF abstracts are release 2.0's, the LEF files
byte for byte.

Chip integration takes again:

* the timing models of both levels at SS, TT and FF;
* sign-off's parasitics of both levels (the wires are release 2.0's, the
  pin loads follow the new cells);
* the hand-off SDC of both levels, whose derived arrivals move slightly;
* the netlists, routed databases, DEF and GDS, whose cell types changed;
* the census of both levels.

A cell at a higher threshold has lighter input pins, so the swapped flops'
clock pins load the tree a little less and the registers are clocked a
little earlier. The arrivals from which the budgets count, on sign-off's
parasitics (release 2.1 build of commit 00b0820, ``make handoff`` with the
parasitics of slice-recovered-signoff-1 and top-recovered-signoff-1), with
release 2.0's in parentheses:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - SS
     - TT
     - FF
   * - ``rse_top``
     - ``clk``
     - 622.7 ps (622.8)
     - 476.4 ps (476.6)
     - 393.8 ps (393.9)
   * - ``rse_top``
     - ``reg_clk``
     - 187.0 ps (187.0)
     - 140.0 ps (140.0)
     - 112.9 ps (113.0)
   * - ``rse_slice``
     - ``clk``, mean
     - 241.5 ps (241.5)
     - 179.1 ps (179.1)
     - 144.8 ps (144.8)

The slice's budgets count from ``u_write_buffer.g_entry[12].stored[276]``
(SS), ``u_rejoin.data3[15]`` (TT) and ``u_regs.g_profile[2].word0[17]``
(FF), the registers nearest the mean at each corner.

The change at the top is the one that the flow's clock report shows too:
the top's registers are clocked 0.2 ps earlier on average at SS and 0.1 ps
at FF, with the same skew (20.0 and 14.2 ps), and the slice's tree is
unchanged to 0.1 ps. Because a budget counts from the mean arrival, an input
path that the recovery did not touch reads that much less hold: the worst
hold at the top's ports, ``dp_header[148]`` into the intake's skid buffer at
FF, is +3.55 ps against release 2.0's +3.65 ps.

Port slack of the new views at SS: the worst input path has +17.1 ps in
the top's sign-off run (``dp_valid`` into the intake's clock gate, against
its 380 ps budget; release 2.0: +55.5 ps on ``pg3_return_valid``), and the
worst output group, ``pg_out``, has +56.4 ps in the model check's layout
timing. The top's models agree with its layout at the ports within 1.8 ps
for every port group and every port, at most on ``scan_out`` in shift mode
(``make grade-recover-checks``, model check).

Leakage and power: the standard cells of the die leak 2.38 mW at SS against
4.70 mW in release 2.0 (the flow's timer, memories apart), and the die draws
485.6 mW at SS in sign-off (491.0 mW). The supply pads carry 2.35 mA each on
average and at most 20.10 mA on ``VDD`` and 26.66 mA on ``VSS`` (2.38, 20.15
and 26.74 mA), and the top's static IR drop is 1.66% on ``VDD`` and 1.57% on
``VSS``. The SRAM figures are the kit's typical-only models scaled to
1.10 GHz, so these are estimates.

Release 2.2
-----------

Release 2.2 mends one rule of the slice's arbiter, by which the pass-over
count returns to zero (Interface, section Slice: header issue and the parser
slot), as an ECO of 7 cells on release 2.1's routed slice: four gates at the
two count flops' D pins and three hold buffers beside them (Specification,
section Queue floor ECO). No start cell was removed, moved or resized and
16 nets were rerouted, which the slice's sign-off run checked against
release 2.1's layout (slice-floor-signoff-1, ``[frozen]``). The top's
layout, netlist and DEF are release 2.1's, merged with the new slice's GDS.
The ports, pins and their order, the outline, the supply pads, the clock
trees and both LEF abstracts are release 2.1's, the LEF files byte for
byte, and the slice's clock arrivals are unchanged to 0.1 ps (241.6, 179.1
and 144.8 ps mean at SS, TT and FF).

Chip integration takes again:

* the slice's netlist, routed database, DEF, GDS, sign-off parasitics and
  census;
* the timing models of both levels at SS, TT and FF, the top's written
  again against the new slice's;
* the top's GDS, which holds the new slice;
* the hand-off SDC of both levels.

The top's DEF, netlist and database are byte for byte release 2.1's, and
its parasitics come from the same wires.

