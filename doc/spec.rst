Specification
=============

Basalt-RSE is the resubmit engine of one switch ingress pipe. When the
deparser spills a packet that must pass the parser again, the engine keeps a
compact record of the packet's metadata under a handle, queues its header and
sends the header back into the parser ahead of front-panel traffic. When the
parser returns the handle, the engine restores the record into the parser's
metadata vector. The top, ``rse_top``, takes the spills and serves the pipe's
eight parser groups. Each group has one slice, ``rse_slice``, a hardened
partition placed eight times (``u_slice0`` to ``u_slice7``). The design is
closed on ASAP7 at 1.05 GHz with the yield-approved cell list, at about
330,000 instances and 72 SRAM macros as placed.

The ports, their timing, the register maps and the outcome of each
collision are given in Interface. All counts and widths
are for the planned ``CONTAINERS`` = 16 (C below). The record is 16C bits and
the context store has ceil(C/4) data macros and one check-bit macro. At C = 4
a slice has one data macro and is about a third smaller.

Data flow
---------

A spill passes intake, gather and dispatch in the west strip of the die, runs
east along the spine on the broadcast bus, and lands in the slice selected by
``dp_port[5:3]``. In its landing cycle the slice allocates a handle, writes the
header to the tail of its header queue and puts the SEC-DED coded record into
its write buffer, which later writes it to the context store. The re-entry
arbiter issues the header with its handle in one of the group's parser slots.
The parser later returns the handle with its current vector, and rejoin reads
the record, corrects it and scatters it into the vector under the profile
recorded for that handle.

Each handle is free, queued or issued. The slice keeps a free bit and an
issued bit per handle, and a handle is queued when neither is set. Only an
issued handle is released by a return.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Register stages
     - Registers (estimated bits)
   * - Intake
     - ``rse_intake``
     - two-entry skid buffer, registered ``dp_ready``
     - 3,100
   * - Gather
     - ``rse_gather``
     - 2: spill with its profile's selects, then the container mux output
     - 2,900, profile table 640
   * - Dispatch
     - ``rse_dispatch``
     - decision on the oldest spill, launch register at the west end of the
       spine
     - 1,350
   * - Spine
     - ``rse_spine``
     - mid-spine register for slices 2, 3, 6 and 7, return registers
     - 1,420
   * - Register port, ``reg_clk`` side
     - ``rse_regport_front``
     - four-phase handshake, acknowledge synchronizer
     - 90
   * - Register port, core side
     - ``rse_regport_core``, ``rse_cfg_master``, ``rse_commit``
     - request synchronizer, decode, configuration master, commit
     - 200
   * - Top registers
     - ``rse_top_regs``
     - one
     - 170

Intake and gather
~~~~~~~~~~~~~~~~~

The skid buffer holds up to two spills of 1,546 bits (vector, header, port
and profile). ``dp_ready`` is computed from the occupancy that the buffer will
have after the current cycle and is high while that is below two, so a
registered ready cannot let a third spill in. The gather's first stage
registers the spill with the 80-bit select word of its profile, read from the
top's gather table. The second stage registers the record, which sixteen
32-to-1 multiplexers of 16 bits build from the vector, together with the
header, port and profile. The vector itself is not carried past the gather.

Dispatch and broadcast
~~~~~~~~~~~~~~~~~~~~~~

Dispatch looks only at the oldest spill. It sends it when the addressed
slice's ``bc_ready``, as held in that slice's return register, is high, and
otherwise holds it and stops the intake. The launch register at the west end
of the spine holds the broadcast (header 1,024, record 256, port 3, profile 3
and one valid per slice) and the configuration bus (``cfg_write``,
``cfg_addr``, ``cfg_wdata`` and one ``cfg_valid`` per slice). Slices 0, 1, 4
and 5 are fed from the launch register. A second register at mid-spine feeds
slices 2, 3, 6 and 7 with both buses.

Each slice's ``bc_ready`` and ``cfg_rvalid`` come back through one spine
register each, placed at the west end for slices 0, 1, 4 and 5 and at
mid-spine for slices 2, 3, 6 and 7. The read words of each half are ANDed with
their ``cfg_rvalid`` and ORed into one 32-bit word ahead of that half's return
register. The configuration master ORs each word that arrives while its
transfer is open, which gives the OR of eight words that a broadcast read
returns and the addressed slice's word otherwise. This keeps the read data to
64 nets along the spine instead of 256 (see Sizes and margins). The dispatch
loop holds no stage beyond the ones counted in the slice's ready rule.

Register port
~~~~~~~~~~~~~

The ``reg_clk`` side registers ``rp_write``, ``rp_addr`` and ``rp_wdata`` when
it takes a request and holds them, with its internal request, until the
transfer ends. Its states are IDLE, REQUEST, DONE, DRAIN (waiting for the
core's acknowledge to fall) and ABORTED (a core reset was seen during
REQUEST). It samples ``rst_n`` through a separate synchronizer to see a
core reset.

The core side's states are WAIT_LOW (after reset, until it has seen the
request low), READY, BUSY (access running) and ACK (acknowledge held until the
request falls). It samples the held address and data only after its
synchronized request has risen, and it holds read data in a core register
while the acknowledge is high. The ``reg_clk`` side captures the read data
when its synchronized acknowledge rises. The request and acknowledge
synchronizers have no reset, because each must keep following the other
domain's level through a reset of the receiving domain.

The core side decodes ``rp_addr``, runs one configuration transfer at a time
and performs the profile commit described in Interface, section Profile
commit. A register-port write to a slice's profile table is acknowledged by
the top and not forwarded.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Register stages
     - Size
   * - Landing
     - ``rse_landing``
     - landing register, drained in the next cycle
     - 1,287 bits
   * - Allocator
     - ``rse_allocator``
     - one cycle, in the landing cycle
     - 256 free and 256 issued bits, pointer, free count
   * - SEC-DED encoder and error injection
     - ``rse_secded_encode``, ``rse_inject``
     - in the landing cycle
     - 4 words of 64 data and 8 check bits
   * - Write buffer
     - ``rse_write_buffer``
     - FIFO, forwarding compare in the rejoin read cycle
     - 14 entries of 296 bits
   * - Context store
     - ``rse_context_store``
     - single port
     - 4 x ``fakeram_256x64``, 1 x ``fakeram7_256x32``
   * - Header queue
     - ``rse_header_queue``
     - single port, read in the cycle after the issue decision
     - 4 x ``fakeram7_64x256``, side queue of 64 x 11 bits
   * - Profile array and counts
     - ``rse_profile_array``
     - written in the landing cycle, read in the rejoin read cycle
     - 256 x 3 bits, 8 counts of 9 bits
   * - Re-entry arbiter
     - ``rse_arbiter``
     - decision, header read, output register
     - per port 52 bits of setting and state, pass-over count
   * - Rejoin
     - ``rse_rejoin``
     - 5, listed below
     - about 3,200 bits
   * - Configuration registers
     - ``rse_slice_regs``
     - pin register, access, response
     - profile copy 8 x 80 bits, ``RESERVE``, ``INJECT``, ``ERRORS``

A slice holds about 13,300 register bits (estimated), of which the write
buffer takes 4,100 and the rejoin pipeline 3,200.

Landing and allocation
~~~~~~~~~~~~~~~~~~~~~~

The landing register takes the broadcast when ``bc_valid`` is high and always
drains in the next cycle, the landing cycle. In that cycle the allocator
gives a handle, the header is written to the queue macros at the write
pointer, the handle and port go into the side queue at the same index, the
record is encoded and pushed into the write buffer with its handle, the
profile is written into the profile array at the handle, and the profile's
count rises by one. All of these are registered at the end of the landing
cycle.

The allocator searches the 256 free bits, ORed with the one-hot release of the
same cycle, for the first free handle at or after the pointer plus one. It is
built as two find-first-set trees of 16 groups of 16, one on the bits masked
by the thermometer code of the pointer plus one and one on all bits, and a
final select. It uses no fractional-drive cell and meets 952 ps at the slow
corner as a single stage. Handle reuse is described under Handle reuse.

``bc_ready`` is a register computed from the registered counts of free
handles, free queue entries and free write-buffer entries and from the
synchronized reset. The threshold is a parameter of the slice equal to the
ready loop (five stages, see Sizes and margins). The rule lets the handles,
the header queue and the write buffer each fill exactly, so all 256 handles
can be in use.

