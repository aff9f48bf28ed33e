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
   * - slice-route-3
     - slice
     - views (port buffers at their pins)
     - +25.2 (flow); sign-off setup +31.9
     - 0
     - +1.3; sign-off +1.2
     - 0
     - 0
     - 9,365
   * - slice-signoff-1, -2
     - slice
     - whole sign-off run
     - +39.1, +31.9
     - 0
     - +2.7, +1.2
     - \-
     - 0
     - 9,338, 9,365
   * - top-route-11
     - top
     - final
     - +35.1
     - 0
     - +5.0
     - 0
     - 0
     - 9,219 (hold buffers 17.7%)
   * - top-route-12
     - top
     - final, current slice views
     - +42.7
     - 0
     - +5.0
     - 0
     - 0
     - 9,428 (20.05%)
   * - top-route-13
     - top
     - final, setup-only repair at global route
     - +34.8
     - 0
     - +0.6
     - 0
     - 0
     - 8,622 (13.59%)
   * - top-route-16
     - top
     - final, post-route repair
     - +34.8
     - 0
     - +5.2
     - 0
     - 0
     - 13.58%
   * - top-signoff-1
     - top
     - whole sign-off run (FAIL: crossings, IR drop)
     - +30.1
     - 0
     - +5.4
     - \-
     - 0
     - 8,632
   * - top-signoff-2
     - top
     - whole sign-off run (OPEN: IR drop listed)
     - +30.1
     - 0
     - +5.4
     - \-
     - 0
     - 8,632
   * - top-route-17
     - top
     - final, new power grid
     - +26.0
     - 0
     - \-
     - 0
     - 0
     - \-
   * - top-route-18
     - top
     - final, every spine stack kept
     - -5.7
     - -37.9
     - \-
     - 0
     - 0
     - \-
   * - top-route-19
     - top
     - final, post-route repair
     - +34.4
     - 0
     - +5.7
     - 0
     - 0
     - 8,450 (hold buffers 11.52%)
   * - top-route-20
     - top
     - final, every other spine stack
     - +38.5
     - 0
     - \-
     - 0
     - 0
     - \-
   * - top-route-21
     - top
     - final, full stacks in the spine's centre
     - +25.7
     - 0
     - \-
     - 0
     - 0
     - \-
   * - top-route-22
     - top
     - final, post-route repair (flow check)
     - +31.7
     - 0
     - +5.5
     - 0
     - 0
     - 8,582 (hold buffers 12.82%)
   * - top-hold-1
     - top
     - hold table on top-route-16 (measurement)
     - \-
     - \-
     - +5.4 sign-off, -53.5 without hold buffers
     - \-
     - \-
     - 1,172 in hold buffers
   * - slice-signoff-3
     - slice
     - whole sign-off run (PASS), same layout as slice-signoff-2
     - +31.9
     - 0
     - +1.2
     - \-
     - 0
     - 9,365
   * - top-signoff-3
     - top
     - whole sign-off run (PASS) on routed run 22
     - +27.4
     - 0
     - +3.3
     - \-
     - 0
     - 8,582
   * - slice-route-4
     - slice
     - final, two modes from the tree on, reset input delay
     - +23.4 (sign-off timing +32.6)
     - 0
     - +2.7
     - 0
     - 0
     - 9,155 (hold buffers 5.10%)
   * - top-route-23
     - top
     - final, budgets from the mean as a number, a mode per corner
     - +51.5
     - 0
     - +5.3
     - 0
     - 0
     - 7,695 (hold buffers 4.10%)
   * - top-hold-2
     - top
     - hold table on top-route-22 and top-route-23 (measurement)
     - \-
     - \-
     - +5.1 on run 23
     - \-
     - \-
     - 315 in hold buffers on run 23, 1,100 on run 22
   * - slice-signoff-4
     - slice
     - whole sign-off run (PASS) from a clean checkout, slice-route-4
     - +32.6
     - 0
     - +2.7
     - \-
     - 0
     - 9,155
   * - top-signoff-4
     - top
     - whole sign-off run (PASS) from a clean checkout, routed run 23
     - +50.6
     - 0
     - +5.1
     - \-
     - 0
     - 7,695
   * - slice-release-1
     - slice
     - release run (PASS) on the build of slice-signoff-4
     - +32.6
     - 0
     - +2.7
     - \-
     - 0
     - 9,155
   * - top-release-1
     - top
     - release run (PASS) on the build of top-signoff-4
     - +50.6
     - 0
     - +5.1
     - \-
     - 0
     - 7,695
   * - slice-signoff-5
     - slice
     - whole sign-off run (PASS) from a clean checkout under ``make -j4``,
       release 1.1, layout identical to slice-route-4
     - +32.6
     - 0
     - +2.7
     - \-
     - 0
     - 9,155
   * - top-signoff-5
     - top
     - whole sign-off run (PASS) from a clean checkout under ``make -j4``,
       release 1.1, layout identical to routed run 23
     - +50.6
     - 0
     - +5.1
     - \-
     - 0
     - 7,695
   * - slice-release-2
     - slice
     - release run (PASS) on the build of slice-signoff-5
     - +32.6
     - 0
     - +2.7
     - \-
     - 0
     - 9,155
   * - top-release-2
     - top
     - release run (PASS) on the build of top-signoff-5
     - +50.6
     - 0
     - +5.1
     - \-
     - 0
     - 7,695
   * - eco-3
     - slice
     - ECO on the routed slice, repair sized 53 cone cells for area (record
       ECO of release 1.2)
     - +34.5 in the cone, placement estimate
     - 0
     - \-
     - \-
     - \-
     - \-
   * - eco-4
     - slice
     - ECO on the routed slice, no repair needed; routed and extracted
     - +22.0 (flow), +31.3 (sign-off, partial run)
     - 0
     - +2.9 (flow), +2.7 (sign-off)
     - \-
     - 0
     - 9,189
   * - slice-eco-signoff-1
     - slice
     - whole sign-off run (PASS) of ``rse_slice_eco`` from a clean checkout
       under ``make -j4``, release 1.2
     - +31.3
     - 0
     - +2.7
     - \-
     - 0
     - 9,189
   * - top-eco-signoff-1
     - top
     - whole sign-off run (PASS) of ``rse_top_eco``, release 1.1's layout with
       the ECO slice, release 1.2
     - +50.4
     - 0
     - +5.1
     - \-
     - 0
     - 7,695
   * - slice-eco-release-1
     - slice
     - release run (PASS) on the build of slice-eco-signoff-1
     - +31.3
     - 0
     - +2.7
     - \-
     - 0
     - 9,189
   * - top-eco-release-1
     - top
     - release run (PASS) on the build of top-eco-signoff-1
     - +50.4
     - 0
     - +5.1
     - \-
     - 0
     - 7,695
   * - grade-1
     - both, 0.909 ns
     - routed, sign-off timing of the slice
     - slice +36.4 (sign-off), top +36.8; flat +35.5
     - 0
     - slice +1.3 (sign-off), top +6.0; flat +2.2
     - 0
     - 0
     - slice synthesis 16,183
   * - grade-2
     - slice, 0.909 ns
     - routed, sign-off timing
     - +36.7 (sign-off)
     - 0
     - -1.3 (sign-off, scan hop)
     - 0
     - 0
     - \-
   * - grade-3
     - slice, 0.909 ns
     - routed
     - +32.0
     - 0
     - +4.9, hold buffers 7.00% (not kept)
     - 0
     - 0
     - \-
   * - grade-4
     - both, 0.909 ns
     - routed, sign-off timing of the slice
     - slice +36.7 (sign-off), top -10.2
     - top -33.5
     - slice +1.1 (sign-off), top +5.2
     - 0
     - 0
     - \-
   * - grade-5
     - top, 0.909 ns
     - routed
     - -4.7
     - -10.8
     - +5.3
     - 0
     - 0
     - 7,924
   * - grade-6
     - top, 0.909 ns
     - routed, project checks
     - +56.9; flat +31.5
     - 0
     - +5.3; flat +4.1
     - 0
     - 0
     - 7,922
   * - grade-7 (probe)
     - top, 0.909 ns
     - routed, SLVT turned to LVT by slack
     - +40.1 with 7 SLVT cells, +27.0 with none (as routed +56.9, 11,199)
     - \-
     - +5.6
     - \-
     - \-
     - \-
   * - slice-1100-signoff-1
     - slice
     - whole sign-off run (PASS) of ``rse_slice_1100`` from a clean
       checkout under ``make -j4``, release 2.0
     - +36.7
     - 0
     - +1.1
     - \-
     - 0
     - 9,175
   * - top-1100-signoff-1
     - top
     - whole sign-off run (PASS) of ``rse_top_1100``, release 2.0
     - +55.5
     - 0
     - +3.6
     - \-
     - 0
     - 7,922
   * - slice-1100-release-1
     - slice
     - release run (PASS) on the build of slice-1100-signoff-1
     - +36.7
     - 0
     - +1.1
     - \-
     - 0
     - 9,175
   * - top-1100-release-1
     - top
     - release run (PASS) on the build of top-1100-signoff-1
     - +55.5
     - 0
     - +3.6
     - \-
     - 0
     - 7,922
   * - slice-eco-signoff-2
     - slice
     - whole sign-off run (PASS) of ``rse_slice_eco`` by ``make -j4
       signoff-release-1.2`` from 18c89e5 on the working build, release
       1.2 again
     - +31.3
     - 0
     - +2.7
     - \-
     - 0
     - 9,189
   * - top-eco-signoff-2
     - top
     - whole sign-off run (PASS) of ``rse_top_eco`` in the same make call,
       release 1.2 again
     - +50.4
     - 0
     - +5.1
     - \-
     - 0
     - 7,695
   * - recovery-1
     - both
     - threshold recovery on release 2.0's routed levels, first form
       (margin 20 ps, whole batches tried singly on drift)
     - slice +20.0, top +20.0 (flow)
     - 0
     - slice +4.1, top +5.3
     - \-
     - \-
     - slice 9,175, top 7,922
   * - recovery-2
     - both
     - the stage with a 70 ps margin on the slice's port paths and drift
       taken; 866 SLVT scan flops of the top kept for hold
     - slice +20.0, top +20.0 (flow)
     - 0
     - slice +4.1, top +5.3
     - \-
     - \-
     - slice 9,175, top 7,922
   * - recovery-3
     - top
     - hold paths blame only their registers; the same result
     - +20.0 (flow)
     - 0
     - +5.3
     - \-
     - \-
     - 7,922
   * - recovery-4
     - both
     - the release's settings (hold floors 4.6 and 7.1 ps) by ``make
       grade-recover-ready`` on the working build; flat +18.7 ps setup,
       +16.2 and +4.1 ps hold
     - slice +20.0, top +20.0 (flow)
     - 0
     - slice +4.1, top +5.7
     - \-
     - \-
     - slice 9,175, top 7,922
   * - recovery-5
     - top
     - probe: the stage with the top's hold floor at its worst as routed,
       then ``signoff run --only slack``
     - +17.2 (sign-off)
     - 0
     - +3.5 (sign-off)
     - \-
     - \-
     - 7,922
   * - recovery-6
     - top
     - probe: the stage with the top's registers kept at their flavor,
       then ``signoff run --only slack``
     - +19.2 (sign-off)
     - 0
     - +3.6 (sign-off)
     - \-
     - \-
     - 7,922
   * - slice-recovered-signoff-1
     - slice
     - whole sign-off run (PASS) of ``rse_slice_1100_recovered`` from a
       clean checkout of 00b0820 under ``make -j4``, release 2.1
     - +22.1
     - 0
     - +1.1
     - \-
     - 0
     - 9,175
   * - top-recovered-signoff-1
     - top
     - whole sign-off run (PASS) of ``rse_top_1100_recovered``, release 2.1
     - +17.1
     - 0
     - +3.5
     - \-
     - 0
     - 7,922
   * - slice-recovered-release-1
     - slice
     - release run (PASS) on the build of slice-recovered-signoff-1, into
       a folder of its own beside the top's whole run
     - +22.1
     - 0
     - +1.1
     - \-
     - 0
     - 9,175
   * - top-recovered-release-1
     - top
     - release run (PASS) on the build of top-recovered-signoff-1
     - +17.1
     - 0
     - +3.5
     - \-
     - 0
     - 7,922
   * - recovery-7
     - both
     - probe: a second pass of the stage on recovery-4's layouts (84 and
       379 more cells, SLVT 961 and 206, leakage at SS -0.001 and
       -0.010 mW); not signed off
     - slice +20.0, top +20.0 (flow)
     - 0
     - slice +4.1, top +5.7
     - \-
     - \-
     - slice 9,175, top 7,922
   * - slice-recovered-signoff-2
     - slice
     - whole sign-off run (PASS) of ``rse_slice_1100_recovered`` in ``make
       -j4 signoff`` from a clean checkout of aa43642 with ``build/``
       empty, which ran to its end uninterrupted; figures and records
       those of slice-recovered-signoff-1
     - +22.1
     - 0
     - +1.1
     - \-
     - 0
     - 9,175
   * - top-recovered-signoff-2
     - top
     - whole sign-off run (PASS) of ``rse_top_1100_recovered`` in the same
       make call (77 min); figures and records those of
       top-recovered-signoff-1
     - +17.1
     - 0
     - +3.5
     - \-
     - 0
     - 7,922
   * - slice-recovered-release-2
     - slice
     - release run (PASS, record 35 of 35) on the build of
       slice-recovered-signoff-2
     - +22.1
     - 0
     - +1.1
     - \-
     - 0
     - 9,175
   * - top-recovered-release-2
     - top
     - release run (PASS, record 35 of 35) on the build of
       top-recovered-signoff-2
     - +17.1
     - 0
     - +3.5
     - \-
     - 0
     - 7,922
   * - floor-1
     - slice
     - ECO stage, a 15-cell cone reading the pointers and the reset with
       the wrong polarity; refused by sign-off's equivalence check
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
   * - floor-2
     - slice
     - ECO stage, the reset mended; sign-off probe ``--only
       frozen,slack,equiv,electrical`` passed
     - +17.0 (sign-off)
     - 0
     - +1.1 (sign-off)
     - \-
     - 0
     - \-
   * - floor-3
     - slice
     - ECO stage of release 2.2: a 4-cell cone and 3 hold buffers, equal to
       the mended RTL; flat timing with release 2.1's top +18.7 ps setup,
       +16.2 and +4.1 ps hold
     - +14.0
     - 0
     - +4.1
     - \-
     - 0
     - 9,175
   * - slice-floor-signoff-1
     - slice
     - whole sign-off run (PASS) of ``rse_slice_1100_floor`` in the working
       build, release 2.2; 7 cells added, 16 nets rerouted
     - +22.1
     - 0
     - +1.1
     - \-
     - 0
     - 9,175
   * - top-floor-signoff-1
     - top
     - whole sign-off run (PASS) of ``rse_top_1100_floor`` on the same
       build, release 2.2; nothing of the top's layout changed
     - +17.1
     - 0
     - +3.5
     - \-
     - 0
     - 7,922
   * - slice-floor-signoff-2
     - slice
     - whole sign-off run (PASS) of ``rse_slice_1100_floor`` inside ``make
       -j4 signoff`` from a fresh clone of 580b63a with ``build/`` empty,
       release 2.2; figures as slice-floor-signoff-1
     - +22.1
     - 0
     - +1.1
     - \-
     - 0
     - 9,175
   * - top-floor-signoff-2
     - top
     - whole sign-off run (PASS) of ``rse_top_1100_floor`` in the same
       call, followed by the project's checks (all passed)
     - +17.1
     - 0
     - +3.5
     - \-
     - 0
     - 7,922
   * - slice-floor-release-1
     - slice
     - release run (PASS, record 51 of 51) on the build of
       slice-floor-signoff-1
     - +22.1
     - 0
     - +1.1
     - \-
     - 0
     - 9,175
   * - top-floor-release-1
     - top
     - release run (PASS, record 51 of 51) on the build of
       top-floor-signoff-1
     - +17.1
     - 0
     - +3.5
     - \-
     - 0
     - 7,922

Records
-------

.. toctree::
   :maxdepth: 1

   synthesis-first
   slice-place
   top-place
   slice-route
   slice-signoff
   top-route
   top-signoff
   top-hold
   eco-slice
   grade-1100-gap
   grade-1100
   recovery
   floor
   release
