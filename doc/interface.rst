Interface
=========

The ports of ``rse_top`` and ``rse_slice`` carry spills in, headers and
restored vectors out to the parser groups, and register accesses. A testbench
written from this page and the specification must be able to predict every
output that it checks, including the outcome wherever two requests meet on
one handle, address or store.

Cycles are counted at the rising edge of ``clk``. "Cycle n" is the clock
period that begins with edge n. A signal "in cycle n" is the value that the
edge which ends cycle n samples. All core ports are sampled and driven on
``clk``, the register port on ``reg_clk``. The sizing parameter ``CONTAINERS``
(C below, 4 to 16, built at 16) is a parameter of both modules.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.05 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``dp_valid``
     - in
     - 1
     - clk
     - a spill is offered
   * - ``dp_meta``
     - in
     - 512
     - clk
     - metadata vector, 32 containers of 16 bits
   * - ``dp_header``
     - in
     - 1024
     - clk
     - packet header, 128 bytes
   * - ``dp_port``
     - in
     - 6
     - clk
     - bits 5:3 select the slice (parser group), bits 2:0 the port in it
   * - ``dp_profile``
     - in
     - 3
     - clk
     - gather profile
   * - ``dp_ready``
     - out
     - 1
     - clk
     - intake can take a spill; a register
   * - ``rp_req``
     - in
     - 1
     - reg_clk
     - register request, four-phase
   * - ``rp_write``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``rp_addr``
     - in
     - 12
     - reg_clk
     - register address (a word index)
   * - ``rp_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``rp_ack``
     - out
     - 1
     - reg_clk
     - acknowledge, four-phase
   * - ``rp_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``rp_ack`` is high
   * - ``pgG_*``
     - both
     -
     - clk
     - parser group G (0 to 7), the slice ports below with the group digit
   * - ``scan_en``
     - in
     - 1
     - both
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 73
     - both
     - scan chains, numbered as in the table below

The group ports of ``rse_top`` are the slice's ``pg_`` ports with the group
digit after ``pg``: slice ``u_sliceG`` drives ``pgG_header_valid`` from its
``pg_header_valid``, and so on. The top adds nothing to them but a buffer.

.. list-table:: Scan chains of ``rse_top``
   :header-rows: 1

   * - Bits
     - Chain
     - Clock
   * - 7:0
     - the top's own chains
     - ``clk``
   * - 8
     - the register port's chain
     - ``reg_clk``
   * - 8G+16 : 8G+9
     - chains 7:0 of slice G, passed through
     - ``clk``

Scan outputs are the chain ends ANDed with ``scan_en``, so they are low in
functional mode. Until the chains are stitched the RTL ties them low.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - core clock, core reset (synchronized in the slice), scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``bc_valid``
     - in
     - 1
     - a spill for this slice
   * - ``bc_header``
     - in
     - 1024
     - header
   * - ``bc_record``
     - in
     - 16C
     - gathered record, container i in bits 16i+15:16i
   * - ``bc_port``
     - in
     - 3
     - port within the group
   * - ``bc_profile``
     - in
     - 3
     - profile of the record
   * - ``bc_ready``
     - out
     - 1
     - the slice can take spills; a register
   * - ``cfg_valid``
     - in
     - 1
     - a configuration transfer for this slice
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - response to a transfer
   * - ``cfg_rdata``
     - out
     - 32
     - read data; 0 for a write and in every cycle without ``cfg_rvalid``
   * - ``pg_header_valid``
     - out
     - 1
     - a queued header takes this cycle's parser slot
   * - ``pg_header_data``
     - out
     - 1024
     - the header
   * - ``pg_header_handle``
     - out
     - 8
     - its handle
   * - ``pg_header_port``
     - out
     - 3
     - its port within the group
   * - ``pg_slot_grant``
     - out
     - 8
     - one-hot: front-panel port p takes this cycle's parser slot
   * - ``pg_slot_request``
     - in
     - 8
     - front-panel port p wants a slot
   * - ``pg_return_valid``
     - in
     - 1
     - a handle returns with the parser's vector
   * - ``pg_return_handle``
     - in
     - 8
     - the handle
   * - ``pg_return_vector``
     - in
     - 512
     - the parser's current metadata vector
   * - ``pg_rejoin_valid``
     - out
     - 1
     - the restored vector
   * - ``pg_rejoin_vector``
     - out
     - 512
     - the vector
   * - ``pg_rejoin_error``
     - out
     - 1
     - the vector is the returned one unchanged, because the return was not
       valid or the record could not be corrected