Write buffer and context store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write buffer is a circular FIFO of 14 entries, each holding the handle,
the record padded to whole 64-bit words and its check bits. Each entry sits
behind a clock gate of its own. It is pushed in each landing cycle and drains its
oldest entry into the context store in any cycle in which the return
register holds no return. In the rejoin read cycle the return handle is
compared with each valid entry, and the youngest match is registered one-hot
with a hit flag (five copies of the select, one per 64-bit group, to keep its
fan-out small). In the syndrome stage the select picks the entry's word, which
takes the place of the macro output. The entry cannot change in between: a
push writes only the free tail entry, and a drain needs a cycle without a
rejoin read, so the earliest drain falls on the edge that captures the
selected word.

The context store has one port. Its address is the return handle in a rejoin
read cycle and the draining entry's handle otherwise. Its write enable is the
drain and its macro enable is a read or a drain. Data word w occupies data
macro w, and its check byte occupies bits 8w+7:8w of the check-bit macro.

Header queue and issue
~~~~~~~~~~~~~~~~~~~~~~

The queue holds 64 headers in four macros side by side, header bits
256k+255:256k in macro k, with write and read pointers and a count. The side
queue of handle and port is held in flip-flops. A landing writes the queue in
its landing cycle. An issue reads it in the cycle after its decision, which
the issue rule keeps free of landings.

The arbiter decides in cycle d from its registered requests, credits and queue
state and from the raw ``bc_valid`` pin, which tells whether a landing will
take the queue in d+1. The decision logic computes the outcome for both values
of ``bc_valid`` and selects with it at the end, to keep the path from the pin
short. Grant and header reach the outputs together three cycles after the
decision (decision register, macro read or grant delay register, output
register). Each port holds a 4-bit quantum, an 8-bit cap, a 16-bit period,
a 16-bit period counter and an 8-bit credit. A 2-bit count of pass-overs
enforces the queue floor, by which queued headers get at least one of every
four decisions in which a header is issuable. The decision list and the rule
for the count are in Interface, section Slice: header issue and the parser
slot.

Rejoin
~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work in the cycle that the edge ends
   * - 1
     - return
     - the return register takes valid, handle and vector
   * - 2
     - read
     - handle state check and release, context store read, write-buffer
       compare, profile array read
   * - 3
     - syndrome
     - check bits recomputed from the macro output or the forwarded entry,
       syndrome per word
   * - 4
     - correction
     - correction per word, scatter selects from the profile table
   * - 5
     - output
     - scatter into the carried vector, output register

The vector and the flags ride along the stages, and each stage sits behind a
clock gate enabled by its valid. The output therefore appears in cycle r+5
for a return in cycle r, one cycle inside the limit of six.

Counts and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

Each profile's 9-bit count rises at a landing and falls at the rejoin output
of an issued handle, and both can happen in one cycle. ``BUSY`` is the OR of
each count's bits. The ``ERRORS`` counters stop at their maximum, and from
release 1.2 a write subtracts from them (section Release 1.2). The
configuration slave registers ``cfg_*`` at the pins, performs the access at
the end of the next cycle and registers the response, as Interface, section
Configuration bus, gives.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Per slice
     - Die
     - Size (um)
     - Area (um\ :sup:`2`)
     - SS power for IR drop (mW)
   * - ``fakeram_256x64``
     - context store, record data
     - 4
     - 32
     - 16.72 x 42.0
     - 702.2
     - 2.5
   * - ``fakeram7_256x32``
     - context store, check bits
     - 1
     - 8
     - 8.36 x 42.0
     - 351.1
     - 1.5
   * - ``fakeram7_64x256``
     - header queue
     - 4
     - 32
     - 33.25 x 46.8
     - 1,556.1
     - 3.0
   * - Total
     -
     - 9
     - 72
     -
     - 9,384.5 per slice
     - 23.5 per slice

The macros are instantiated only inside the wrappers ``rse_sram_ctx_data``,
``rse_sram_ctx_check`` and ``rse_sram_header`` (macro instance ``u_macro``).
The slice names the wrappers ``u_ctx_data0`` to ``u_ctx_data3``,
``u_ctx_check`` and ``u_header0`` to ``u_header3``, and the floorplan finds
them by these names. The clock pins take ``clk`` directly and the macro enable
gates each access. Read data is used only in the cycle after the read. Signal
pins are on M4 along one edge of each macro. M1 to M4 are blocked over the
macros, and M5 and M6 cross them. The macros' timing and power come from the
kit's abstract models, so figures that rest on them are estimates.

SEC-DED code
------------

Each 64-bit word of the record is protected by a Hsiao (72,64) code with
eight check bits. Column j of the check matrix for data bit j is, for j = 0
to 55, the j-th 8-bit code of weight 3 in ascending numeric order, and for
j = 56 to 63 one of the first eight codes of weight 5 in ascending order
(0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit k covers data
bit j when bit k of column j is set, and its own column is 1 << k. Check bits
0 to 7 then cover 28, 28, 28, 27, 27, 26, 23 and 21 data bits, so each
syndrome bit is an XOR of at most 29 inputs, five levels of two-input XOR.

The syndrome is the recomputed check byte XOR the stored one.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Meaning
     - Action
   * - zero
     - no error
     - none
   * - equal to the column of data bit j
     - single data-bit error
     - bit j is flipped, one corrected word is counted
   * - equal to 1 << k
     - check bit k in error
     - data passes unchanged, one corrected word is counted
   * - any other value
     - uncorrectable
     - the return is an error

An even-weight non-zero syndrome is a double error. An odd-weight syndrome
that matches no column (a weight-5 code past the first eight, or weight 7)
is also treated as uncorrectable. Injected flips are applied after encoding,
so they reach the stored copy only.

Handle reuse
------------

The allocator's pointer names the last handle given, and a search starts one
past it. A released handle h is therefore given out again only when a search
reaches it, after every handle that is free, or becomes free, between the
pointer and h. A duplicate or stale return of h is caught while h is free or
queued. It goes undetected from the moment h, given out again, is issued
until the new packet returns h. In that window it takes the new packet's
record and releases h, and the new packet's return is then reported as an
error.

With returns in issue order every handle is reused after 256 allocations.
With returns out of order reuse can be immediate. When every handle between
the pointer and h is in use, h is given to a spill that lands in the same
cycle as its release. That header can be issued in the next cycle, so the
undetected window can open two cycles after the release. The window cannot be
closed without a tag on the returning handle, which the parser interface does
not carry.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Registers
   * - core
     - ``clk``
     - 952 ps (1.05 GHz)
     - 10 ns
     - intake, gather, dispatch, spine, core side of the register port,
       all slices
   * - register port
     - ``reg_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns
     - ``reg_clk`` side of the register port

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with 5%
OCV. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. In
``shift`` the scan enable is high and both clocks run at 100 MHz. The SDC is
in ps and fF.

The only paths between the two clocks are the held address, data and read
data of the register port and the first stages of its two synchronizers. They
are constrained with a datapath-only maximum delay of one core period
(952 ps), not cut. The reason is that the receiving side samples a held bus
only after the request or acknowledge launched with it has passed two
synchronizer stages, so the bus has at least one full receiving period to
settle. ``rst_n`` and ``reg_rst_n`` feed only reset synchronizers, so their
paths have a maximum delay in place of a clocked budget (1.9 ns for
``rst_n`` across the top to the slices' pins, one core period for
``reg_rst_n``, 400 ps inside a slice) and no hold check, because both inputs are
asynchronous. ``scan_en`` is held low by case analysis in
``func``.

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - internal request
     - ``reg_clk``
     - ``clk``
     - two-flop level synchronizer, not reset
   * - write flag, address, write data
     - ``reg_clk``
     - ``clk``
     - held while the request is high, sampled after the synchronized request
   * - acknowledge
     - ``clk``
     - ``reg_clk``
     - two-flop level synchronizer, not reset
   * - read data
     - ``clk``
     - ``reg_clk``
     - held while the acknowledge is high, sampled after the synchronized
       acknowledge
   * - ``rst_n``
     - asynchronous
     - ``reg_clk``
     - two-flop synchronizer giving the core-down level
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - the same domain
     - two-flop reset synchronizer in each level

Resets
------

Both resets are asynchronous, active-low inputs. Each is synchronized by two
flip-flops of its domain, in the top for ``clk`` and ``reg_clk`` and in each
slice for ``clk``, and all registers use the synchronized reset
synchronously, since no ASAP7 scan flop has an asynchronous reset. Control,
valid, state, pointer, counter and configuration registers are reset, and
data registers are not. Every clock gate's enable includes the synchronized
reset of its domain, so that gated registers see the reset. What each reset
does, and the outcome of a register transfer cut by either, are given in
Interface, section Resets.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - What it must clear
     - Time
     - Minimum
   * - ``rst_n``
     - two synchronizer stages and one gated edge of ``clk``
     - 3 x 952 ps = 2.9 ns
     - 20 ns
   * -
     - the ``reg_clk`` side's sampling of ``rst_n`` (two stages and the
       state that acts on it, from any phase)
     - 3 x 5 ns = 15 ns
     -
   * - ``reg_rst_n``
     - two synchronizer stages and one gated edge of ``reg_clk``, from any
       phase
     - 3 x 5 ns = 15 ns
     - 20 ns

