Flat timing against the slice's own run
=======================================

At 1,050 MHz release 1.2 signed off with +31.3 ps of setup slack in the
slice's own run and +19.8 ps in flat timing across the top and the eight
slices. Both worst paths lie inside a slice, so the 11.5 ps between them had
to be explained before the 1,100 MHz grade spent any SLVT on them (design
review, finding G1). The analyses below were made on release 1.2's build
(commit a5800b9) with the layout tool's timer, at SS in functional mode.

The path
--------

Flat timing's worst path runs from ``u_rejoin.valid4`` through a carry chain
of full adders into the outstanding count of profile 5 in
``u_profile_array``. The same path reads three ways:

.. list-table::
   :header-rows: 1

   * - Analysis
     - Parasitics
     - Slack (ps)
   * - slice alone, sign-off's timing set-up
     - sign-off's extraction
     - +35.2
   * - slice alone
     - the flow's extraction (the slice's views)
     - +30.2
   * - flat, u_slice6
     - the flow's extraction under each instance
     - +19.8

Two causes add up. Sign-off's extraction reads the slice's wires lighter
than the flow's own, by 5.0 ps on this path and 9.2 ps on the slice's worst
path. The flat check, the slice's timing views and through them the top's
runs all take the flow's extraction, so they are pessimistic by that much.

The other 10.4 ps sit in one cell. Flat, ``u_slice6/_52549_`` (FAx1, A
falling to CON rising) took 61.0 ps against 51.4 ps alone, with the same
input slew, load and table delay::

    A v -> CON ^
    Table value = 48.84
    Inputs that switch together: delay 9.29, slew 8.56

The layout tool's timer adds a delay on a gate whose inputs it takes to
switch together (here A and CI, which share a source through an inverter
and another adder). It picks those gates from the netlist around them, and
the pick is not stable: each of the eight flat copies of the slice had the
term on another counter gate (``_52890_``, ``_52659_``, ``_52778_``,
``_52549_`` or none), and the slice alone had it on a ninth (``_53106_``).
On this path CI settles 400 ps before A, so no inputs switch together.
Sign-off's timer has no such term.

The 816 load pins that the flat session reported as not joined to their
drivers by resistors were the input buffers of slice copies whose
parasitics that test session had not read. Reading all eight changed no
slack.

Fix
---

The project's own timing checks now load ``tools/timer_settings.tcl``,
which turns the term off. With it, flat and alone agree within 0.1 ps on
the 20 worst paths of a slice copy (largest difference -0.07 ps), and
release 1.2's flat setup slack at SS reads +22.1 ps in place of +19.8 ps,
against +22.0 ps for the slice alone on the flow's extraction. The flat
worst path is then the reservation path of port 7
(``u_regs.g_reserve[7].quantum[0]`` to ``u_arbiter.g_port[7].credit[7]``),
as in the slice's own sign-off run.

What is left of the gap is extraction, 9.2 ps at 1,050 MHz, and it errs on
the safe side at every place where the views stand for the slice. The grade
keeps it as the slice's margin rather than modelling it in the slice's
constraints: the slice's flow closes on its own extraction, flat timing
follows it, and sign-off reads it better. The layout tool's term still acts
inside the flows, where it can only make the repair do more than needed.

Not checked: whether the term ever fits a real race of two inputs in this
design; the timer's rule for picking the gates could not be read.
