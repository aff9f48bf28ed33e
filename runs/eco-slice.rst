ECO of release 1.2 on the routed slice
======================================

Release 1.2 lets software take counted events off ``ERRORS`` by a write
(Specification, section Release 1.2). The change was made as an ECO on the
routed slice of release 1.1, rebuilt by ``make`` from the release's own
sources. The rebuilt DEF had release 1.1's SHA-256 (``7b7ab981...``), and
the top, rebuilt in the same build, came out byte for byte equal to release
1.1's (DEF, database and netlist against the manifest of release 1.1).

Runs eco-1 to eco-4 were made in the working build by ``make eco-layout``
from the same start database, with four threads, while ``eco/eco.tcl`` was
written; eco-4 is the script of commit 6ff0741. The stage takes 35 s.

The change
----------

Synthesis of the changed cone alone (``eco/errors_cone.v``) on the approved
list gave 343 cells, 34.3 um2, with 400 ps of the period left for the
registers and wires around it. A first synthesis with 180 ps left gave 279
cells and a logic depth of 719 ps, which the placed wires would have eaten,
so the tighter budget was kept. The script ``eco/eco.tcl``

* finds the 32 counter flip-flops, the 56 registers that the cone reads and
  the clock gate ``u_regs.u_gate_errors.u_icg`` by name,
* adds the cone's cells as ``eco_g*`` and its nets as ``eco_net*``, moves the
  counters' D pins and the gate's enable to the cone's outputs, and feeds the
  cone the nets that drove them before,
* places each cell at the mean of the registers that it reads or drives and
  of its neighbours in the cone, lifts the fillers, locks every release
  cell, and legalizes the new cells alone,
* repairs only if the cone misses its margin of 20 ps setup or 10 ps hold,
* routes again only the nets that gained or lost a pin,
* puts back every filler that no new cell covers and fills the gaps.

.. image:: ../doc/images/rse_slice_eco.png
   :width: 600

.. image:: ../doc/images/rse_slice_eco_close.png
   :width: 600

The new cells (highlighted) sit along the slice's inner edge below the
header macros, within 45 by 36 um around the register block. The legalizer
moved 37 of them over up to 12 rows (7.2 um at most), since the rows at
their places were full.

What failed on the way
----------------------

* eco-1 stopped before the layout tool started: the stage's stamp folder
  was never made.
* eco-2 stopped in the script at the first cone input on a counter's
  inverted output (``corrected_count_n[1]``), which the port map did not yet
  hold.
* eco-3 ran through, but its repair took the cone's worst setup slack on
  the placement estimate from +80.6 to +34.5 ps. With every release cell and
  net under ``dont_touch``, ``repair_timing`` found two setup misses at
  release endpoints within its 20 ps margin, could not touch them, and then
  sized the 53 cone cells that it could reach for area as well (7 smaller,
  46 to a slower threshold). The script now runs the repair only where the
  cone itself misses its margin.
* The first merge of the top's GDS in the flow variant ``eco`` stopped,
  because the variant had no log folder for the merge step's log.

Results
-------

eco-4 needed no repair. Figures of the flow's own final report (extracted
parasitics) and of the sign-off command's partial run on the same layout
(``--only frozen,placement,routing,antenna,slack,clocks,electrical,goals,size``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (eco-4)
   * - cells added, removed, moved, resized (sign-off)
     - \-
     - 343, 0, 0, 0
   * - nets rerouted (sign-off)
     - \-
     - 639
   * - cone's worst setup slack at SS, placement estimate
     - \-
     - +80.6 ps
   * - cone's worst hold slack at FF, placement estimate
     - \-
     - +76.7 ps
   * - cone's worst setup slack at SS, flow's extraction
     - \-
     - +29.7 ps (``request_data[17]`` to ``corrected_count[0]``)
   * - worst setup slack at SS, flow / sign-off
     - +23.4 / +32.6 ps
     - +22.0 / +31.3 ps
   * - worst hold slack at FF, flow / sign-off
     - +2.7 / +2.738 ps
     - +2.9 / +2.739 ps
   * - router violations
     - 0
     - 0
   * - standard cells, area
     - 55,553, 9,155.11 um2
     - 55,896, 9,189.37 um2
   * - SLVT share, hold-buffer share, gated flip-flops
     - 2.21%, 5.10%, 99.58%
     - 2.19%, 5.08%, 99.58%
   * - removed cells
     - 0
     - 0

The 639 rerouted nets are the 466 that the script routed again and 173
neighbours whose wires the detailed router moved to clear the new ones.

Setup got 1.3 ps worse at SS. The worst path is release 1.1's own, from
``u_regs.g_reserve[7].quantum[0]`` to ``u_arbiter.g_port[7].credit[7]``, and
none of its cells changed. Its launch clock runs through the gated clock of
the reservation registers in the register block, whose net now has new wires
beside it: its load rose from 20.73 to 21.32 fF and the launch came 0.9 ps
later, with 0.9 ps more on the data side from the neighbouring wires::

  release 1.1
       28   20.7321    0.0326    0.0269    0.2493 ^ u_regs.g_reserve[7].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                                           1.0861   data arrival time
  release 1.2
       28   21.3218    0.0334    0.0272    0.2501 ^ u_regs.g_reserve[7].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                                           1.0879   data arrival time

The ECO's netlist was proved equal to the patched RTL by the equivalence
checker (``make eco-equiv``: 11 s, and 7 s for the patched slice's
synthesis).