A 2.9 ns core reset would clear the core but could pass between two
``reg_clk`` edges unseen, and the register port would then repeat the old
write after the reset. The core reset's minimum is therefore set by the
``reg_clk`` side. Both minimums are rounded up to 20 ns, which leaves one ``reg_clk``
period for the synchronizers' resolution time.

The top and each slice release their reset through separate synchronizers, so
they can leave reset apart, in either order, by as many cycles as Interface,
section Resets, gives. The order is harmless. A slice raises ``bc_ready`` only
once it is out of reset, so the top sends it nothing before, and the first
configuration transfer after a core reset follows a new request at the
register port, which takes several ``reg_clk`` cycles to arrive.

Clock gating
------------

Every register bank sits behind an integrated clock gate (``rse_clock_gate``,
an ``ICGx2_ASAP7_75t_R``) whose enable is the bank's valid or write enable
ORed with the synchronized reset. A valid bit's gate is enabled by the next
valid, the current valid and the reset. Banks are grouped so that a gate
drives at least eight flip-flops where the function allows. Only a few bits
of control state, the pointers and the synchronizers stay ungated. The
target is at least 95% of flip-flops behind a gate at each level, and the
RTL is written for 97% or more.

The gates' test enable is ``scan_en``. The clock tree puts the gates at its
first levels, so that with no packets and a quiet register port only the
root of each tree, the SRAM clock pins and the ungated bits toggle. Idle
standard-cell power, measured at SS, must be at most 15% of the power under
sustained load, for the top and for every slice.

.. list-table:: Sustained load
   :header-rows: 1

   * - Level
     - Sustained load
   * - ``rse_slice``
     - in every cycle, a spill lands, or a header issues and a vector rejoins
   * - ``rse_top``
     - the intake takes a spill in every cycle, for the slices in rotation

The header queue has one port, so a slice under sustained load lands a
spill in about half of the cycles and issues a header in the others. A
vector rejoins for every header issued, and the write buffer drains to the
context store in the cycles between rejoins. The intake's one spill per
cycle is shared by all eight slices, so they cannot all be under sustained
load at once. Under the top's sustained load each slice lands, issues and
rejoins about once in eight cycles. Each slice is therefore measured over a
window in which the intake offers every spill to that slice alone, and the
top over a window in which the spills rotate over all eight slices.

Scan
----

Full scan uses SDFH flip-flops. Each slice has eight chains, the top eight
chains on ``clk`` and one on ``reg_clk``, and no chain mixes clocks. The
chains are stitched by the flow after synthesis, and until then the RTL ties
the scan outputs low. Each level ANDs its scan outputs with ``scan_en``, so
that they stay low in ``func`` and functional traffic does not toggle them.
The slice's chains are brought out on its outer edge and pass through the top
to die pins beside that slice's group ports, so they do not cross the spine.
Their numbering on ``rse_top`` is given in Interface, section Top ports.

With about 13,300 flip-flops per slice the slice chains are about 1,700 long
(estimated), which takes 17 us per load at 100 MHz. The SRAMs are outside
the chains. The scan shift simulation shifts a pattern through each chain of
both levels and checks it at the outputs.

Approved cell list
------------------

A script of the project derives the list from the installed Liberty files
when the design is built. It removes:

* every fractional-drive cell, that is every cell whose drive field begins
  with ``xp`` (``xp2`` to ``xp75``, the hold buffers ``HB1xp67`` to
  ``HB4xp67`` among them);
* every AND-OR or OR-AND compound with a three-input group, that is every
  ``AO``, ``AOI``, ``OA`` and ``OAI`` name with a 3 among its group digits
  (``AO31``, ``AO333``, ``OA33`` and so on).

With the installed kit the rules remove 61 fractional-drive and 19 compound
cells of the 211 in each threshold flavor, and 131 remain. Cells such as
``AO21``, ``AO22``, ``AO222`` and the full-drive clock gates and scan flops
stay. The list replaces the platform's default exclusions, which would also
remove the scan flops and clock gates that the design needs. Synthesis,
placement, the clock tree and each repair step use it. Physical-only cells
(tap cells, decaps and fillers, among them the one-site ``FILLERxp5``, which
has no device) have no Liberty view, stand outside the list and are counted
apart in the census.

SLVT is used only where a path needs it, because leakage at SS is several
times that at TT, and is held to at most 35% of instances per level. Hold
repair has no hold buffer, so it uses full-drive RVT buffers, the slowest
flavor, and margin from the clock tree. Hold buffering is at most 7% of cell
area. The census of each level's routed netlist reports removed cells (zero),
the SLVT share, hold-buffer area and the share of gated flip-flops.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Die
     - 821.664 x 331.830 um, 2.48:1, from the slice outline
   * - Slice
     - about 183 x 129 um at 62% utilization, snapped to the row height
       (0.27 um) and site width (0.054 um)
   * - Rows of slices
     - north row, slices 0 to 3 west to east, orientation R0, outer edge
       north; south row, slices 4 to 7, orientation MX, outer edge south
   * - Channels
     - 10 um between slices and between the west strip and the first slice of
       each row
   * - Spine
     - about 60 um high, full width between the rows
   * - West strip
     - 50 um wide, full height: intake, gather, register port, dispatch
   * - Outer strips
     - 5 um between each row and the die edge, for the top's port buffers of
       the group ports
   * - East edge
     - the east slices meet the die boundary

The spine holds the launch register at its west end, the mid-spine register
and the east half's return registers at mid-spine, the west half's return
registers, the configuration bus, the repeaters of the long nets and the
clock trunk. Its long nets run on M2, M4 and M6 only, because M7 runs north
and south.

Inside a slice (north-row view), the inner band next to the ``bc_`` pins
holds landing, allocator, encoder, write buffer and configuration registers.
The header queue sits above it as two facing pairs of ``fakeram7_64x256``,
each pair with its pins toward a shared channel, so that write data comes up
from the inner band and read data goes on toward the outer band. The context
store row sits above the header queue, its five macros spread across the row
in the order data 0, data 1, check bits, data 2, data 3, each with its pins
toward a strip of rejoin logic beside it. The outer band holds the return, rejoin and
header output registers and the arbiter under the ``pg_`` pins. The floorplan
script places the macros from this data flow and finds them by query.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Layers
   * - slice
     - outer (north in the north-row view)
     - ``pg_*`` (2,087), ``scan_in``, ``scan_out`` (16)
     - M3 and M5
   * - slice
     - inner
     - ``bc_*`` (1,288), ``cfg_*`` (75), ``clk``, ``rst_n``, ``scan_en``
     - M3 and M5
   * - top
     - north and south, within slice G's span
     - ``pgG_*`` and that slice's 16 scan pins (2,103 per span), each on the
       layer of its slice pin
     - M3 and M5
   * - top
     - west
     - intake (1,547), register port (79), clocks and resets (4),
       ``scan_en`` and the top's nine chains (19)
     - M4 and M6

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Supply
   * - slice
     - M1 to M6
     - rails on M1 and M2 in each row, vertical straps on M5 and horizontal
       straps on M6 over the whole slice, the macros' M4 supply pins tied to
       M5; the M6 straps are the slice's supply pins
   * - top
     - M1 to M7
     - rails on M1 and M2 in its own rows, tied by via stacks to vertical
       M7 straps of 0.544 um every 10.8 um for each net; over each slice
       M7 straps of its own in VDD and VSS pairs every 10.8 um, one pair
       astride the slice's centre line, landing on the slice's M6 pins;
       horizontal M8 straps of 2.0 um every 10 um and vertical M9 straps of
       2.0 um every 20 um for each net over the whole die; pads on M9

The top's grid is sized in Sizes and margins, Static IR drop. The rows
along the north and south die edges and the four rows (1.08 um) next to each
slice's inner and outer edges hold no cells: the die-edge rails lie half
outside the die, and the top's M7 straps stop short of the slices' own
straps, so those rails would get no via stack. Every rail meets a strap of its net
every 10.8 um, in the spine too. With every other stack taken out there, to
leave M4 and M6 tracks to the spine's buses, the repeaters and registers in
the middle of the spine read up to 14.4 mV (routed runs 17 to 21). The full
columns of stacks cost the spine's half-segments up to 40 ps once routed, so
the repair on global routes keeps 20 ps of setup in hand. Apart from the rails, no strap below
M7 runs along the spine.

