First synthesis and the sizing parameter
========================================

Run synth-1 synthesized both levels from the full RTL at the slow corner with
the approved list, registers kept and clock gates kept, at the planned
``CONTAINERS`` = 16. Run sizing-1 synthesized the slice again at 12 and 13,
and the top at 13, with the same script, to set the parameter from the counts.

.. list-table::
   :header-rows: 1

   * - C
     - Slice cells
     - Slice registers
     - Slice SRAMs
     - Top cells
     - Top registers
   * - 16
     - 42,034
     - 13,445
     - 9
     - 20,592
     - 7,057
   * - 13
     - 40,356
     - 13,078
     - 9
     - 19,187
     - 6,722
   * - 12
     - 37,342
     - 12,000
     - 8
     - \-
     - \-

The plan has 38,000 instances per slice and 28,000 for the top. The slice
alone comes nearest at C = 12, but there the context store has three data
macros, eight SRAMs a slice and 64 on the die, against the nine and 72 of the
requirements. From 13 to 16, where a slice keeps nine SRAMs, the slice gains
about 560 cells per container and the top about 470. The top is below its
plan at every C, so the summed distance to both plans is nearly the same at 13
(11,169 cells) and 16 (11,442). C therefore stays at the planned 16, where the
record holds all 16 containers that the gather is specified for. Both levels
are well inside their ceilings (72,000 and 56,000 cells, and 1.5 times that
for the synthesized netlist).

About a third of the slice's cells and 6,000 of the top's are inverters behind
flip-flops, because the kit's scan flops have only an inverted output and
synthesis keeps every register's polarity for the equivalence proof.

Timing without wires at SS (OpenSTA, ideal clocks): slice -4.9 ps on
``u_rejoin.return_valid`` to ``u_write_buffer.used[3]``, where one inverter
drives a net that synthesis leaves for layout to buffer; top +86.8 ps. Hold
misses of about 20 ps at the inputs are expected before the tree. SLVT is
0.2% of the slice's cells, and RVT alone missed by 107 ps.

Not run here: equivalence, which came later (Project checks), and any layout.