Every output named ``*_valid``, ``*_grant``, ``*_error``, ``*_ready``,
``cfg_rvalid``, ``rp_ack`` and ``scan_out`` is a control output: it is never
unknown once reset has acted. Data outputs are only defined while their valid
is high.

Intake and gather
-----------------

A spill is taken at an edge where ``dp_valid`` and ``dp_ready`` are both
high. ``dp_ready`` is a register, and the two-entry skid buffer behind it
takes a spill in every cycle in which the dispatch stage moves one on, so
with every addressed slice ready the intake takes one spill per cycle.

The gather builds the record from the metadata vector. Container j of the
vector is ``dp_meta[16j+15:16j]`` (j = 0 to 31). Profile P holds sixteen
5-bit selects ``sel[0]`` to ``sel[15]``. Record container i (i = 0 to C-1) is
vector container ``sel[i]`` of the spill's profile. Two selects may name the
same container. Selects i of C and above are held but not used.

Spills leave the top in the order in which they were taken. The dispatch
stage sends the oldest spill to slice ``dp_port[5:3]`` as soon as that slice's
``bc_ready``, as the top sees it, is high, and otherwise waits. It never
passes it with a younger spill, so a slice that is not ready stops the intake
for all slices. This is the only back-pressure, and a spill that the top
sends is never refused.

The broadcast to the slices is ``bc_header``, ``bc_record``, ``bc_port``
(``dp_port[2:0]``) and ``bc_profile``, shared by all slices, and one
``bc_valid`` per slice. It passes a launch register at the west end of the
spine, and a second register at mid-spine for slices 2, 3, 6 and 7.

Slice: landing and allocation
-----------------------------

A spill that the slice sees with ``bc_valid`` high in cycle s is held in the
landing register, and cycle s+1 is its landing cycle. In the landing cycle the
slice

* allocates a handle h,
* writes the header to the tail of the header queue, with h and the port
  beside it,
* encodes the record with SEC-DED and puts it, with h, in the write buffer,
* records the profile for h, and adds one to the count of the profile.

The allocator holds a free bit for each of the 256 handles and a pointer to
the last handle given (255 after reset). It gives the first free handle at or
after the pointer plus one, counting modulo 256. A handle released in the
same cycle counts as free for this search. A released handle is given out
again when the search reaches it, after every free handle that lies between
the pointer and it.

``bc_ready`` is a register. It is high in cycle n+1 only if, in cycle n, the
count of free handles, the count of free header queue entries and the count
of free write-buffer entries are each greater than 5 and the slice is not in
reset. Five is the whole ready loop of an east-half slice: the ``bc_ready``
register, the spine register that carries it back, the launch register, the
mid-spine register and the landing register. West-half slices have one stage
less and use the same rule. Because up to five spills can be on their way
when a count reaches six, a spill that the top sends always finds a handle, a
queue entry and a write-buffer entry. The write buffer has 14 entries.

Slice: header issue and the parser slot
---------------------------------------

Each cycle the slice owns one parser slot. The slot goes either to a queued
header, with ``pg_header_valid`` high, or to one front-panel port p, with
``pg_slot_grant[p]`` high, or to nobody. The two are never high together, and
at most one grant bit is high.

The arbiter decides in cycle d from ``pg_slot_request`` as registered at the
edge that began cycle d (that is, the request in cycle d-1) and from its own
state. The result is at the outputs in cycle d+3, so a request in cycle n is
answered with a grant in cycle n+4 at the earliest. A header is issuable in
cycle d if the queue holds a header that has not been chosen yet and
``bc_valid`` is low in cycle d (a spill landing in cycle d+1 takes the header
queue for its write, and an issue needs it for its read in d+1). A header is
issuable from the cycle after its landing cycle.

Decision in cycle d, first match:

1. If a header is issuable and the pass-over count (below) is three, the
   header issues.
2. If some port with credit above zero requests, the slot goes to one of them,
   chosen in round robin from the one after the last port granted in this
   tier, and its credit falls by one. If a header was issuable, the pass-over
   count rises by one.
3. If a header is issuable, it issues.
4. If some port requests, the slot goes to one of them in round robin from
   the one after the last port granted in this tier.