Static IR drop is judged at SS with the memory powers in Memories. Of the 3%
per rail, 1.0% belongs to a slice and 2.0% to the top, because their drops
add at a slice's cells.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge at the height of the spine. The top's tree
runs a trunk east along the spine with a tap at each column of slices, which
drives the ``clk`` pins of the north and south slice on their inner edges.
The top's own registers in the west strip and the spine are balanced to the
slices' flip-flops, whose insertion delay reaches the top through the slices'
timing models. Each slice builds a tree from its ``clk`` pin to its
flip-flops, clock gates and SRAM clock pins. ``reg_clk`` has a small separate tree in the west
strip and is not balanced to ``clk``. Both trees are built at the slow corner, with clock gates at their first levels. Where the
SDC limits the slew on clock paths, the slew is read at every pin of the
tree on the final layout, at each corner and mode, and ``make signoff``
fails where one is over the limit.

Sizes and margins
-----------------

Figures marked as estimates rest on planned register counts or on the kit's
abstract SRAM models, and are replaced by measured ones as the runs come in.

Slice area
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - standard cells: 13,300 SDFH flip-flops at 0.36, 800 clock gates at
       0.28, 24,000 other cells at about 0.12 (estimate)
     - 8,000
   * - placeable area at 62% utilization
     - 12,900
   * - macros (see Memories)
     - 9,380
   * - halos of 1 um around the macros
     - 1,250
   * - slice
     - 23,530

The 2.5:1 outline then fixes the slice's shape. With slice width W and height
H, the die is 50 + 4(W + 10) wide and 2H + 60 + 2 x 5 high, and a ratio of
2.5 gives W = 1.25H + 21.25. With W x H = 23,530 um\ :sup:`2` this gives
H = 129 um and W = 182.5 um, or about 183 um on the site grid. The macro
stack (46.8 um of header queue, 42.0 um of context store and their halos,
about 93 um) leaves about 36 um for the inner and outer bands. The header
queue row leaves three gaps of about 16 um (two pin channels and the centre),
and the context store row leaves strips between its macros, all of which hold
cells.

Die
~~~

The width is the west strip (50 um), four slices (4 x 183 um) and four
channels (4 x 10 um), 822 um. The height is two slices (2 x 129 um), the
spine (60 um) and two outer strips (2 x 5 um), 328 um. The ratio is 2.51.

Spine height
~~~~~~~~~~~~

.. list-table:: Nets along the spine
   :header-rows: 1

   * - Group
     - West end
     - East of mid-spine
   * - header, record, port, profile
     - 1,286
     - 1,286
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 41
     - 41
   * - ``bc_valid`` and ``cfg_valid``, one each per slice served
     - 16
     - 8
   * - ``bc_ready`` and ``cfg_rvalid``, one each per slice served
     - 16
     - 8
   * - read word, one per half
     - 64
     - 32
   * - ``rst_n``, ``scan_en``
     - 2
     - 2
   * - Total
     - 1,425
     - 1,377

About 1,380 nets run the spine's full length and 1,425 cross its busiest
section. The technology LEF of the kit gives the drawn pitches directly (M2
36 nm, M4 48 nm, M6 64 nm, site 54 x 270 nm), so no scale factor applies. A
60 um spine has 1,660 tracks on M2, 1,250 on M4 and 937 on M6. Counting 75%
of M4 and M6 as usable for long nets, which leaves room for the via stacks of
the supply and the branches to the slices, gives 1,640 tracks, and M2, which
the spine's cells and rails mostly take, adds about 25% of its tracks,
or 415. The busiest section then uses 87% of the usable M4 and M6 tracks and
69% of all usable tracks. A 46 um spine would give only 1,257 usable tracks on
M4 and M6. With eight separate read words the west end would carry 1,615
nets, 98% of the usable M4 and M6 tracks, which is why the read words are
ORed per half.

Pins against edge tracks
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Length (um)
     - Pins
     - Tracks
     - Slots at one pin per two tracks
     - Used
   * - slice, outer
     - 183
     - 2,103
     - M3 5,083, M5 3,812
     - 4,447
     - 47%
   * - slice, inner
     - 183
     - 1,366
     - M3 5,083, M5 3,812
     - 4,447
     - 31%
   * - die, north or south, per slice span
     - 183
     - 2,103
     - M3 5,083, M5 3,812
     - 4,447
     - 47%
   * - die, west
     - 328
     - 1,649
     - M4 6,833, M6 5,125
     - 5,978
     - 28%

The slice's outer edge does not fit on M5 alone (1,906 slots), so its pins
use M3 and M5. The top's port buffers, one per group pin, sit in the 5 um
outer strip over their slice pins: 2,103 ``BUFx4`` cells of 0.378 um take
about 800 um of row length, or five of the strip's 14 rows over a slice's
span (19 rows, less the die-edge row and the four beside the slice).

Ready loop and write-buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Ready loop of an east-half slice
   :header-rows: 1

   * - Cycle
     - Stage
   * - n
     - the slice's counts are read and ``bc_ready`` is computed
   * - n+1
     - ``bc_ready`` register (1)
   * - n+2
     - spine return register (2), dispatch decides
   * - n+3
     - launch register (3)
   * - n+4
     - mid-spine register (4), ``bc_valid`` at the slice
   * - n+5
     - landing register (5), landing cycle

A spill permitted by the counts of cycle n lands in cycle n+5. The spills
that land in cycles n to n+4 were permitted earlier and each takes an entry
that the count of cycle n still shows as free. The landing in n+5 finds an
entry only if that count was at least six, so the threshold is more than
five. A west-half slice lands in n+4 and has one cycle in hand. One master
serves both halves, so all slices use the east-half rule, and a test of the
rule must use an east-half slice.

A queue of 64 headers issued back to back returns as a stream of up to 64
consecutive returns, and during it the write buffer cannot drain. With the
intake taking one spill per cycle for rotating slices, each slice receives
one spill in eight cycles, so eight spills land during the stream. To keep
``bc_ready`` high, at least six entries must still be free after those eight,
so the buffer has 5 + 8 + 1 = 14 entries. It drains one entry per cycle once
the stream ends.

Rejoin latency
~~~~~~~~~~~~~~

Rejoin takes five edges from the return register to the output register
(see Rejoin), against the parser group's limit of six, so the output is in
cycle r+5 and one cycle is left in hand. The syndrome stage is the tightest.
It starts from the macro's clock-to-output of about 0.22 ns in the kit's
model, then adds the registered forwarding select, the 14-to-1 word select,
the mux against the macro output and six levels of XOR (five for the
recomputed check bit, one with the stored bit). On the first placement it had
+17 ps before timing repair and +78 ps after. The compare with the 72
columns and the flip fall in the correction stage.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Top
     - Slice
     - Split
   * - ``pg*``
     - 430 ps in and out
     - 465 ps in and out
     - 35 ps for the top's port buffer and its wire of at most 5 um. The
       first split gave 25 ps, but the fastest approved buffer took 25.7 ps
       and its wire 0.8 ps on the first placed top, so the slice gives 10 ps
       more; its pg paths run straight to or from registers.
   * - ``bc_*``, ``cfg_*``
     - internal
     - 550 ps in and out
     - the top's 550 ps per segment: about 60 ps clock-to-output of the
       launch or mid-spine register, about 90 ps of fan-out and clock skew,
       about 400 ps of buffered spine wire (estimates)
   * - ``dp_*``
     - 380 ps in and out
     -
     - inputs go straight into the skid buffer, ``dp_ready`` is a register
   * - ``rp_*``
     - 2.5 ns on ``reg_clk``
     -
     -
   * - every port in ``shift``
     - 3 ns
     - 3 ns
     -

A segment is about 390 um long: from the launch register at the east edge of
the west strip to the far corner of column 1 (386 um), and from mid-spine to
the far corner of column 3 (about 380 um). At about 1 ps/um for buffered M4
and M6 wire at SS (estimate) this fits the 400 ps. The slice's side of a
``bc_`` or ``cfg_`` pin then has 952 - 550 - 30 = 372 ps, enough for a pin
that goes straight into a register and for ``bc_valid``'s few gates into the
arbiter decision. The slice's side of a ``pg_`` pin has 952 - 465 - 30 = 457 ps. The early
sign-off timing checks each level against these budgets, and flat timing
across the levels confirms the split.

