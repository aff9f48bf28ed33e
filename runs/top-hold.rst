Top hold buffering by interface
===============================

Measured with ``make hold-table`` (``scripts/hold_table.tcl``) on the routed
database of top-route-16, timed at one corner on the extraction of the sign-off
run top-signoff-2 with the slice's FF and SS views, the way sign-off loads
it. At FF the script gives all 41,178 of sign-off's hold slacks to within
0.01 ps, worst +5.4 ps. Each ``hold*`` buffer is traced through its fanout
cone to register, slice and output pins. "Without" is the worst slack with
the hold buffers' own cell delay set to zero, their wires and loads kept.
"Unneeded" counts buffers all of whose endpoints keep 5 ps (the flow's hold
margin) without any hold buffer. "Short" sums, over the endpoints that fail
without buffers, how far each one misses.

Buffers by interface, FF
------------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Endpoints
     - Buffers
     - Area (um2)
     - Share
     - Unneeded
     - Worst (ps)
     - Without (ps)
     - Failing without
     - Short (ns)
   * - intake
     - 1,548
     - 4,377
     - 373.23
     - 4.32%
     - 33
     - +8.5
     - -53.5
     - 1,319
     - 49.35
   * - gather head
     - 1,626
     - 2,093
     - 179.84
     - 2.08%
     - 30
     - +6.2
     - -34.5
     - 886
     - 19.32
   * - pg inputs into the eight slices
     - 4,232
     - 3,892
     - 322.99
     - 3.74%
     - 715
     - +9.3
     - -10.5
     - 1,126
     - 1.82
   * - slices to pg outputs
     - 12,464
     - 1,319
     - 116.77
     - 1.35%
     - 1,319
     - +58.0
     - +58.0
     - 0
     - 0.00
   * - scan chains and scan ports into slices
     - 6,897
     - 827
     - 62.65
     - 0.73%
     - 300
     - +5.4
     - -37.0
     - 218
     - 0.77
   * - top registers and other outputs
     - 3,779
     - 167
     - 12.79
     - 0.15%
     - 160
     - +8.5
     - -1.8
     - 3
     - 0.00
   * - shared by two interfaces
     - \-
     - 1,264
     - 104.11
     - 1.21%
     - 14
     - \-
     - \-
     - \-
     - \-
   * - total
     - 41,178
     - 13,939
     - 1,172.38
     - 13.58%
     - 2,571
     - +5.4
     - \-
     - 3,552
     - 71.27

The spine's paths into the slices (10,632 endpoints) need no buffer
(+65.1 ps without).

Cause
-----

The reference pin that the constraints picked at FF was
``u_intake.skid_header[906]$_DFF_P_/CLK`` (early 371.5 ps, late 424.7 ps). An
input that counts from it launches at the reference pin's early arrival and is
captured at the register's late arrival, and the timer gives no common-path
credit between the two: the uncertainty read back from every required time on
the port paths is exactly 8.00 ps. At the intake registers the mean need is
66.4 ps, of which 43.5 ps is the 5% derate on the 315 to 359 ps of tree that
the capturing register shares with the reference register (down to
``clkbuf_0__07119_``), 9.6 ps the derate on the part it does not share, 8.0 ps
uncertainty and 6.5 ps library hold. The record of routed run 12 put the cause
on the unshared part. It is the shared part.

The parser-group inputs into the slices need little (1.82 ns in all), but
they sit just under the 5 ps margin without buffers, so nearly every slice
pin got one buffer of 8 to 17 ps at the tree step. The 1,319 buffers on the
slices' outputs were added by the hold rounds of the setup repair at global
route, where the estimated tree was 520.8 ps against 389.8 ps routed, and
none of them is needed on the routed tree.

What would change it
--------------------

The buffers supply 217.7 ns of delay at FF against 71.3 ns of shortfall.
Removing only the 2,571 unneeded buffers would leave 11.43%; the bar of 7%
allows about 561 um2. With the shared part credited, the shortfall would fall
to 9.0 ns at FF, and counted from the reference pin's nominal arrival without
its early derate (the number that the constraints' ``mean_clock_arrival``
gives at one corner), to 23.4 ns at FF and 17.2 ns at SS. The flow times
both corners in one session, where only the reference pin serves, so the
nominal form needs a flow that repairs hold one corner at a time. These are
estimates from the measured parts, not timed runs.

