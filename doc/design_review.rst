Design review
=============

The specification was reviewed before design work, with only the
specification and "Basalt-RSE: partition hand-off, yield-approved cell list"
to go on, and the revised specification was reviewed again in the same way. Each row is a fault that was shown with a
concrete case, with the change made to the specification and the test or run that
covers it. Rows 1 to 10 come from the first review and rows 11 to 15 from the
second. Rows 16 to 21 come from a review of the top's power grid after it was
sized again from the current, with the same inputs and the routed run's drop
analysis. Row 22 comes from the hold table of the routed top, and rows E1 to
E5, in section Release 1.2, from the review of release 1.2, and rows G1 and G2,
in section Release 2.0, from the review of the 1,100 MHz grade, and rows H1 to
H7, in section Release 2.1, from the review of the leakage recovery. Bench runs are
named by their run name, and the models run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - An issue waited while its record sat in the write buffer. During a
       48-issue burst the returns hold the context store for 48 cycles, a
       spill landing then leaves its header at the queue head for about 33
       cycles, the slice neither lands nor issues, and the buffered spills
       drop ``bc_ready`` and stop the shared intake.
     - serious
     - Rejoin takes the youngest matching write-buffer entry in place of the
       store output, so a header issues whether or not its record has reached
       the store. The buffer is sized for one return stream (row 11).
     - burst; ``slice_rate_pct`` in workload; pipeline model
   * - 2
     - The scatter had no profile per handle. The check-bit macro is full at
       C = 16 and the side-queue entry is gone after the issue, so a record
       gathered under one profile is scattered under another without error.
     - serious
     - A 256 x 3 profile array, written at landing and read in the rejoin
       read cycle.
     - random, with all eight profiles interleaved and returns out of order
   * - 3
     - ``bc_ready`` counted only the forward half of its loop. A slice with
       three free entries still receives five spills after it drops ready.
     - serious
     - The threshold covers the whole loop, and every slice uses the
       east-half count. The count itself was corrected in row 11.
     - fill; pipeline model
   * - 4
     - A profile rewritten while handles gathered under it are outstanding
       restores those records into the new containers without error.
     - moderate
     - Per-profile counts of outstanding handles in each slice, and a rewrite
       only at a count of zero. The commit was completed in row 12.
     - registers
   * - 5
     - The synchronous resets did not reach registers behind clock gates.
       After a core reset in mid-traffic a slice still shows 40 queued
       headers and 190 lost handles, and the four-state run leaves them
       unknown.
     - serious
     - Each clock gate's enable includes its domain's synchronized reset, and
       the minimum reset length counts the synchronizer and one gated edge.
     - reset_core, reset_reg, reset_both; four-state reset simulation
       (``make xcheck``)
   * - 6
     - Slice scan chains taken along the spine to west-edge ports missed the
       430 ps port budget by about 170 ps at SS over up to 780 um.
     - serious
     - Each slice's chains go to die pins beside its group ports, and each
       level ANDs its scan outputs with ``scan_en``.
     - early and full sign-off timing in ``func``; scan shift simulation
   * - 7
     - The slice's cell ceiling of 76,000 let synthesis reach 114,000 cells,
       more than one sign-off level fits (about 110,000).
     - moderate
     - Ceiling lowered to 72,000 (108,000 at 1.5 times), the top's kept at
       56,000. The planned sizes stay, and the first synthesis sets
       ``CONTAINERS``.
     - size check; first-synthesis cell count in runs/
   * - 8
     - Find-first-set with same-cycle release handed a released handle
       straight back out, so a duplicate return ten cycles later took another
       packet's record without error and freed a live handle.
     - moderate
     - Allocation from a rotating start. The specification states the window
       that stays undetected.
     - stale; message model
   * - 9
     - A 46 um spine gave 1,257 usable east-west tracks for about 1,500 nets,
       and the planned heights added up to 326 um instead of 320 um.
     - serious
     - Spine of about 60 um, slices of about 183 x 129 um, die of about
       822 x 328 um, slice scan off the spine (row 6).
     - global route of the top with overflow reported; floorplan check
       script
   * - 10
     - IR drop and idle power were to be judged at TT while the targets are
       at SS. The SRAM drop reads 1.23 times higher at 0.63 V, and SS leakage
       is about seven times that at TT.
     - serious
     - Both levels' limits set the power corner to SS, and the idle-power
       comparison is made at SS.
     - sign-off power and IR checks; idle-power script on the idle and
       workload runs
   * - 11
     - The ready loop was counted one stage short. An east-half slice offered
       a spill every cycle with five free queue entries raises ready, and the
       spill that this lets through lands five cycles later, after earlier
       spills have taken the count to zero, and overwrites a header. The
       write buffer overflows in the same way during a return stream.
       West-half slices just fit, so a test on slice 0 passes.
     - serious
     - The landing register is counted, giving five stages. ``bc_ready``
       needs more than five free handles, queue entries and write-buffer
       entries, and the write buffer has 14 entries.
     - fill and burst on an east-half slice; pipeline model
   * - 12
     - A profile rewrite could corrupt spills that no slice had counted yet
       (in the launch or mid-spine register). A profile also needs three
       32-bit transfers, so a spill between them would use a mixed table.
     - serious
     - The profile is staged in three top registers and written by one
       commit, which stops the intake, drains the top pipeline and four
       cycles more, reads ``BUSY`` from all slices and writes all nine copies
       only if no slice counts the profile. Slices count a handle until its
       rejoin output.
     - registers, with commits done and refused under traffic
   * - 13
     - After a core reset an old return could take a new packet's record:
       handles 0 to 9 issued, ``rst_n`` pulsed, handle 0 given out again, and
       the old packet returns handle 0.
     - moderate
     - No change to the design. The specification states that the parser
       group is reset by the same ``rst_n`` and forgets its handles, so no
       handle issued before a core reset returns after it.
     - reset_core
   * - 14
     - The minimum reset length did not clear the register port handshake.
       A ``rst_n`` pulse of about 2.9 ns is shorter than a 5 ns ``reg_clk``
       period, the ``reg_clk`` side does not see it, and the core repeats the
       old write after the reset.
     - serious
     - Both resets have a minimum of 20 ns. The ``reg_clk`` side samples
       ``rst_n`` through its own synchronizer, withdraws the request and
       acknowledges with data 0 once the core is out of reset. After either
       reset the core takes a request only after it has seen it low, and the
       ``reg_clk`` side takes a new request only after the core's acknowledge
       is low.
     - reset_core, reset_reg and reset_both at 20 ns, in each cycle of a
       transfer; four-state reset simulation
   * - 15
     - Legal reservation settings could stop re-entry for the whole pipe.
       With each of group 0's eight ports at quantum 1 and period 8 the ports
       take every slot, slice 0's queue fills, ``bc_ready`` stays low and the
       shared intake stops for all eight groups.
     - serious
     - Queue floor: while a header can issue, the queue is passed over at
       most three times in a row, so headers get at least one slot in four
       and the ports can be promised at most three quarters of the slots.
       Since release 2.2 a decision in which only ``bc_valid`` keeps a
       waiting header back leaves the pass-over count as it is, so spills
       to the slice in every second or third cycle no longer clear it.
     - reserve, with that setting; floor_slice (slice 0 with a spill every
       third and every second cycle) and floor_top (east-half slice 2 with
       a spill every second and every third cycle and the intake busy for
       slices 5 and 6 in between), both also at the end of reserve, each
       failing on release 2.1's arbiter (``make floor-bench-old-arbiter``)
   * - 16
     - The drop table's M7 and V6 rows were under their own inputs (6.7 mV,
       not 3.3 mV, for a pin 5 um from an M8 strap; 28 V6 cuts, not 16), and
       its bound of 14.3 mV was over the top's 12.6 mV, so the section never
       showed the grid meeting its share.
     - moderate
     - The table now sizes the grid for a slice's real draw, evenly over its
       area (about 3 mV), and the text says that under the sign-off's
       analysis the share is met by the analysis, with 2.5 mV in hand, and
       not by a hand bound.
     - sign-off ir on each routed top; Specification, Static IR drop
   * - 17
     - "The worst alignments do not fall on one slice together" was false:
       at ``u_slice6`` the centre line lies midway between two VDD M9 straps,
       the pin at y = 85.2 um midway between two VDD M8 straps, and that M8
       strap midway between two pads.
     - moderate
     - Claim removed; the worst case is named in the text.
     - Specification, Static IR drop
   * - 18
     - The analysis joins a slice's pins of one net inside the slice, so the
       current into the centre pair runs from 0.9 to 6.6 mA a pin, not 3.6,
       and the centre pair is tuned to that analysis rather than to a real
       slice.
     - moderate
     - Stated as such: the pair serves the analysis and costs nothing for a
       real slice, which the table sizes for. A flat analysis of top and
       slices was not run.
     - sign-off ir at both levels
   * - 19
     - The pad currents given to chip integration (2.3 mA average, 2.9 mA
       over a slice) were 7 to 9 times under the analysis: 19.4 mA at the
       VDD pad at (140, 220) and 25.7 mA at the VSS pad at (530, 300)
       (routed run 19).
     - moderate
     - Integration notes give the pad positions and the peak currents under
       the analysis.
     - Integration notes, Supply
   * - 20
     - The spine's exception kept every stack on the first strap of each net
       at the west edge only, for a clock buffer that had moved 21 um away in
       run 19; the east end had the same one-sided rails (the last VSS stack
       19.8 um from the die edge) and read low only because no cell drew
       current there.
     - minor
     - The straps within 21.6 um of either die edge kept every stack (run
       20), but the spine's middle then read 2.09% and 2.28%. The spine now
       keeps every stack, as the rest of the die does, and the repair on
       global routes keeps 20 ps of setup in hand for the spine's
       half-segments.
     - sign-off ir on routed runs 20 and 22
   * - 21
     - Texts stale or wrong: two empty rows beside a slice where the flow
       leaves four, five of 18 outer-strip rows where 14 remain, the worst top
       cell placed in the west strip where it sits in the spine, the chip
       allowed to route above M9 where the outline forbids it, and the south
       pins on M5 and M7 where the layout has M3 and M5.
     - minor
     - Texts corrected in Specification and Integration notes.
     - read against the DEF of routed run 19
   * - 22
     - The port budgets counted from a reference register, whose 5% early and
       late derates the timer does not credit back against the capturing
       register's. On the top's 390 ps tree at FF that made the intake and
       gather head registers need 66 and 48 ps of hold buffering on average,
       and hold buffers took 12.82% of the top's cell area (routed run 22)
       against 7%.
     - moderate
     - The top counts its budgets from the mean clock arrival as a number at
       each corner, and its flow times each corner in a mode of its own from
       the clock tree on (Specification, Port budgets). The slice, with a
       240 ps tree, keeps the reference register.
     - hold table and flow check on routed run 23 (4.10%), top-signoff-4