Every budget counts from the mean clock arrival at the level's own registers,
the minimum input and output delays being 0 ps. The top's registers are its
own flip-flops; a slice's pins count by its timing model, and its flops are
not among them. The top takes the mean as a number at each corner; the slice
counts from the register whose arrival lies nearest the mean. The two agree
at the nominal arrival, but a reference register brings its own 5% early and
late derates, which the timer does not credit back against those of the
capturing register. On a tree of 350 to 630 ps that costs a port path about
10% of the latency in hold: on routed run 22, with the reference register at
the top, the intake and gather head registers needed 66 and 48 ps of hold
buffering on average, and hold buffers took 12.82% of the top's cell area
(see the record Top hold buffering by interface). Counted from the number,
the top's share is 4.10% on run 23. The slice's tree is about 240 ps at SS
and 140 ps at FF, where the reference costs about 14 ps at FF, and its hold
buffers stay at 5.1%. One mode holds one number for all its corners, so the
layout flow times each corner of the top in a mode of its own from the clock
tree on; sign-off times one corner a session.

The slice's timing views stand for its netlist in the top's runs. They may
be optimistic at the slice's pins by at most 5 ps, the hold margin to which
the top's flow repairs. Flat timing of the top with the eight routed slices
compares the worst setup and hold slack through the slices' pins, flat and
with the views, at SS and FF in both modes (Project checks, Flat timing).

Static IR drop
~~~~~~~~~~~~~~

At 0.63 V the slice's 1.0% is 6.3 mV per rail and the top's 2.0% is 12.6 mV.
The grid was sized on the sign-off power of slice-signoff-3 and
top-signoff-3: 55.1 mW for a slice and 470 mW for the die, of which 29 mW is
the top's own cells. slice-signoff-4 and top-signoff-4 read 54.7 mW and
465.1 mW, which changes none of the sizes below. Each rail so carries 87.5 mA into each slice and 746 mA in
all, 3.6 uA/um2 over a slice and 0.6 uA/um2 on average over the top's own
rows.

Chip integration feeds each rail through pads on the top's M9 straps, which
stand for the chip's grid above (Integration notes, section Supply): a pad
of 2.0 x 8.0 um every 40 um along every M9 strap of the rail, so that each
rail has a pad on a 20 x 40 um grid, 328 in all. A pad over a slice serves
800 um2 and carries about 2.9 mA.

A slice draws its current evenly over its area through its own grid, and
the top's grid is sized for that draw. Resistances are the sign-off's: 0.40
ohm per square on M7, M8 and M9, 0.38 on M6, 8.2 ohm per V6 and V7 cut and
6.3 per V8 cut.

.. list-table::
   :header-rows: 1

   * - Path
     - Sizing
     - Current
     - Drop
   * - M9 strap between two pads
     - 2.0 um wide, 32 um between pads (6.4 ohm)
     - 2.9 mA a pad, drawn along the strap
     - 2.3 mV (I R / 8)
   * - M8 strap between two M9 straps of its net
     - 2.0 um wide, one every 10 um for each net, 20 um between M9 straps
       of its net (4.0 ohm)
     - 0.73 mA from a band of 10 x 20 um
     - 0.4 mV
   * - M7 strap between two M8 straps of its net
     - 0.544 um wide, one every 10.8 um for each net, 10 um between M8
       straps (7.4 ohm)
     - 0.39 mA from a band of 10.8 x 10 um
     - 0.4 mV
   * - V6 array into a slice's M6 pin
     - 28 cuts on 0.288 x 0.544 um (0.29 ohm)
     - 0.21 mA from 10.8 x 5.4 um
     - 0.1 mV

For that draw the top takes about 3 mV of its 12.6 mV, most of it on M9
between the pads. The margin is kept for the sign-off's analysis, which
treats a slice differently: it joins the slice's supply pins of one net
inside the slice and draws the slice's whole current, 87.5 mA, at their
centre line, where the largest currents into the top's M7 (up to 6.6 mA)
enter. Over each slice the top therefore has M7 straps of its own in VDD and
VSS pairs every 10.8 um, one pair astride the centre line, 0.32 um on either
side. The die-wide straps cannot serve for this, because the slice pitch of 193.968 um
is no multiple of 10.8 um. Under that analysis the current to a slice
gathers on the M8 and M9 straps next to its centre line, and the pads beside
it carry up to 19.23 mA on ``VDD`` and 25.52 mA on ``VSS``, against 2.25 mA
on average over all 328 pads of a rail (top-signoff-5, release 1.1). A
hand estimate that sends one pin's share along the worst path of each
layer at ``u_slice6``, whose centre line lies midway between two VDD M9
straps and whose pin at y = 85.2 um lies midway between
two VDD M8 straps, gives far more than the share (about 11 mV on M9, 7 mV on
M8, 7 mV on M7 and 2.6 mV on M6 and V6), but the joined pins let the current
take the lowest path. The analysis reads 10.0 mV at ``u_slice6`` on VDD and
9.5 mV at ``u_slice0`` on VSS (top-signoff-4, routed run 23), so under it the
top's share is met with 2.6 mV in hand and rests on that analysis, not on
the estimate. The top's own cells draw their current over 0.018 um rails on
M1 and M2 to a stack every 10.8 um, and the worst of them read 5.1 mV on VDD
and 5.0 mV on VSS, in the spine's middle (top-signoff-3, routed run 22).

The slice's own grid has the 6.3 mV from its M6 pins to its cells and
macros, and slice-signoff-4 reads 4.7 mV (0.74%). The drop ahead of the
pads, in the chip's own grid, is outside both shares.

Top size
~~~~~~~~

The document "Basalt-RSE: partition hand-off, yield-approved cell list"
estimates the top at about 28,000 instances. The flow adds one port buffer per group pin (about
16,800) and the spine's repeaters (several thousand), which that estimate does
not appear to include. With about 9,900 flip-flops and the gather's
multiplexers, the placed top is estimated at 40,000 to 48,000 instances,
within the specification's ceiling of 56,000 cells. The first synthesis and
placement give the measured count.

Protocol models
---------------

The handle lifecycle and the store scheduling are the block's ordering rules,
and both are checked in Murphi before their RTL. The models are in
``model/`` and ``make model`` runs them outside CI.

The message model covers spill, issue, return and release, with returns in
any order, duplicates and stale returns, at the smallest number of handles at
which requests collide. A message that a state does not expect is an error.
It checks ownership (a handle belongs to at most one packet, and only an
issued handle is released), data (a rejoin gives the record of the packet
that carried the handle, or an error), order (headers issue in landing order,
rejoin outputs follow return order) and freedom from deadlock.

The pipeline model runs one slice cycle by cycle with the allocator and its
same-cycle release, both single-port stores, the write buffer with its
forwarding and the ``bc_ready`` loop, and with no stall or bypass beyond
those stated here. It checks that no landing finds a full table, that rejoin
always reads the newest record of its handle, that no header is overwritten
before it issues, that headers issue in order and that no state blocks
spills, issues or returns for good. The full five-stage loop only fits the
run time at six handles and six queue and buffer entries, where a return
cannot meet a landing, so the store collisions are checked at a three-stage
loop with the same rule (ready only while every count exceeds the number of
registers in the loop).

Both models pass. Three findings changed this specification and Interface:

* A threshold counted one stage short (four) loses a spill for an east-half
  slice. With a queue of six, no issue and no return, a seventh spill is sent
  in cycle 8 on a count of five and finds the queue full when it lands in
  cycle 11. The bench's fill run replays this at full size.
* A stale return accepted after a reissue can pass records on along a chain
  of reissues. The return of the first packet to lose its record is caught only if the handle
  is not issued again by then. Interface states the window, and the bench's
  stale run replays the chain.
* Returns in every cycle, valid or not, hold off every drain of the write
  buffer. A parser group that returns no more handles than it was issued
  leaves the drains their cycles, so this is stated as a rule of the port and
  not changed in the design.

The models also settle four points: ``bc_ready``
uses the counts of cycle n before that cycle's updates, a handle is issued
from its decision cycle, a record pushed in a read cycle is not seen by that
read, and the record of a released handle still drains to the store. The
sizes, run times and what each model leaves out (SEC-DED, profiles, credits,
resets, a full write buffer) are given in the document "Protocol models" beside the models.

Release 1.2
-----------

