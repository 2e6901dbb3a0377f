Hold ECO on the routed engine, stopped in detailed routing
==========================================================

The routed engine of ``engine_signoff_sixth``, after its threshold swaps, went
through the ECO step for the routed engine (``make -f flow/flow.mk -f
flow/eco.mk engine-eco engine-eco-finish``, ``flow/eco_route.tcl``) in an export
of commit 93a7121, at 8 threads. The step answers the one miss of
``flat_timing_fifth``: hold at FF on ``scan_in[33]`` to
``u_fetch_arb/entry_addr[597]/SI``, which the swaps could not reach because every
cell on the path was already the slowest twin.

The engine counts its port budgets from the mean arrival of its own registers.
The flat timing counts them from the mean of all registers, the tiles' included,
which is about 10 ps earlier at FF, since the top's taps sit 10 to 26 ps after
the tiles there. The step therefore repairs hold on the extracted routes to a
margin of 10 ps, splits no clock leaf (the engine's taps are balanced by its own
scripts), and routes the changed nets again::

    ECO before repair
    worst slack max 21.77
    worst slack min 3.58
    [INFO RSZ-0046] Found 370 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 59 hold buffers.
    ECO: 654 nets to route again, 0 wires removed

The router did not converge. Its first pass over the changed regions took 28
minutes and left 648 markers, the next 27 minutes and left 462, and the third
stopped after 3 minutes on a pin that it found without an access point, on a net
that the repair had not touched::

    [INFO DRT-0199]   Number of violations = 648.
    [INFO DRT-0199]   Number of violations = 462.
    [ERROR DRT-1231] Pin u_fetch_arb/entry_addr\[64\]$_DFFE_PN_/D does not have access point
    Error: eco_route.tcl, 300 DRT-1231

The router reworked whole regions rather than the 654 nets alone: each of its
passes took as long as a pass of the engine's full route. We did not read where
the markers lay. The step
would take another hour with that net's wires cleared as well
(``ECO_CLEAR_NETS``), and then a whole sign-off run, so it was not repeated, and
``engine_signoff_sixth`` stays the engine that is signed off. The better place for
this fix is the hold repair after global routing, where the input ports can be
repaired to the same 10 ps before any detailed route.

Not run: sign-off and flat timing of an ECO database, since none was written.

For that repair we tried, in an OpenSTA session on the signed-off engine, a second
minimum input delay of -10 ps on ``scan_in[33]`` with ``-add_delay`` against the
same reference register: the path's hold at FF went from +4.91 ps to -5.09 ps as
intended, but a later ``-min 0`` with ``-add_delay`` did not undo it, so the
margin would stay in the stage's written SDC.