Release 1.2
-----------

The change of ``ERRORS`` for release 1.2 (Specification, Release 1.2) was
reviewed by one reviewer, with only its requirements, its first plan and the
signed-off design of release 1.1 to go on. That plan made ``ERRORS``
write-one-to-clear on bits 0 and 16. Rows E1 to E5 are its findings, in the
form of the table above.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Events between the read and the clearing write were lost. Software
       reads slice 2's ``ERRORS``, and about 40 core cycles pass (the
       register port's four-phase handshake) before its clearing write
       lands. An uncorrectable record that returns in that window is
       counted and then cleared unseen. A read of all eight slices followed
       by a clear at 0xF01 widens slice 0's window to about eight transfers.
     - serious
     - A write subtracts its two fields from the counts, each stopping at
       zero, and the events of its own cycle are added after. Writing back
       the value read removes exactly what was seen.
     - bench run ``errors`` (its release 1.2 part, also run alone as
       ``errors_write``), with injected errors arriving between the read and
       the write-back and the count checked against the model, and an event
       in the write's own cycle after a write of 0xFFFF_FFFF
   * - E2
     - Writing back the value read did not clear an even count. 0x0002_0004
       written back has bits 0 and 16 both at 0.
     - moderate
     - The subtraction of row E1. The register is documented as a write that
       subtracts, not as write-one-to-clear (Interface, section Clearing
       ERRORS).
     - bench run ``errors`` (``errors_write`` and ``errors_broadcast`` when
       run alone), writing back even and odd counts, and counts at 0xFFFF
       reached by returns
   * - E3
     - The ECO's guard had nothing to compare with in a clean checkout,
       because release 1.1's manifest exists only in ``build/handoff``.
     - serious
     - The SHA-256 of release 1.1's slice DEF is committed with the ECO, and
       the guard compares the rebuilt DEF with it.
     - ``make signoff`` from a clean checkout with ``build/`` empty (release
       1.2 build of commit a5800b9, which rebuilt the DEF with release 1.1's
       SHA-256); ``make eco-guard-fault``, which refused a DEF with one
       filler flipped
   * - E4
     - The top's ``[frozen]`` check could not run. A start and a final
       layout that both name the same DEF are refused, the start being
       taken for the final layout itself.
     - moderate
     - The start is the top's routed release layout in another form than
       the final one, the database written in OpenROAD's form from the
       top's release DEF.
     - the whole sign-off run of ``rse_top_eco``, whose ``[frozen]`` check
       passed with all eight kept items unchanged (top-eco-signoff-1)
   * - E5
     - The top's ECO run could pass while simulating the old slice. Reusing
       the release's design file keeps the unpatched ``rse_slice_regs.v`` at
       the top, and the release bench's register test expects a write to
       ``ERRORS`` to change nothing.
     - moderate
     - ``rse_top_eco`` has a design file of its own, which lists the patched
       slice RTL and bench.
     - ``make eco-bench-old-slice``, in which the runs ``errors``,
       ``errors_write`` and ``errors_broadcast`` of the top's ECO bench must
       fail on the unpatched slice RTL

