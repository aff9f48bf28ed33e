Slice clock tree and routing
============================

Runs cts1 to final5 took the slice from placement to a routed, filled
database with its views. The whole flow takes about four minutes on six
threads and 1.7 GB. WNS below leaves out eight endpoints
``scan_en -> AND -> scan_out[k]``, which the flow timed at the functional
period with 550 ps in and 465 ps out and which missed by about 300 ps in every
run. That path exists only in shift mode. Since slice-route-4 the flow times
``shift`` as a mode of its own, which covers that path.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS
     - Hold (FF)
     - Overflow
     - DRC
     - Area
     - Hold area
   * - cts1
     - tree
     - met
     - +10.0
     - \-
     - \-
     - 9,880
     - 8.9%
   * - grt2
     - global route
     - \-
     - +7.3
     - 466
     - \-
     - 9,640
     - 7.13%
   * - grt8 / route1
     - detailed route
     - -20.8 at global route
     - +2.1
     - 5
     - 0
     - 9,278
     - 4.58%
   * - final5
     - views
     - +13.8
     - +2.6
     - 0
     - 0
     - 9,417
     - 5.72%

Hold area. The first tree needed 10,463 hold buffers, 8.9% of cell area
against the 7% bar. Two causes were read from the paths before repair: every
input port missed hold at FF by 15 to 42 ps (the budget's reference register
at its early latency against the capture register at its late one, plus 8 ps
uncertainty and 9 ps hold time), and the SRAMs, hung on the nearest ungated
tree net, arrived up to 116 ps late against their 50 ps hold on ``wd_in``.
Each SRAM now has a BUFx8 beside its clock pin, tapped about 60 ps ahead of the
flops' mean at SS; hold area fell to 5.7%.

Congestion. Overflow sat at the two header channels that the macro pins face.
A 40% density limit there made it worse (766), because the demand is wiring
through the channel, not cells. Widening the pin channels to 1.5 times the
centre gap, moving ``u_ctx_data2`` off the east channel's mouth and keeping
macro pin edges inside the router's grid cells took it to zero. The router
still reports 14% of the die above 115% of its fill target; detailed routing
closed in six passes with no violation.

Clock tree (final5, routed)::

    corner  flop insertion min / mean / max   skew   SRAM clock pins
    SS      240.6 / 254.0 / 268.1 ps          28 ps  207 to 230 ps
    FF      141.2 / 151.5 / 163.2 ps          22 ps  122 to 139 ps

Sign-off's slack and electrical checks on final5 passed: setup +26.2 ps, hold
+1.4 ps (a shift path inside the write buffer). Census on the final netlist:
no removed cell, SLVT 8.96% of instances, hold buffers 5.72% of cell area,
99.58% of flops behind a clock gate.

Not run on this database: the whole sign-off, DRC, LVS, IR drop and flat
timing against the top.

Port buffers (slice-route-3)
----------------------------

In the top's routed runs 9 to 12, up to 24 slice output pins such as
``pg_header_data[283]`` reached 350 ps of slew at the top (limit 320), with
the top's port buffer less than 1 um away. The slice's own output buffer of
that pin stood at y = 19 um, beside its register, and drove 111 um of wire to
the outer edge, which the slice's own run passed at its 5 fF load but its
timing model did not. After global placement every port buffer is now moved
to its pin (3,452 of them), and the repair after placement buffers the wire
behind it. The rebuilt slice: setup +25.2 ps and hold +1.3 ps in the flow,
+31.9 ps and +1.2 ps at sign-off; no slice pin is over the limit in the top's
runs 13 to 16. The flow takes about four minutes on four threads.

Two modes and the reset's input delay (slice-route-4)
-----------------------------------------------------

From the clock tree on, the slice's flow times ``func`` and ``shift`` as two
modes, each from its own constraints (``flow/slice/modes.tcl``), in place of
one merged mode with ``scan_en`` free and a switch in the constraints that
cut the ``scan_en`` to ``scan_out`` feed-through for the flow alone. ``rst_n``
has a 0 ps input delay on ``clk``, so that the layout tool counts its
synchronizer's first flop as constrained; the 400 ps bound and the cut hold
check are unchanged. The slice was synthesized and laid out again; the flow
takes about four minutes on four threads.

Flow figures (slow and fast corner, each mode)::

    step          func SS setup   func FF hold   shift SS setup   shift FF hold
    clock tree    +30.5 ps        -0.6 ps        +333.8 ps        -0.6 ps
    global route  +20.4 ps        +5.0 ps        +334.4 ps        +5.0 ps
    routed        +23.4 ps        +2.7 ps        +335.1 ps        +3.2 ps

Mean register clock arrival on the routed slice: 231.5 ps at SS, 138.9 ps at
FF. Sign-off's timing group on this database (``signoff run --only timing``):
setup +32.6 ps, hold +2.7 ps, 59,208 endpoints timed. The flow check passes
with no unconstrained endpoint in either mode; census: no removed cell, SLVT
2.21% of instances, hold buffers 5.10% of cell area, 99.58% of flops behind
a clock gate. The whole sign-off of this layout is in the record of the
slice's sign-off.

Not run on this database in the slice's own flow: flat timing, which is in
the records of the top's routing.