Release 1.2 changes one register of the slice. A write to ``ERRORS``
subtracts its field 15:0 from the rejoin-error count and its field 31:16
from the corrected-word count, each stopping at zero, and the events counted
at the edge of the write are added after the subtraction, stopping at
0xFFFF. Software reads the register and writes back the value read, which
removes exactly the events that it has seen, even while new ones arrive
between the read and the write. In releases 1.0 and 1.1 the write is
acknowledged and ignored and only ``rst_n`` clears the counts, so a count
that had stopped at 0xFFFF showed no new error until the pipe was reset.
Interface, section Clearing ERRORS, gives the behaviour in full with the
outcome of each request that meets. The top is unchanged, because it already
forwards register writes to the slices' address 0x01 and to the broadcast
0xF01.

The change is made as a functional ECO on the routed slice of release 1.1.
The top's database is reused as it stands, with the new slice's views and
GDS in place of the old.

Implementation
~~~~~~~~~~~~~~

The change lies in ``rse_slice_regs``. Its write term is ``store &
(request_address == 8'h01) & ~reset``, built from the request registers that
the slice already has. Each counter gains a subtractor with a floor at zero,
an adder for the events of the cycle with a ceiling at 0xFFFF, and a select
in front of its flip-flops, which the write term switches. The existing
next-state logic stays and feeds the other input of the select. The write
term joins the enable of the counters' clock gate ``u_gate_errors``, whose
test enable is still ``scan_en``. No flip-flop, port, SRAM or clock-tree cell
is added.

The ECO's gates are synthesized from the changed cone alone
(``eco/errors_cone.v``), whose inputs are the registers' inverted outputs,
because the slice's scan flip-flops have no true output. On the approved
list, with 400 ps of the period left for the registers and wires around it,
the cone takes 343 cells (34.3 um2). The goals of the slice's ECO
configuration follow from that count: at most 400 cells added, which leaves
57 for repair buffers, none removed or moved, and at most 920 nets rerouted,
twice the cone's 343 new nets and the 115 nets that gain or lose a pin.

Reset keeps priority. The write term includes ``~reset``, and the request
register that it reads is itself masked by the reset, so no write lands in
the first cycle after reset. The gate's enable pin is a data pin of a cell
that the clock tree already holds, so the tree is not changed.

ECO flow
~~~~~~~~

The RTL, constraints and flow of release 1.1 stay as they are, so ``make``
still rebuilds release 1.1's routed slice, and the ECO starts from that
database. The SHA-256 of release 1.1's routed slice DEF is committed in
``eco/rse_slice.def.sha256``. Before the ECO runs, ``make eco-guard``
compares the rebuilt DEF with it and refuses to go on when they differ, and
``make eco-guard-fault`` shows that refusal once on a changed DEF. The
changes to the RTL, the reference model and the testbench are patches in
``eco/``, which ``make`` applies to a copy of the release's sources under
``build/eco/src``.

The ECO script, ``eco/eco.tcl``, holds only the layout tool's OpenROAD
commands. It

1. reads the gates that synthesis makes from the changed cone, on the
   approved cell list, and connects them to the netlist by name;
2. places them on free sites near their loads, with no cell of the start
   database moved;
3. lifts the fillers, puts back every one that no new cell covers, and
   fills the gaps that are left;
4. routes the changed nets incrementally;
5. repairs timing only in the changed cone, with approved cells.

Fillers are outside the frozen placement check, so the refill in step 3
does not break it.

Release 1.2 is signed off by two configurations of the sign-off command:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Design
     - Start of the ``[frozen]`` check
     - Held by the check and the goals
   * - ``rse_slice_eco``
     - the slice after the ECO, under the slice's limits
     - release 1.1's routed slice DEF
     - ports, pins, pin order, outline, placement and clock tree, with goals
       that bound the cells added, removed and moved and the nets rerouted
   * - ``rse_top_eco``
     - the top's unchanged database with the ECO slice's views and GDS
     - the database written in OpenROAD's form from the top's release DEF
     - the top's layout of release 1.1, which the ECO does not change

Release 1.2 was signed off by whole runs of both configurations from a
clean checkout (slice-eco-signoff-1 and top-eco-signoff-1, build of commit
a5800b9) and by release runs on that build (Releases, section Release 1.2).

The top's start is the same layout as its final one in another form. The
sign-off command refuses a start that is the final file itself, and it
cannot read the layout tool's own database. ``rse_top_eco`` has a design file
of its own, which lists the patched slice RTL and bench, so that its bench
cannot pass on the old slice.

The ECO bench adds two tests, ``errors_write`` (one slice: write-back of
even, odd and saturated counts, errors between the read and the write-back,
events in the write's own cycle, writes during and just after ``rst_n``) and
``errors_broadcast`` (all eight slices, counts stopped at 0xFFFF by returns,
writes to 0xF01). The sign-off command allows a bench twelve runs, which the
release's bench already has, so in the ECO bench the run ``errors`` goes on
with both tests after its own, and the design files of both ECO
configurations keep the release's twelve runs. ``make eco-bench`` runs every
run and both tests alone. ``make eco-bench-old-slice`` runs ``errors`` and
both tests against the unpatched slice RTL and passes only when all three
fail with a mismatch.

The 1,100 MHz grade
-------------------

Release 2.0 is release 1.2's design closed at a core clock period of
0.909 ns (1.10 GHz), for the switch's faster part. The RTL is release 1.2's,
``rtl/`` with the ``ERRORS`` patch applied to a copy as release 1.2 builds
it, and the function is unchanged. Both levels are laid out again from RTL in
the same outline, and the top keeps release 1.2's ports, pin places and
supply pads, so chip integration takes the grade as a drop-in with new
timing views. Release 1.2 stays buildable and is signed off by ``make
signoff-release-1.2``.

Every target of the 1,050 MHz grade stands. The port budgets stay in
picoseconds, ``reg_clk`` stays at 200 MHz and scan shift at 100 MHz, the
uncertainties and derates are unchanged, and rates and rejoin latency are
counted in cycles. The memory powers for IR drop scale with the clock to
2.62 mW per 256x64, 1.58 mW per 256x32 and 3.15 mW per 64x256. The grade's
limits and configurations are ``rse_slice_1100`` and ``rse_top_1100``.

Need per level
~~~~~~~~~~~~~~

Taking 43 ps off the period takes 43 ps off every register path of a layout.
On release 1.2's layout that leaves:

.. list-table::
   :header-rows: 1

   * - Timing
     - At 0.952 ns
     - Same layout at 0.909 ns
   * - slice, sign-off (slice-eco-signoff-1)
     - +31.3 ps
     - -11.7 ps
   * - slice, the flow's extraction
     - +22.0 ps
     - -21.0 ps
   * - top, sign-off (top-eco-signoff-1)
     - +50.4 ps
     - +7.4 ps
   * - flat, top and eight slices
     - +22.1 ps
     - -20.9 ps

Flat timing binds, and its worst paths lie inside a slice. It reads the
slice at the flow's own extraction, which is 9.2 ps more pessimistic than
sign-off's on the slice's worst path; every view of the slice (timing
model, flat check, the top's runs) carries the same extraction. The slice is
therefore closed on its own flow's timing, with the extraction gap as its
margin, and not on its sign-off figure alone. The flat figure above is the
one read with the layout tool's joint-input delay term left out, which
sign-off's timer does not have (record Flat timing against the slice's own
run); with the term the release read +19.8 ps.

Port paths at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Inside the block
     - After 30 ps uncertainty
   * - intake ``dp_*``
     - 380 ps
     - 529 ps
     - 499 ps
   * - top ``pg*``
     - 430 ps
     - 479 ps
     - 449 ps
   * - slice ``pg_*``
     - 465 ps
     - 444 ps
     - 414 ps
   * - slice ``bc_*``, ``cfg_*``
     - 550 ps
     - 359 ps
     - 329 ps
   * - ``rp_*``
     - 2.5 ns on ``reg_clk``
     - 2.5 ns
     - 2.47 ns

The slice's budgets are derived again from the top's. On the ``pg`` ports
the slice takes the top's 430 ps and 35 ps for the top's port buffer and its
wire, which do not change with the clock, so 465 ps stays. On ``bc_`` and
``cfg_`` the budget is the spine segment's: clock-to-output of the launch or
mid-spine register, fan-out and about 400 ps of buffered wire, which do not
shrink with the period either, so 550 ps stays and the slice's side loses
the 43 ps. The slice's side of those pins goes straight into registers,
except ``bc_valid``, whose few gates reach the arbiter's decision, so
329 ps suffices.

SLVT budget
~~~~~~~~~~~

At SS a small cell leaks about 1 nW in RVT, 4 to 13 nW in LVT and 23 to
81 nW in SLVT (NAND2x1, INVx2, AND2x2, BUFx4f in the kit's SS libraries), so
a swap from LVT to SLVT adds 20 to 68 nW, about 40 nW for the slice's mix.
Every swap adds its leakage to idle and sustained power alike. With idle
power ``I`` and sustained power ``S`` of the standard cells, ``n`` swaps of
``d`` each keep the idle target while (I + n d) / (S + n d) <= 0.15, so
n <= (0.15 S - I) / (0.85 d).

.. list-table::
   :header-rows: 1

   * - Level
     - S at 1.10 GHz
     - I at 1.10 GHz
     - Swaps allowed by idle
     - 35% of instances
   * - slice
     - 21.5 mW
     - 1.70 mW
     - about 45,000
     - about 19,600
   * - top
     - 53.1 mW
     - 1.6 mW
     - about 190,000
     - about 10,000

S and I are release 1.2's idle-power figures (20.5 and 1.63 mW for a slice,
50.7 and 1.54 mW for the top) with their dynamic part scaled by 1.10/1.05.
The 35% cap binds at both levels before leakage does, so the SLVT budget of
each level is the cap. Spent in full in the slice, it would raise the idle
ratio from about 8% to about 11%. The idle ratio and IR drop are measured
again on the grade's layout.

The slice's repairs took SLVT at 1,050 MHz already, and keep doing so. The
top's repairs were barred from it at 1,050 MHz, where its paths met without
it. At 0.909 ns the top's spine segments from the launch registers to the
mid-spine registers missed by up to 10.2 ps: a segment's 390 um of wire
runs through a chain of repeaters, and the 5% derates on a tree of about
610 ps leave only 23 ps of common path to credit back. The grade's top may
therefore take SLVT in every repair, the plan's first step. The repairs
spent it wherever a swap was their cheapest fix, not only on the spine: the
routed top holds 19.49% SLVT and its idle ratio rose from 3.04% to 6.11%,
both within their bounds, and the slice holds 4.87% (release 2.0 build). No
SLVT was spent by hand, and useful skew, placement bounds and the spine's
repeaters were not needed once the plan's first step had closed the top.

Hold
~~~~

Hold does not depend on the period, and the approved list has no hold
buffers, so hold is repaired with full-drive buffers and the clock tree.
The slice's flow repairs hold with 5 ps in hand from the tree on, as at
1,050 MHz, and then once more on the routed database's own extraction with
4 ps in hand, as the detailed route's last step. The first routed layout at
0.909 ns left a scan hop between two gated branches 1.3 ps short at FF in
sign-off, and the flow's extraction reads such hops about 3 ps better than
sign-off's. A margin of 10 ps from global routing on mended it too, but took
hold buffering to the 7% limit. SLVT is kept off the short paths that set
hold: the repair swaps threshold only on paths that miss setup, and hold is
mended with buffers. The census counts the hold-buffer share of each level.

IR drop
~~~~~~~

A slice's memories draw 24.66 mW at 1.10 GHz against 23.5 mW, and its cells
about 4.8% more as well, so its drop scales from 4.7 mV (0.74%) to about
4.9 mV (0.78%), against 1.0%. The top's worst point scales from 10.0 mV
(1.59%) to about 10.5 mV (1.67%), against 2.0%. The grid is unchanged.
Sign-off on the grade's layout read 1.67% and 1.57% at the top, as
estimated, and 0.54% and 0.45% in the slice, whose worst point is again a
leaf clock buffer in its middle, with less current around it than in
release 1.2's tree (slice-1100-signoff-1, top-1100-signoff-1).

Implementation
~~~~~~~~~~~~~~

The grade builds in ``build/1100`` with its own constraints
(``constraints/1100``) and flow settings (``flow/1100``), which include the
1,050 MHz settings and change only what the grade needs: the constraints'
period and the clock-domain bounds of 0.909 ns, the slice's outline given
as release 1.2's (184.302 x 130.680 um), since the grade's netlist came out
0.5% larger and would have moved the die and every top pin, and the slice's
hold margin. ``make grade-TARGET`` runs any target of the 1,050 MHz build in
the grade's folder, so that no variable reaches the release's targets. The
SHA-256 of release 1.1's top DEF is committed in ``eco/rse_top.def.sha256``
beside the slice's, and ``make release-top-guard`` refuses a rebuilt release
top that differs (``make release-top-guard-fault`` shows the refusal once).

The top's ``[frozen]`` check starts at release 1.2's top as ``make`` rebuilds
it and keeps ports, pins, pin order and outline, with the M9 straps and
their pads as kept layers. The slice's keeps ports, pins, pin order and
outline against release 1.2's slice.

Chip integration takes again every timing view (Liberty at SS, TT and FF of
both levels), the parasitics, the hand-off SDC with its new arrivals, the
netlists, databases, DEF and GDS. The outline, pin places, LEF pins and
supply pads stay (Integration notes, section The 1,100 MHz grade).

Leakage recovery
----------------

Release 2.1 is release 2.0's routed layout with the threshold flavor of
some cells raised. Release 2.0's repairs spent low-threshold cells wherever
a swap was their cheapest fix, far beyond what its paths need: the routed
top held 19.49% SLVT (11,199 cells), the leakage of its own cells at SS rose
from 0.47 to 1.76 mW against release 1.2, and its idle ratio from 3.04% to
6.11%. Release 2.1 moves each cell outside the clock trees to the highest
threshold that its paths allow, at both levels, and changes nothing else:
function, RTL, outline, pins, placement, wires, clock trees and supply
network are release 2.0's.

Flavors
~~~~~~~

The kit's RVT, LVT and SLVT cells of one function and drive share one
footprint, pin shapes and obstructions, and differ only in their implant
layers, so a swap on a routed database needs no placement or routing step,
only new timing, views and GDS. Leakage per flavor, the mean over the input
states that the Liberty lists (``scripts/flavor_leakage.py``):

.. list-table:: Leakage of reference cells, nW
   :header-rows: 1

   * - Cell
     - Corner
     - RVT
     - LVT
     - SLVT
   * - INVx1
     - SS / TT / FF
     - 0.707 / 0.051 / 0.033
     - 4.83 / 0.503 / 0.274
     - 30.7 / 5.10 / 3.30
   * - NAND2xp5
     - SS / TT / FF
     - 0.590 / 0.050 / 0.038
     - 4.13 / 0.467 / 0.266
     - 26.4 / 4.69 / 3.11
   * - DFFHQNx1
     - SS / TT / FF
     - 3.15 / 0.230 / 0.151
     - 21.5 / 2.22 / 1.21
     - 137 / 22.5 / 14.5
   * - SDFHx1
     - SS / TT / FF
     - 3.71 / 0.271 / 0.177
     - 25.3 / 2.61 / 1.41
     - 162 / 26.4 / 16.9

Each step up divides a cell's leakage by about seven at SS. The SS corner is
characterized at 100 C and FF at 0 C, so FF reads below TT. Leakage targets
are set at SS, and TT and FF are reported beside them.

Margin
~~~~~~

The stage keeps setup at SS, on the flow's extraction, at or above a
margin ``M`` on every path it slows. ``M`` is what sign-off and flat timing
can read worse than the stage, added to the +10 ps that sign-off must keep
at each level and flat:

.. list-table::
   :header-rows: 1

   * - Term
     - Register to register
     - Slice ports
   * - Sign-off setup kept at SS
     - 10 ps
     - 10 ps
   * - Largest difference, level's own run minus flat, over every endpoint
     - 0.02 ps (slice), 0.00 ps (top)
     - 57.5 ps
   * - Timing views and models at the ports
     - 2 ps
     - 2 ps
   * - Extraction, the flow's against sign-off's
     - 8 ps
     - (within the above)
   * - ``M``
     - 20 ps
     - 70 ps

The differences were measured on release 2.0 by ``make grade-endpoint-diff``
over all 28,313 endpoints of the slice in each of its eight copies and all
26,201 of the top. Inside the slice, alone and flat timing agree within
0.022 ps on every endpoint that a slice register launches, since the top's
clock insertion is common to both ends. On paths from the slice's ports the
slice alone counts from its port budgets, which the top's real paths can
exceed: ``u_slice3/u_landing.landing_header[805]`` reads 145.2 ps alone and
87.7 ps flat, the largest difference (57.5 ps). The slice's paths from its
inputs and to its outputs therefore keep 70 ps. The top timed with the
slices' views reads no endpoint worse than flat at SS. The models are held
to 2 ps at the ports (measured 1.4 ps). The flow's extraction read the
slice's worst path 9.2 ps worse than sign-off's at 1,050 MHz, and the top's
1.4 ps better at 1,100 MHz (top-1100-signoff-1: +55.5 ps against the flow's
+56.9 ps), so 8 ps is kept for it rather than counted as gain.

Hold
~~~~

A slower data path only helps hold, but a swap still moves hold in two
ways. A register's hold time grows at a higher threshold (a scan flop's SI
at FF needs 11.6 ps in RVT against 7.7 ps in LVT), and a cell at a higher
threshold has lighter input pins, so a driver shared with other paths and
clock leaves gets a little faster. After every batch the stage times hold
at FF and SS in functional and scan shift mode on every endpoint, scan
enable asserted in shift. Its floor on the flow's extraction is release
2.0's sign-off worst hold of the level plus 3 ps, by which the flow's
extraction reads a scan hop better than sign-off's, plus 0.5 ps of drift:
4.6 ps in the slice (sign-off +1.1 ps) and 7.1 ps at the top (+3.6 ps),
and never below the level's worst hold as routed. A swap is undone where a
path falls below the floor, or below its own slack as routed where that was
already under the floor. Only the registers of a hold path are blamed, since
a slower data path helps hold. A loss of up to 0.5 ps on a path through no
swapped cell is the drift of lighter clock pins and is taken, but never
below the level's worst hold as routed.

The stage
~~~~~~~~~

``flow/1100/recover.tcl`` runs on each level's routed database after the
post-route repair, in a flow variant of its own (``recovered``). It reads
release 2.0's database and its extraction as SPEF and never extracts, since
extraction drops the router's patches and the database and DEF that this
session writes would then fail the routing check and the frozen layers.
Every corner of every mode is a mode of its own, because the top's
constraints hold one mean clock arrival per mode.

1. Cells that drive a clock net (buffers, inverters and clock gates) keep
   their flavor, so that insertion delay and skew stay release 2.0's apart
   from the lighter clock pins. Every other cell with an approved twin is a
   candidate.
2. The step to RVT takes the LVT and SLVT cells in order of their worst
   setup slack, most first, in batches of 400. A batch is swapped whole and
   timed, and the swapped cells on each path that falls below its floor are
   put back until none fails, since two swaps on one path can each pass
   alone. A cell below ``M`` before its batch is not tried. Cells put back
   are tried again one at a time, most slack first.
3. The step to LVT takes the SLVT cells left in the same way.
4. Each SLVT cell still left is tried alone at LVT once more. The report
   gives, for each one that stays, the slack that LVT and RVT would leave on
   its paths and the check that fails.

The slew, capacitance and fanout limits are checked after each batch with
the timer's violation counts (fanout does not change). ``make
grade-recover-ready`` runs the slice's stage, its GDS and views, flat timing
with the recovered slices in release 2.0's top, then the top's stage with
the recovered slice's views, its GDS and views. Each stage reruns when the
content of its inputs or its settings change.

Acceptance
~~~~~~~~~~

A level's stage is taken only when flat timing across the top and the eight
slices, with the project's timer settings, keeps setup at SS of at least
+10 ps and hold at or above release 2.0's flat figures (SS +15.0 ps, FF
+4.1 ps). The slice's flat check runs before the top's stage starts, the
top's beside the top's sign-off run. Sign-off must keep +10 ps of setup at
SS at each level, and hold at FF at or above release 2.0's worst (slice
+1.1 ps, top +3.6 ps, flat +4.1 ps).