These points were checked and found to close:

* the top forwards writes to slice address 0x01 and to the broadcast 0xF01,
  through the mid-spine register for slices 2, 3, 6 and 7;
* a write in the same cycle as an event, and a write to a count at 0xFFFF;
* the priority of reset over a write;
* a read after a write;
* ``scan_en`` still opens the counters' clock gate, and the new enable term
  adds no cell to the clock tree;
* the frozen placement check skips fillers, so the refill passes it;
* a clock gate's enable pin lies outside the frozen clock tree.

Hold at the fast corner on the new paths was not reviewed and is left to the
ECO's own runs.

Release 2.0
-----------

The 1,100 MHz grade (Specification, The 1,100 MHz grade) was reviewed by one
reviewer, with only its requirements, its first plan, the grade's limits and
the figures of the signed-off release 1.2 to go on. The reviewer worked
through the port budgets and their split, the memory paths with their
typical-only derate, SLVT against leakage and the idle target, IR drop with
the scaled memory powers, hold at FF, mode changes, the testbench and the
limits. Rows G1 and G2 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The plan took 43 ps as the need at every level. The layout of
       release 1.2 at 0.909 ns reads about -12 ps in the slice's own run,
       +7 ps at the top and -23 ps flat, and the flat worst path
       (``u_rejoin.valid4`` to ``u_profile_array``) lies inside one slice,
       which the slice's own run reads 11.5 ps better. Both levels could
       pass sign-off while flat timing failed, and the plan sent flat
       misses to the spine and the port buffers, which are not on that
       path.
     - serious
     - The need is stated per level and flat timing binds. The gap was
       found before any SLVT was spent: 9.2 ps of it is the flow's
       extraction against sign-off's, which every view of the slice
       carries, and the rest a delay term of the layout tool's timer that
       sign-off does not have, now left out of the project's timing checks.
       The slice is closed with the extraction gap as its margin. Every step
       is judged with the flat check as well.
     - the record Flat timing against the slice's own run; flat timing at
       SS and FF at 0.909 ns on the routed grade (grade-1, grade-6 and the
       release 2.0 build: +31.5 ps setup, +4.1 ps hold at FF). It was not
       run with the top at global route, since the slice routes in minutes
       and each level was judged there by its own timing
   * - G2
     - Nothing tied the rebuilt release top to the one shipped. Only the
       slice's DEF had a committed digest, so a grade variable that reached
       the release top through make would have changed it unseen, and both
       ``rse_top_eco``'s ``[frozen]`` check and the grade's drop-in check
       would still pass against the moved top. The power pads that the
       integration notes promise were not in the keep list.
     - serious
     - The SHA-256 of release 1.1's top DEF is committed beside the slice's,
       and make refuses a rebuilt top that differs. The grade builds in a
       folder of its own with its own settings files, so no variable of the
       1,050 MHz build changes. The grade's top ``[frozen]`` table keeps M9
       (straps and pads) besides ports, pins, pin order and outline.
     - ``make release-top-guard-fault``, which refused a top DEF with its
       first filler turned over (its first version turned only an N filler,
       left the top's DEF unchanged and was accepted; it now fails on an
       unchanged copy); ``make release-top-guard`` on the rebuilt release top
       at the grade's commits; the whole sign-off run of ``rse_top_1100``
       with its ``[frozen]`` check passed (top-1100-signoff-1)