The repair's choice of cell, measured from the installed libraries
at FF (Liberty delay without derate, in a chain of the cell's own kind):
BUFx4_ASAP7_75t_R 157.4 ps per um2, BUFx2_ASAP7_75t_R 153.4, BUFx4_ASAP7_75t_L
135.9, INVx1_ASAP7_75t_R in pairs 101.3. The repair used 8,584 BUFx2_R and
5,345 BUFx4_R, the two best, and the same delay from BUFx4_R alone would
save 16.45 um2 (13.58% to 13.42%). A better choice of cell gains little.

Not run on routed run 16: shift mode and TT, and the removal of the unneeded
buffers with extraction again.

Budgets from the mean arrival as a number (routed run 23)
---------------------------------------------------------

The top's constraints now count every port budget from the mean
clock arrival as a number at each corner (``mean_clock_arrival``) instead of
from the register nearest the mean, so no reference register's derate enters
a port path. The number differs by corner and one mode holds one number for
all its corners, so the top's flow runs its own steps at the slow corner alone
and, from the clock tree on, times the slow and the fast corner each as the
one scene of a mode of its own (``flow/top/modes.tcl``). The slice is
unchanged.

First, on routed run 22, sign-off's timing group passed with the new
constraints (slack 36 of 36, hold +2.7 ps; ``signoff run --only timing``), and
the hold table on run 22's extraction with them found 5,191 of the 13,173 hold
buffers unneeded and a shortfall without buffers of 24.65 ns at FF, against
192.76 ns that the buffers supplied. Run 23 was then laid out with the new
flow, on the slice of the two-mode flow with its reset input delay (Records,
slice). A top layout on that slice with the old constraints, not kept and
given no run name, had 14.0% in hold buffers and +5.4 ps of routed setup in the flow's
report, so the change below is the constraints' and not the slice's. Both tables below are from ``make hold-table`` at
FF on the extraction of a sign-off timing run of the same database, with the
constraints in the number form.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (repaired to a reference register)
     - Run 23 (repaired to the mean as a number)
   * - hold buffers
     - 13,173
     - 3,755
   * - their area, share of cell area
     - 1,099.87 um2, 12.82%
     - 315.18 um2, 4.10%
   * - intake, gather head buffers
     - 4,356, 2,714
     - 1,713, 570
   * - shortfall without buffers, delay supplied (FF)
     - 24.65 ns, 192.76 ns
     - 22.66 ns, 71.08 ns
   * - worst hold, FF (the table's own timing)
     - +5.0 ps
     - +5.1 ps
   * - flow's routed setup WNS at SS, hold at FF
     - +26.6 ps, +5.5 ps
     - +51.5 ps, +5.3 ps
   * - mean register clock arrival, SS and FF
     - 626.1 ps, 391.5 ps
     - 549.8 ps, 353.6 ps

The share falls below the 7% bar, and the spine and outputs of the slices now
take no hold buffer at all. With fewer buffers the tree step also built a
shorter tree (mean arrival 76 ps earlier at SS) and setup gained 25 ps. The
remaining buffers sit where the capture register's own late derate on its
350 ps tree (17.5 ps at FF), the 8 ps uncertainty and the library hold exceed
the inputs' path: intake 20.10 ns and gather head 2.20 ns of the 22.66 ns.
The whole sign-off runs of this layout are in the record of the top's
sign-off. Two other remedies, shorter trees and input registers clocked
early, were not tried, because counting from the mean as a number removed the
cause that both work around.

Port inputs against the number (release 1.0 build)
---------------------------------------------------

The table's requirement breakdown now times a port input from the mean
arrival of its clock as the constraints set it, a number with no derate and
no tree shared with the capturing register, and gives a row for each
interface and launch. On the release 1.0 build (the layout of run 23, on the
extraction of its sign-off run) at FF the mean of ``clk`` is 365.8 ps, as in
sign-off's effective constraints (365.77 ps). The flow's own extraction gives
353.6 ps. The totals are those of the layout tool's timing: 3,755 buffers,
315.18 um2 (4.10%), 405 unneeded, 1,607 endpoints and 22.68 ns short without
them.

.. list-table::
   :header-rows: 1

   * - Interface, launch
     - Endpoints
     - Skew (ps)
     - Late derate (ps)
     - Uncertainty (ps)
     - Hold (ps)
     - Requirement, mean/max (ps)
     - Path without (ps)
   * - intake, ports
     - 1,545
     - -0.9
     - 25.4
     - 8.0
     - 5.4
     - 37.9/44.5
     - 36.8
   * - gather head, ports
     - 773
     - -3.0
     - 24.9
     - 8.0
     - 5.8
     - 35.7/40.4
     - 47.8

The late derate is the capturing register's late arrival less its nominal
one. About 18 ps of it is the 5% derate on a 365 ps tree and about 7 ps is
the timer's own spread between early and late arrival, which remains with
the derates set to 1 (``u_intake.skid_header[0]$_DFF_P_/CLK``: 357.7 and
372.2 ps without derate, 339.8 and 390.8 ps with). The gather head's
registers that a register launches (853 endpoints) need 29.0 ps on average,
because the timer credits back the 33.2 ps shared part of their tree.