5. Otherwise the slot is idle.

The pass-over count returns to zero whenever a header issues or the queue
holds no header that has not been chosen. A decision in which a header waits
but ``bc_valid`` is high leaves it as it is. So while headers wait, at least
one of every four decisions in which a header is issuable goes to a header,
whatever the credits, and the ports can be promised at most three quarters of
those decisions.

Headers issue in the order in which they landed. An issued header appears with
its handle and port in cycle d+3. The handle counts as issued from cycle d+1,
so a return of it that the slice reads in cycle d+1 or later releases it, and
the queue entry is free from cycle d+1. Both round-robin pointers start at
port 7 after reset, so port 0 is served first in each tier. The period count
of a port restarts at the write of its ``RESERVE``, and its first growth is
seen T cycles after the write takes effect.

Each port p has a quantum Q (0 to 15), a period T (cycles, 1 to 65535, 0 for
none) and a cap K (0 to 255) in its ``RESERVE`` register, and a credit
(0 to 255). Once every T cycles the credit grows by Q, but not above K. A slot
granted in tier 2 takes one credit. When both happen in one cycle the credit
becomes min(K, credit + Q) - 1. A write of ``RESERVE`` sets the credit to zero
and restarts the period count. After reset every port has T = 0 and no credit,
so the queue comes first after any credited port and ahead of plain requests.

Slice: return and rejoin
------------------------

A handle returns with ``pg_return_valid`` high in cycle r. The rejoin output
for it is in cycle r+5, always, whether or not the return was valid: every
return gives exactly one rejoin output, and there is no back-pressure on
either side. Returns that the slice sees in consecutive cycles give outputs in
consecutive cycles, in the same order.

In cycle r+1 (the read cycle) the slice reads the handle's record from the
context store and compares the handle with every entry in the write buffer.
The youngest matching entry, if any, is taken in place of the store's output.
If the handle is issued in cycle r+1 it is released in that cycle, and it
counts as free for an allocation in the same cycle. The record is then checked
and corrected per 64-bit word.

Outcome at the output:

.. list-table::
   :header-rows: 1

   * - Case
     - ``pg_rejoin_vector``
     - ``pg_rejoin_error``
     - Handle
     - Counted in
   * - handle issued, no bit in error
     - scattered record
     - 0
     - released
     -
   * - handle issued, one bit in error in each word at most
     - scattered, corrected record
     - 0
     - released
     - ``corrected`` (one per word)
   * - handle issued, two bits in error in some word
     - the returned vector
     - 1
     - released
     - ``errors``
   * - handle free or queued
     - the returned vector
     - 1
     - unchanged
     - ``errors``

The scatter writes record container i (i = 0 to C-1) into vector container
``sel[i]`` of the profile recorded for the handle at its landing, and passes
every other vector container from the returned vector. Where two selects name
one vector container, the record container with the higher index wins.

The profile count falls by one when an issued handle's rejoin output appears
(cycle r+5), whether or not its record was corrected.

A handle goes free, then queued at its landing, then issued when its header
issues, then free at its return. A duplicate or stale return is caught as long
as the handle is free or queued. It is not caught once the handle has been
given out again and issued: it then takes the new packet's record and
releases the handle. The new packet's own return is reported as an error if
the handle is still free or queued when it arrives. If the handle has been
given out and issued once more by then, that return in turn takes the next
packet's record without an error. With returns in issue order
the rotating pointer gives a handle out again 256 allocations later; with
returns out of order it can be sooner, as the allocation rule above gives.

Slice: store scheduling
-----------------------

Both stores are single-port SRAMs. In a landing cycle the header queue is
written. An issue reads it in the cycle after its decision, which the rule
above keeps free of writes. A rejoin read has the context store in its read
cycle. A write-buffer entry is written to the context store in a cycle without
a rejoin read, oldest first, and leaves the buffer at the end of that cycle.
A rejoin read in the next cycle finds it in the store. A record pushed in a
read cycle is not seen by that read. The record of a handle that has been
released meanwhile is still written when its turn comes. Note that returns in
every cycle, valid or not, hold off every drain, so the buffer fills and
``bc_ready`` falls until the returns pause; a parser group returns no more
handles than it was issued, which leaves the drains their cycles.

Error injection
---------------