Release 2.0's layouts are what ``make`` rebuilds under the SHA-256 of their
DEFs in ``flow/1100/release_2.0.sha256`` (taken from the release build of
51712a4), and the stage refuses any other. The configurations
``rse_slice_1100_recovered`` and ``rse_top_1100_recovered`` include the
grade's locked limits and keep ports, pins, pin order, outline, placement,
logic, clock tree and every routing and via layer of the level against
release 2.0's DEF (M1 to M6 in the slice, M1 to M9 at the top). Cells
added, removed and moved and nets rerouted must be zero, and cells resized
equal the number of cells whose type differs from release 2.0's.

Chip integration takes again the netlists, GDS, Liberty views, SPEF,
databases, DEF and the hand-off SDC with its derived figures. The LEF
abstracts, outline, pins and the clock trees' cells are release 2.0's
(Integration notes, section Release 2.1).

Queue floor ECO
---------------

Release 2.2 is release 2.1 with one rule of the slice's arbiter mended, the
one by which the pass-over count returns to zero (Interface, section Slice:
header issue and the parser slot). The count now returns to zero only when a
header issues or the queue holds no header that has not been chosen, and a
decision in which a header waits but ``bc_valid`` is high leaves it as it
is. A spill to the slice in every second or third cycle then no longer keeps
the count below three, so queued headers keep their floor of one in every
four issuable decisions under any reservation settings. The top is
unchanged.