These points were checked and found to close: the intake and bus budgets at
0.909 ns (529 ps and 479 ps inside the block, 499 ps and 449 ps after
uncertainty); memory read paths with 240 ps clock-to-output and 55 ps setup
after the derate, about 500 ps of the 879 ps; SLVT bounded by the 35% cap
before leakage; IR drop at about 0.78% in the slice and 1.67% at the top
with the scaled memory powers; the grade's limits differ from the 1,050 MHz
ones only in period and memory powers; the bench takes its period from the
design file, so the locked testbench needs no change; the mutant draw is the
same for the same RTL; ``reg_clk``, scan shift and their budgets are
unchanged, and rates and latency are counted in cycles; hold does not depend
on the period. Clock-gating slack at 0.909 ns and CI time with a second
grade could not be judged without a layout.

Release 2.1
-----------

The leakage recovery (Specification, Leakage recovery) was reviewed by one
reviewer, with only the requirements and the plan to go on, against the
kit's LEF and Liberty: the footprints of the three flavors, the hold
constraints of the scan flops, pin capacitances, the sign-off command's
rules on routed databases and frozen layouts, the leakage and idle
arithmetic, and CI time. Rows H1 to H7 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The slice's stage judged only the slice's own timing. It fills many
       endpoints up to ``M``, and at 1,050 MHz flat timing read a slice path
       11.5 ps worse than the slice's own run. The two agreed within 0.1 ps
       on the slice's 20 worst paths, but the largest difference over all
       endpoints was never measured, and flat timing ran only after the
       stage.
     - serious
     - The difference was measured on release 2.0 over every endpoint
       (``make grade-endpoint-diff``): at most 0.022 ps on paths that a slice
       register launches, but 57.5 ps on paths from the slice's ports, which
       the slice alone times against its budgets. ``M`` is 20 ps on register
       paths and 70 ps on the slice's port paths. Each level's stage is
       taken only when flat timing keeps +10 ps of setup and hold at or
       above release 2.0's, and the top's stage starts only after the
       slice's flat check.
     - ``make grade-endpoint-diff`` on release 2.0; the flat checks after
       each stage in the release build of 00b0820: with the recovered
       slices in release 2.0's top +20.0 ps setup, +15.8 and +4.1 ps hold;
       with both levels recovered +18.7 ps, +16.2 and +4.1 ps (floors 10,
       15.0 and 4.1 ps)
   * - H2
     - A stage that extracts the routed database and then writes it loses
       the router's patches, because extraction drops them. The written
       layout then fails the router's check and the frozen routing layers.
     - serious
     - The stage times from release 2.0's extraction read as SPEF and never
       extracts in the session that writes the database and the DEF.
     - ``[frozen]`` with every routing and via layer kept, and the routing
       check, in the whole sign-off run of each level
       (slice-recovered-signoff-1, top-recovered-signoff-1: no net
       rerouted, routing passed)
   * - H3
     - A register swap could break hold. At FF a scan flop's SI needs
       11.6 ps of hold in RVT against 7.7 ps in LVT, so a hop with +1.1 to
       +5 ps falls to about -1 to -4 ps in scan shift. The plan gated
       register swaps on the flow's hold margin in one mode only.
     - serious
     - After each batch hold is timed at FF and SS in functional and scan
       shift mode on every endpoint, scan enable asserted in shift, against
       a floor of release 2.0's sign-off worst plus 3.5 ps; the registers of
       a failing path are put back.
     - the stage's report of hold per mode and corner before and after
       (record Leakage recovery, recovery-4); sign-off hold at FF +1.087 ps
       in the slice, equal to release 2.0's, and +3.55 ps at the top, whose
       worst path is an input path that the stage left alone (listed in
       ``signoff/pending``); flat hold +4.1 ps
   * - H4
     - CI had no room: it ran 29 to 30 minutes at release 2.0, and the
       recovered top needs the recovered slice's views, so the stages add
       to the chain.
     - moderate
     - The slice's stage and views run beside the top's flow, the top's
       stage after it without the flat gate, and both recovered netlists'
       proofs join CI. The unrecovered netlists' proofs stay while time
       allows.
     - CI time recorded in the README (26 passed in 42 minutes at 475da34
       beside the release build's runs, 39 minutes at d2f39bd beside the top's
       sign-off run, 35 minutes at aa43642 beside ``make -j4 signoff``; the
       top's recovery and the recovered proofs add about 3 minutes to the
       longest chain)
   * - H5
     - Lighter pins move clock arrivals: an RVT flop's clock pin is 0.520 fF
       against 0.560 fF in SLVT, so a leaf buffer with 24 swapped flops
       clocks them about 0.5 ps earlier, while the plan said that clock
       arrivals stay release 2.0's.
     - minor
     - Clock arrivals and skew are measured again and given in the
       integration notes; the hold gate of H3 covers the effect, and drift
       of up to 0.5 ps on paths through no swapped cell is taken only above
       the level's worst hold.
     - clock report and hand-off constraints check on the recovered layout:
       the top's registers 0.2 ps earlier at SS and 0.1 ps at FF on
       average, the slice's unchanged to 0.1 ps (Integration notes, section
       Release 2.1)
   * - H6
     - Two swaps on one path each pass alone and together take it below
       ``M``. A cell stepped from SLVT to LVT and then RVT is two swaps and
       one resized cell.
     - minor
     - Timing after each batch, and the batch's cells on a path below ``M``
       put back; cells_resized counts cells whose type differs from release
       2.0's.
     - the stage's report; the ``[frozen]`` figures: cells_resized 4,969
       in the slice and 18,755 at the top, the stage's counts of changed
       cells, and nothing added, removed, moved or rerouted
   * - H7
     - SLVT clock cells keep their flavor by rule, so they cannot stand on a
       data path below ``M`` as the SLVT target asked.
     - minor
     - The target counts cells outside the clock trees; clock-tree SLVT
       cells are counted apart.
     - census on the recovered layout, which counts clock gates with the
       tree: the slice's 150 SLVT clock gates apart, 963 SLVT cells outside
       the tree; the top 0 and 218