The ``INJECT`` register of a slice names up to two bits to flip in the next
record that lands after the write. A position is {word[1:0], bit[6:0]}: bit
0 to 63 is a data bit of that 64-bit word, 64 to 71 its check bit 0 to 7.
A position with bit above 71, or a word above the last one that C uses, flips
nothing. If A and B name one bit, it is flipped once. The enables clear when
the record lands, and the flips are in the buffered and stored copy of that
record only. A record with an uncorrectable word counts once in ``errors``,
and its corrected words are not counted.

Registers
---------

Registers are 32 bits wide. ``rp_addr`` is a word index. Bits that the tables
do not name read as 0 and are ignored on a write. Reads have no side effect.

.. list-table:: ``rp_addr`` decoding
   :header-rows: 1

   * - ``rp_addr``
     - Target
   * - 0x000 to 0x0FF
     - the top's own registers
   * - 0x100 + 0x100 G + A (G = 0 to 7)
     - slice G, ``cfg_addr`` = A
   * - 0xF00 + A
     - every slice: a write goes to all eight, a read returns the OR of
       their eight read values
   * - other
     - reads 0, writes are ignored

A write to a slice's profile table (``cfg_addr`` 0x20 to 0x3F) through the
register port is acknowledged and ignored, so only the commit below writes a
profile.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x5253_4501
   * - 0x001
     - ``CONFIG``
     - RO
     - 4:0 C, 11:8 the number of slices (8)
   * - 0x002
     - ``SPILLS``
     - RO
     - spills taken at the intake, counting modulo 2^32
   * - 0x004 to 0x006
     - ``STAGE0`` to ``STAGE2``
     - RW
     - a profile being prepared: ``STAGE0`` holds sel[0] to sel[5] (sel[i]
       in bits 5i+4:5i), ``STAGE1`` sel[6] to sel[11], ``STAGE2`` sel[12] to
       sel[15], in the same way
   * - 0x008
     - ``COMMIT``
     - WO, reads 0
     - 2:0 profile P; a write runs the commit below and is acknowledged when
       it ends
   * - 0x009
     - ``COMMIT_STATUS``
     - RO
     - 0 the last commit wrote the profile, 1 the last commit was refused,
       6:4 its profile
   * - 0x020 + 4P + K
     - ``GATHER[P][K]``
     - RO
     - the top's copy of profile P, word K (0 to 2), laid out as ``STAGE``

