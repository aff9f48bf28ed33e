Top placement
=============

top-place-1 placed a trial netlist of the top (20,770 cells, 7,057
registers, the slice as a black box) on a die of 824.7 x 332.9 um derived from
the slice outline: west strip 50.1 um, channels 9.8 um, spine 60.2 um, outer
strips 5.1 um, north row R0 and south row MX. The slices were timed by a
budget model (inputs due at their budget, outputs valid at the period less
uncertainty less budget), not by their Liberty, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
   * - top register to top register
     - +60.7
   * - top register to slice (spine forward)
     - +58.3
   * - slice to top register (spine return)
     - +49.3
   * - input port to top register
     - +38.7
   * - pg input to slice
     - -1.0
   * - slice to pg output
     - -1.5

The pg pass-through missed on about 16,700 endpoints because the fastest
approved buffer took 25.7 ps and its wire 0.8 ps against the 25 ps share of
the first budget split. The slice now assumes 465 ps at its pg pins, which
leaves the top 35 ps; its pg paths run straight to or from registers.

Three causes were read from the paths and the picture and fixed in the same
run series: mid-spine control registers placed west with the dispatch logic
(``bc_valid`` to slice 7 missed by 67 ps; launch and mid-spine registers are
now placed bit by bit at the x of the slice pins they feed), removed cells
from the stock repair (the approved list is now set in those hooks), and SLVT
rising to 41% as repair chased the zero-margin pg paths (SLVT is barred from
the top's repairs).

A trial global route overflowed 5,512 tracks in thin columns at the M7 straps
in the spine, where the stacked vias from the rails take horizontal tracks.
No area was above 102%. The read-data return from slice 3 through the OR of
all slices had +49 ps; the OR was made one 32-bit word to save 224 spine nets.
