Queue floor ECO of release 2.2
==============================

Release 2.2 mends the rule by which the slice arbiter's pass-over count
returns to zero (Specification, section Queue floor ECO). In release 2.1 a
decision with ``bc_valid`` high cleared the count, because no header is
issuable in that cycle. A spill to the slice in every second or third cycle
then kept the count below three, and credited ports took every slot while
headers waited. The bench's tests floor_slice and floor_top, with every port
of the slice at quantum 1, period 1 and requesting, show it on release 2.1's
arbiter (``make floor-bench-old-arbiter``, and the same binary with
``+keep_going`` for the cases after the first):

.. list-table:: Issuable decisions in a row that went to ports
   :header-rows: 1

   * - Case
     - Release 2.1's arbiter
     - Mended
   * - floor_slice_third (slice 0, a spill every third cycle)
     - 106 (every decision judged)
     - 3 (25.0% of 384 to headers)
   * - floor_slice_second (slice 0, every second cycle)
     - 52
     - 3 (25.0% of 256)
   * - floor_top_second (slice 2, spills to slices 2 and 5 in turn)
     - 51
     - 3 (25.0% of 256)
   * - floor_top_third (slice 2, spills to slices 2, 5 and 6 in turn)
     - 105
     - 3 (25.0% of 384)

On release 2.1's arbiter the judging stops once the slice nears its ready
threshold, so every decision judged went to a port. The figures of the
mended column are those of the run ``reserve`` in slice-floor-signoff-1,
which ends with the four cases.

The cause was one line of ``rse_arbiter``: ``passed <= spill ? 2'd0 :
quiet_passed``. The count is now held through a decision in which a header
waits and only ``bc_valid`` keeps it back.

Runs floor-1 to floor-3 ran the ECO stage (``eco/floor/floor.tcl``) on
release 2.1's recovered slice, rebuilt by ``make`` with its DEF's committed
SHA-256 (``9ac52eb6...``), in the working build of this release, with four
threads. The stage takes 20 s, extraction, final timing and GDS 1 minute,
the three timing views 1 minute, and the top's merged GDS and views
3 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Cone
     - What it decided
   * - floor-1
     - 15 cells, reading the header queue's 14 pointer flops
     - the reset read with the wrong polarity; refused by equivalence
   * - floor-2
     - the same, reset mended
     - equivalent; the pointers' new load cost the slice's worst path
       5.1 ps in sign-off
   * - floor-3
     - 4 cells, the count held in every spill cycle
     - the release: no pointer read, 3 hold buffers, flat timing as
       release 2.1's

floor-1: the reset read with the wrong polarity
-----------------------------------------------

The first mend held the count in a spill cycle only while the queue held an
unchosen header (``passed <= spill ? (passed & {2{queue_ready}}) :
quiet_passed``). Synthesis had merged ``queue_ready`` into other logic, so
the cone rebuilt it from the pointers, which differ exactly when the queue
holds an unchosen header: seven XNOR2x2, two AND4, an AND3, two AO21 and
three inverters, 15 cells and 1.72 um2. It took the reset synchronizer's
inverted output for an active-low reset. That output is the reset itself
(``reset = ~stage2``, and the flop has only ``QN``), so the held term acted
only during reset and the function stayed release 2.1's. Placement, routing,
timing and ``[frozen]`` all passed in a sign-off probe; its equivalence
check against the mended RTL's synthesis refused it::

  FAIL  equiv        5 of 6 items passed, 279 s
        fail registers: 2 of 13222 registers' next states differ from the synthesised netlist: u_arbiter.passed[0], u_arbiter.passed[1]

The cone now reads ``reset`` and holds on ``~reset``, as release 1.2's ECO
reads the same flop, and ``make floor-slice-ready`` proves the new netlist
equal to the mended RTL before anything reads its views.

floor-2: the pointers' load
---------------------------

With the reset mended the new netlist was equivalent to the mended RTL, and
a sign-off probe (``--only frozen,slack,equiv,electrical``) passed with
setup +17.0 ps and hold +1.087 ps, against release 2.1's +22.1 and
+1.087 ps. The worst path had become one that the cone loads::

  Startpoint: u_header_queue.read_pointer[2]$_SDFFE_PP0P_
  Endpoint: u_header_queue.head_d1[9]$_DFF_P_
     3    3.2766    0.0458    0.0633    0.3309 ^ u_header_queue.read_pointer[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)

The pointer flop's output net went from 0.80 to 1.13 fF of wire, and the
XNOR2x2, the approved XOR gate with the lowest input capacitance (0.90 fF,
against 1.39 fF for the XNOR2x1), added its pin. Flat timing read +11.3 ps
against its floor of +10 ps (release 2.1: +18.7 ps).

floor-3: the release's stage
----------------------------

The review of the testbench showed that the queue mask is redundant: the
count grows only while a header waits, and the issue that alone empties the
queue clears it, so the count is zero whenever the queue holds no unchosen
header. The mend became ``passed <= spill ? passed : quiet_passed``, the
same function in every reachable state, and the cone no longer reads the
pointers: a NOR2 of each count bit's inverted output with the reset and an
AO21 at each D pin, 4 cells and 0.35 um2. The goals were set again from it
before the run (at most 10 cells added and 20 nets rerouted).

.. list-table:: The stage's figures (flow extraction before, placement estimates after; setup at SS, hold at FF)
   :header-rows: 1

   * - Figure
     - Before
     - Placed
     - Repaired
   * - setup slack at ``u_arbiter.passed[1]/D`` (``bc_valid`` path)
     - +115.1 ps
     - +73.0 ps
     - +23.0 ps
   * - hold slack at ``u_arbiter.passed[0]/D`` (the count's own loop)
     - +15.1 ps
     - -5.6 ps
     - +10.1 ps
   * - worst setup through the registers and port buffer that the cone reads
     - +37.1 ps (extraction), +24.0 ps (estimates)
     - +22.2 ps
     - \-

The hold repair, on the cone's nets alone, put three buffers (two BUFx2, a
BUFx4) on the count's own loop, which the cone's two gates had shortened
below the margin of 10 ps. It reports 945 endpoints under that margin in
the rest of the slice, which it may not touch and which release 2.1 signed
off. In all 7 cells were added, 13 nets routed again with no router
violation, and 30,622 of 30,631 fillers put back. The new netlist and the
mended RTL's synthesis are equivalent to the mended RTL (11 and 94 s).

.. image:: ../doc/images/rse_slice_1100_floor_close.png
   :width: 600

The four cone cells (highlighted) stand along the slice's inner edge near
the count flops, within 85 to 103 um by 2 to 12 um; the three hold buffers
are beside them at x = 89 um.

Flat timing across the top and the eight new slices (``make
floor-flat-ready``): setup +18.7 ps at SS, hold +16.2 ps at SS and +4.1 ps
at FF, as release 2.1's. The slice's worst path in the flow's own final
timing is in rejoin (``u_rejoin.profile3[2]`` to ``source_index4[116]``,
+14.0 ps), away from the cone.