.. list-table:: Slice registers (``cfg_addr``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``STATUS``
     - RO
     - 8:0 free handles, 22:16 queued headers, 27:24 write-buffer entries
       in use
   * - 0x01
     - ``ERRORS``
     - RO, a write subtracts
     - 15:0 rejoin outputs with ``pg_rejoin_error``, 31:16 corrected words;
       each stops at 0xFFFF. A write subtracts its fields from the counts,
       each stopping at 0 (section Clearing ERRORS). Releases 1.0 and 1.1
       acknowledge and ignore the write.
   * - 0x02
     - ``INJECT``
     - RW
     - 8:0 position A, 9 enable A, 24:16 position B, 25 enable B
   * - 0x08 + P
     - ``COUNT[P]``
     - RO
     - 8:0 handles allocated under profile P whose rejoin output has not
       appeared
   * - 0x10
     - ``BUSY``
     - RO
     - bit P is 1 while ``COUNT[P]`` is not zero
   * - 0x20 + 4P + K
     - ``PROFILE[P][K]``
     - RW
     - the slice's copy of profile P, word K (0 to 2); written only by the
       commit
   * - 0x40 + p
     - ``RESERVE[p]``
     - RW
     - 3:0 quantum Q, 15:8 cap K, 31:16 period T
   * - 0x48 + p
     - ``CREDIT[p]``
     - RO
     - 7:0 credit of port p

After reset every register above reads 0, except ``ID`` and ``CONFIG``, and
``STATUS``, which then reads 256 free handles.

Clearing ERRORS
~~~~~~~~~~~~~~~

The two counts of ``ERRORS`` are counted at the edge that registers the
rejoin output, so a rejoin output in cycle r+5 is in the counts from cycle
r+5 on. A rejoin output adds at most one to the rejoin-error count and at
most C/4 to the corrected-word count.

From release 1.2 a write to ``ERRORS`` subtracts its bits 15:0 from the
rejoin-error count and its bits 31:16 from the corrected-word count, and
each result stops at 0. A write that the slice sees with ``cfg_valid`` in
cycle c takes effect at the end of cycle c+1 (see Configuration bus), and
the events counted at that edge, which belong to a rejoin output in cycle
c+2, are added after the subtraction, stopping at
0xFFFF. For a count N, a written field W and E events at that edge, the
count becomes min(0xFFFF, max(0, N - W) + E). The two fields act on their
own counts only.

Software clears what it has seen by reading ``ERRORS`` and writing the value
read back. The write removes exactly the events that the read returned, and
events counted between the read and the write stay in the counts for the
next read. A write of 0xFFFF_FFFF empties both counts, and a write of 0
changes nothing. A count read as 0xFFFF has stopped, and events after that
were not counted, so writing it back leaves only the events of the write's
own cycle.

A write to 0xF01 subtracts the same value in every slice. The read of 0xF01
returns the OR of the eight slices' values, which is not the count of any
one slice, so writing it back removes the wrong number. Only 0xFFFF_FFFF is
useful as a broadcast write, and it also discards the events that no read
has returned. To keep exact counts, software reads and writes back each
slice at its own address (0x101 + 0x100 G).

A read in the transfer after a write returns the result of the write,
because the write lands at the end of cycle c+1 and the top starts the next
transfer only after the response in cycle c+2. ``rst_n`` clears both counts.
The slice's synchronized reset takes priority over a write and masks a
request that the slice sees while in reset, so no write lands while the
slice is in reset or in the first cycle after it.

.. list-table:: Requests that meet at ``ERRORS``
   :header-rows: 1

   * - Case
     - Outcome
   * - an event in the cycle in which the write takes effect (rejoin output
       in cycle c+2)
     - the event is added after the subtraction: max(0, N - W) + E, stopping
       at 0xFFFF. After a write of 0xFFFF_FFFF the count is E, so the event
       is not lost.
   * - a count at 0xFFFF
     - the subtraction starts from 0xFFFF. A write of 0xFFFF leaves E, and a
       write of 0 leaves the count at 0xFFFF whatever the events.
   * - a field larger than the count
     - the count goes to 0, then E is added
   * - reset asserted in cycle c+1, after the slice has seen the transfer
     - reset clears both counts and the write is lost, with no response
       (see Resets)
   * - a transfer seen while the slice is in reset, its last cycle included
     - masked: no write and no response, so no write lands in the first
       cycle after reset
   * - a transfer seen in the first cycle after reset
     - performed at the end of the next cycle on counts of 0, which then
       hold only the events of that edge
   * - a read in the next transfer after a write
     - the result of the write with the events counted since

Releases 1.0 and 1.1 acknowledge a write to ``ERRORS`` and ignore it, and
only ``rst_n`` clears the counts. A count that has stopped at 0xFFFF then
sees no new event until the pipe is reset.

Configuration bus
-----------------

The top runs one configuration transfer at a time. It raises ``cfg_valid`` of
the addressed slice, or of all eight, for one cycle with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``. A slice that sees ``cfg_valid`` in cycle c
reads the register as it stands in cycle c+1, or writes it at the end of
cycle c+1, and raises ``cfg_rvalid`` for one cycle in cycle c+2 with
``cfg_rdata`` (0 for a write). Where a landing, issue or rejoin changes the
written register in cycle c+1 too, the write wins, except at ``ERRORS``,
where the events of that edge are added after the write (section Clearing
ERRORS). The top waits for
``cfg_rvalid`` of every addressed slice before it ends the transfer. Because
``cfg_rdata`` is 0 outside a response, the top ORs the read data of all
slices into one 32-bit word at the spine, and a read of every slice returns
that OR.

Profile commit
--------------

A profile is 80 bits, so it is prepared in ``STAGE0`` to ``STAGE2`` and
written in one step by a write of P to ``COMMIT``. The top then

1. stops the intake (``dp_ready`` falls) and waits until no spill is in the
   skid buffer, the gather, the launch or the mid-spine register, and then
   four cycles more, so that every spill taken has landed and been counted;
2. reads ``BUSY`` from all eight slices;
3. if bit P is set in any of them, changes nothing and sets ``COMMIT_STATUS``
   to refused;
4. otherwise writes the three words into its gather table and, by three
   transfers to every slice, into the eight slice tables, and sets
   ``COMMIT_STATUS`` to done;
5. lets the intake go on and acknowledges the write.

While the intake is stopped no count can rise, and a count of zero means that
no record of profile P is stored or in the rejoin pipeline. So no record is
ever gathered under one version of a profile and scattered under another.
Software drains a profile by holding back its spills (a spill with
``dp_profile`` P) until every ``COUNT[P]`` reads 0, then commits.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The master raises
``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata``, and holds them
until ``rp_ack`` rises. ``rp_rdata`` is valid while ``rp_ack`` is high (0 for
a write). The master then lowers ``rp_req``, and ``rp_ack`` falls, after which
the next request may start. The request crosses to ``clk`` through a two-flop
synchronizer, the acknowledge back to ``reg_clk`` through another, and address,
data and read data are held steady across the crossing. A read of a top
register takes about 4 ``reg_clk`` cycles from ``rp_req`` to ``rp_ack``,
a slice register a few core cycles more, and a commit as long as the drain.

Resets
------

Both resets are asynchronous inputs. Each level synchronizes each reset it
uses by two flip-flops of the domain, and every register uses the synchronized
reset synchronously. Each slice synchronizes ``rst_n`` itself. Every clock
gate's enable includes the synchronized reset of its domain, so gated
registers are reset too.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Domain that it resets
   * - ``rst_n``
     - 20 ns
     - intake, gather, dispatch, spine, all slices, the core side of the
       register port, every configuration register
   * - ``reg_rst_n``
     - 20 ns
     - the ``reg_clk`` side of the register port

Each minimum covers two synchronizer stages and one gated edge of its own
domain (3 cycles, 15 ns for ``reg_clk``). The minimum of ``rst_n`` must also
let the register port's ``reg_clk`` side see the core reset: it samples
``rst_n`` through a synchronizer of its own, which takes up to three
``reg_clk`` cycles (15 ns) from any phase. Both are rounded up to 20 ns.

From the third rising edge of ``clk`` after ``rst_n`` falls at a level's
synchronizer until the third after it rises there (a slice and the top can
leave reset up to three cycles apart, in either order), ``dp_ready``,
``bc_ready``, every ``pg*_slot_grant``, ``pg*_header_valid``,
``pg*_rejoin_valid`` and ``cfg_rvalid`` are low, and returns are dropped and
give no rejoin output. ``rp_ack`` does not rise from the time the ``reg_clk``
side has seen the core reset, up to three ``reg_clk`` cycles after ``rst_n``
falls, until it has seen the release. An acknowledge that rises before then
ends a transfer that the core finished before its reset, as in the row for
``rst_n`` after ``rp_ack`` has risen.

A core reset alone returns every handle to free, empties every queue, buffer
and pipeline, and clears every count, profile table, credit and register, and
the staged profile. The parser group is reset by the same ``rst_n`` and
forgets every handle it holds, so no handle issued before a reset returns
after it. The order in which the top and the slices leave reset is harmless.
A slice raises ``bc_ready`` only after it has left reset, and the top's copy
of it is reset, so the top sends it no spill before. The first configuration
transfer after a core reset follows a new request, which takes several
``reg_clk`` cycles to arrive.

A ``reg_rst_n`` alone resets only the ``reg_clk`` side: ``rp_ack`` falls and
the internal request is withdrawn. No configuration changes. The core side
finishes any access that it had started and then sees the withdrawn request.

Register transfer cut by a reset or begun during one:

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` before the ``reg_clk`` side has seen the acknowledge
     - The transfer has no effect, because the core reset clears every
       register. The ``reg_clk`` side withdraws the request, and once the core
       is out of reset and its acknowledge is low it raises ``rp_ack`` with
       ``rp_rdata`` 0.
   * - ``rst_n`` after ``rp_ack`` has risen
     - The transfer is complete; ``rp_ack`` falls when ``rp_req`` does.
   * - ``rst_n`` low when ``rp_req`` rises
     - As the first row if the ``reg_clk`` side has not yet seen the core
       reset (up to three ``reg_clk`` cycles after ``rst_n`` falls).
       Otherwise the request waits and is performed once, after the core is
       out of reset.
   * - ``reg_rst_n`` at any point
     - The write may or may not have been performed, at most once. After the
       reset the port takes no request until the core side is idle, with its
       acknowledge low and no access running (a commit can run for many
       cycles); a request still high then is a new transfer.

After either reset the core side takes a request only once it has seen the
request low, so a request held across a core reset is never performed twice.