These points were checked and found to close: the 212 cells of the three
flavors share size, pins and obstructions apart from their implant layers,
and their area and maximum capacitance; the kit's DRC has one rule on
threshold layers, which cells abutting in different flavors keep; a swap
never brings in a removed cell, and the SLVT share, hold-buffer share and
gated share can only fall or stay; RVT is no faster than LVT at FF for input
slews up to 80 ps; the top's 1.29 mW rise over 11,199 SLVT cells is about
115 nW a cell, so the 0.60 mW target needs some RVT; the idle ratio returns
to about 3.4% at 0.60 mW; IR drop and pad currents only fall; the frozen
keep list leaves out netlist and base layers, and its logic rule allows
same-function swaps; leakage at FF reads below TT in this kit (FF is
characterized at 0 C), so those figures are reports only.

Release 2.2
-----------

The queue floor ECO (Specification, Queue floor ECO) was reviewed by one
reviewer, with the requirements, the plan, the arbiter's RTL and patch, the
cone, the ECO script, its make rules and the two sign-off configurations,
after the first ECO run. Rows Q1 to Q5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - #
     - Finding and failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - The cone read the reset synchronizer's inverted output as an
       active-low reset. That output is the reset itself (``reset =
       ~stage2``), so the held term acted only in reset and the function
       stayed release 2.1's. With port 0 credited every cycle, headers
       queued and a spill every second cycle, the count went 1, 0, 1, 0 and
       no header issued until ``bc_ready`` fell, after about 58 issuable
       decisions.
     - serious
     - The cone reads ``reset`` and holds on ``~reset``, as release 1.2's
       ECO reads the same flop. The new netlist is proved equal to the
       mended RTL inside ``make floor-slice-ready``, before its views are
       read.
     - equivalence in the sign-off run, which refused both count flops on
       the first cone (runs, Queue floor ECO of release 2.2, floor-1);
       ``make floor-equiv``
   * - Q2
     - Release 2.1's top DEF had no committed digest, so the guard in front
       of the top's stage stopped every build of the top.
     - moderate
     - The SHA-256 of release 2.1's top DEF stands beside the slice's in
       ``eco/floor/release_2.1.sha256``.
     - ``make floor-top-ready``; ``make floor-guard-fault`` refuses a slice
       DEF with one filler turned over
   * - Q3
     - The testbench could not see the fault. Its model takes a header as
       surely issuable only 64 cycles after the last take, and a credited
       grant under that doubt switches off both floor checks, so release
       2.1's arbiter and the first cone both passed every run under spills
       in every second or third cycle.
     - moderate
     - The model holds the count through a decision with a waiting header
       and ``bc_valid`` high, and two directed tests count the issuable
       decisions exactly from the cycles of each spill's landing.
     - floor_slice and floor_top (row 15), which fail on release 2.1's
       arbiter with a mismatch and pass on the mended one
   * - Q4
     - The stage lifts every filler, puts back those that no new cell
       covers and fills the gaps again, which the ``[frozen]`` placement and
       cell counts could take for removed and added cells.
     - moderate
     - None needed: the sign-off command leaves fillers out of both.
     - ``[frozen]`` in the slice's sign-off run (slice-floor-signoff-1):
       6 of 6 items, 7 cells added, none removed
   * - Q5
     - The plan's cell list named 12 of the cone's 15 cells, and 21 nets
       that gain a pin where there are 20.
     - minor
     - The plan lists every cell and net. The cone that was released reads
       no pointer and has 4 cells, 4 new nets and 6 nets that gain a pin,
       and the goals were set again from it before its run.
     - Specification, Queue floor ECO

