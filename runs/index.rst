Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, and hold at the fast
corner, as the flow reports them unless the row says sign-off. Areas are
standard cells without taps and fill. A dash means the stage did not give the
figure. Each run has a record beside this page.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - both
     - synthesis
     - slice -4.9, top +86.8 (no wires)
     - slice -4.9
     - \-
     - \-
     - \-
     - slice 16,172 (macros in), top 3,357
   * - sizing-1
     - slice, top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - slice 14,585 at C = 12, 15,857 at C = 13
   * - slice-place-1
     - slice
     - placement
     - -23.4
     - -39.8
     - \-
     - \-
     - \-
     - 8,612
   * - slice-place-2
     - slice
     - placement
     - -148 before repair (landing to write buffer)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-place-1
     - top
     - placement, trial global route
     - -1.5 (pg pass-through), +38.7 own paths
     - -18,800
     - \-
     - 5,512
     - \-
     - 50,785 cells
   * - slice-route-1
     - slice
     - detailed route (route1)
     - -20.8 at global route
     - \-
     - +2.1
     - 5
     - 0
     - 9,278
   * - slice-route-2
     - slice
     - views (final5)
     - +13.8; sign-off setup +26.2
     - 0 (less the scan_en feed-through)
     - +2.6; sign-off +1.4
     - 0
     - 0
     - 9,417

Records
-------

.. toctree::
   :maxdepth: 1

   synthesis-first
   slice-place
   top-place
   slice-route

The top's routed runs (tree to final, runs 1 to 11) reached zero overflow and
zero router violations with setup +35.1 ps at SS and hold +5.0 ps at FF in the
flow. Hold buffers are 17.7% of the top's cell area against the 7% bar,
because every intake and pg input with a 0 ps minimum delay needs 30 to 40 ps
at FF, and 35 pins remain over the slew limit. Their record is still to be
written.