The change is a functional ECO on release 2.1's routed slice, and the top's
routed database of release 2.1 is reused as it stands, with the new slice's
views and GDS in place of the old. Release 2.1 stays buildable and is signed
off by ``make signoff-release-2.1``.

Implementation
~~~~~~~~~~~~~~

In ``rse_arbiter`` a cycle with ``bc_valid`` high keeps the count as it is.
The count is above zero only while the queue holds an unchosen header,
because it grows only then and the issue that alone empties the queue
clears it, so holding it in every spill cycle is the rule above. The
release's next state in such a cycle is zero, so the ECO adds the held count
to the existing next-state logic at the count's two D pins and keeps
everything else. The added term reads the count's own flops, the
synchronized reset, so that reset keeps priority, and ``bc_valid`` at the
output of its port buffer, so that the port keeps one load.

The cone (``eco/floor/floor_cone.v``) reads the registers' inverted outputs,
because the slice's scan flip-flops have none other, and the reset
synchronizer's inverted output is the reset itself. On the approved list it
takes 4 cells (0.35 um2): a NOR2 of each count bit's inverted output with
the reset, and an AO21 at each D pin that adds ``bc_valid`` and that term to
the release's next state. The goals of the slice's ECO configuration follow
from it: at most 10 cells added, which leaves 6 for repair buffers, none
removed, moved or resized, and at most 20 nets rerouted, twice the cone's 4
new nets and the 6 nets that gain a pin. No flip-flop, port, SRAM or
clock-tree cell is added.

The ECO script, ``eco/floor/floor.tcl``, follows release 1.2's
(section Release 1.2, ECO flow). It starts from release 2.1's recovered slice
as ``make`` rebuilds it, checked against the SHA-256 of release 2.1's slice
and top DEFs in ``eco/floor/release_2.1.sha256``, and times the cone on the
recovered slice's extraction read as SPEF. ``make floor-slice-ready`` proves
the new netlist equal to the mended RTL before any later step reads it. The
arbiter's patch and the testbench's are applied to a copy of release 1.2's
patched sources under ``build/floor/src``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Design
     - Start of the ``[frozen]`` check
     - Held by the check and the goals
   * - ``rse_slice_1100_floor``
     - the slice after the ECO, under the grade's slice limits
     - release 2.1's recovered slice DEF
     - ports, pins, pin order, outline, placement and clock tree, with goals
       that bound the cells added, removed, moved and resized and the nets
       rerouted
   * - ``rse_top_1100_floor``
     - the top's layout of release 2.1 with the new slice's views and GDS
     - the database written in OpenROAD's form from release 2.1's top DEF
     - the top's netlist, placement, clock tree, pins and outline, and every
       routing and via layer

The bench's reference model clears the count only when no unchosen header
waits, and two tests judge the floor. ``floor_slice`` sends slice 0 a spill
every third and then every second cycle, and ``floor_top`` sends east-half
slice 2 a spill every second and every third cycle with the intake busy for
slices 5 and 6 in between. In both, every port of the slice has quantum 1,
cap 255 and period 1 and requests in every cycle. Each test measures the
cycles from a spill's take to its issue decision, counts from it the
decisions in which a header is issuable, and fails on a fourth pass-over in
a row. The sign-off command allows a bench twelve runs, so the run
``reserve`` goes on with both tests after its own steps. ``make
floor-bench`` runs every run and both tests alone, and ``make
floor-bench-old-arbiter`` passes only when both tests and ``reserve`` fail
with a mismatch on release 2.1's arbiter.

Both configurations gave SIGNOFF PASS in whole runs (slice-floor-signoff-1
and top-floor-signoff-1) on one build that started empty, made by the steps
of ``make signoff`` called one by one, and again with the same figures in
one ``make -j4 signoff`` call from a fresh clone of 580b63a
(slice-floor-signoff-2 and top-floor-signoff-2), whose project checks all
passed (Releases, section Release 2.2).