These points were checked and found to close: with spills in every cycle no
decision is issuable and the count is held, with spills in every second or
third cycle the forced issue comes at the fourth issuable decision, a spill
at a count of three holds it and the next quiet decision issues, an empty
queue in a spill cycle clears it, and an issue never falls in a spill
cycle; reset keeps priority in the mended RTL and a write of ``RESERVE``
does not touch the count; the pointers differ exactly when the count of
queued headers is not zero, in every state; setup on the new ``bc_valid``
path has about 200 ps to spare; the top's ``[frozen]`` table can keep its netlist, placement, clock tree
and every layer, since nothing in the top changes. Chip integration takes
again the slice's GDS, DEF, LEF, Liberty, netlist, SPEF and census, the
top's merged GDS and its Liberty and LEF views; the top's DEF, netlist and
SPEF stay release 2.1's. The new load on the pointer flops and on the
``bc_valid`` port buffer was left to sign-off, where the pointers' load
took the slice's worst path from +22.1 to +17.0 ps. The released cone reads
no pointer: the count is zero whenever the queue holds no unchosen header,
so it is held in every spill cycle. The reviewer's estimate that hold on
the count's own loop closes at FF did not hold for that cone's two gates,
and the stage's hold repair added three buffers there (runs, Queue floor
ECO of release 2.2).

