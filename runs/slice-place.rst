Slice placement
===============

slice-place-1
-------------

The slice was placed from the synthesized netlist of run synth-1 on a core of
182.6 x 128.8 um, derived from 7,987 um2 of cells (at scan-flop area) at 62%
plus 10,631 um2 of macros with halos. Utilization outside macros and halos
was 62.0% at the floorplan and 66.8% placed, the rest being port buffers and
the scan_en tree. All 13,445 flops were swapped to scan flops and stitched
into eight chains of 1,680 or 1,681.

WNS was -23.4 ps, TNS -39.8 ps, on two endpoints::

    bc_valid (372 ps after budget) -> issue decision -> carry-in of the
    7-bit header-queue count adder (6 FAx1, about 190 ps) -> count[6]

The count adder sat behind the issue decision, which depends on the
``bc_valid`` pin. The RTL now derives the queue occupancy from the pointers,
and the same placement on that RTL met timing (+0.4 ps). The worst path then
was the write-buffer forwarding: return handle, 14 compares, youngest match,
and about 300 ps of buffer tree fanning the select out to 288 data bits.

The first placement also held 5,200 removed cells (INVxp33 and others),
because the stock floorplan step repairs timing before any hook sets the
approved list. The list is now set in the floorplan hook.

slice-place-2
-------------

The forwarding select is now registered one-hot in the read cycle, in five
copies, and picks the entry's word in the syndrome stage.

.. list-table::
   :header-rows: 1

   * - Path, placed
     - Before repair, old
     - Before repair, new
     - After repair, new
   * - read cycle into forwarding
     - -28.9
     - +141.2
     - +131.3
   * - syndrome stage
     - +56.5
     - +16.8
     - +77.7

The rejoin outputs were identical cycle for cycle on a directed forwarding
bench (three seeds), and the project's bench passed. The same placements show
about -148 ps before repair from the landing register through the encoder to
the write-buffer entries, which repair closes (run slice-route-2, +13.8 ps),
but with little to spare.
