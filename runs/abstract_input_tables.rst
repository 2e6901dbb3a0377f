Tile abstract with derated input checks over the input transition
==================================================================

``make handoff`` and ``make abstract-check`` at 2 and 3 threads on the engine and
tile of ``clean_signoff_first``, with the views of a new step
(``flow/tile_view_inputs.tcl``), folders outside the checkout. The step runs
after ``tile_views.tcl`` in a session of its own for each corner and took about
40 s a corner. The tile views for the engine's flow get the same step.

**Scan and reset now pass at SS and FF, and host and NoC at FF. The check still
fails at SS for host, NoC and control, and at FF for control.**

Cause
-----

Every input pin of the model had one scalar setup and one scalar hold value,
nominal and for an ideal input edge. Two effects that the flat tile sees were
therefore missing. Each was measured alone by timing the abstract half of the
check with a library that had only that effect, as the mean over the pins of a
class at SS (setup, hold; positive is slack the abstract shows and flat does
not):

.. list-table::
   :header-rows: 1

   * - class
     - tile derates alone
     - input transition alone
     - left with both
   * - host
     - +15.3, +15.4 ps
     - +9.2, -8.6 ps
     - -0.2, +1.8 ps
   * - NoC
     - +13.3, +14.0 ps
     - +12.2, -13.0 ps
     - -12.5, +11.7 ps
   * - control
     - +13.4, +14.1 ps
     - +11.8, -10.5 ps
     - -2.9, +5.0 ps
   * - scan
     - +14.2, +14.9 ps
     - +70.4, -69.9 ps
     - +0.4, +1.8 ps
   * - reset
     - +25.3, +13.2 ps
     - +23.3, -24.7 ps
     - +0.5, +1.1 ps

The tile's own 5% derates on its data paths and on its capture clock come to
about 14 ps at SS and 10 ps at FF. The view writer reads no derates. The
engine's pins reach the tile with transitions of 120 to 180 ps on control pins
and up to 473 ps on ``scan_in`` (``u_tile_2/scan_in[1]``, a BUFx3 through 152 ps
of wire), where the tile's first buffer then takes 150 ps instead of about 20 ps.
The reset pin runs some 400 ps through logic inside the tile, so the derates
alone are worth 25 ps there.

Fix
---

The new step measures, in a session with the tile SDC's derates, mode and loads
but without drivers, uncertainty and port budgets, every data input launched at
the ideal ``clk`` edge, once for each of 5, 10, 20, 40, 80, 160, 320 and 640 ps of
input transition (a whole timing update each). Setup requirement is the period
less the setup slack, hold requirement the hold slack negated. Each scalar
``setup_rising`` and ``hold_rising`` of the model and of the early library then
becomes a table over ``constrained_pin_transition``. All 2,416 checks a library
were rewritten. With the derates off and an ideal edge the step reproduces the
view writer's values (-63.2 ps setup on ``tcmd_data[121]`` at SS). OpenSTA reads
the tables at the pin's transition: on ``tcmd_data[191]`` it reported
67.740 ps setup at 20 ps, the table point, and hold is taken from the early
library read with ``-min``.

Figures
-------

Largest difference of a class, abstract less flat, setup and hold, with the new
views (``clean_signoff_first`` before):

.. list-table::
   :header-rows: 1

   * - class
     - SS before
     - SS now
     - FF before
     - FF now
   * - host
     - +32.3, +14.2 ps
     - -11.4, +11.3 ps (outputs)
     - +18.8, +8.8 ps
     - -6.8, +7.1 ps (PASS)
   * - NoC
     - +34.6, +22.5 ps
     - -26.3, +20.4 ps
     - +20.1, +15.9 ps
     - -8.7, +8.5 ps (PASS)
   * - control
     - +51.9, +28.2 ps
     - -41.1 (``tcpl_valid``, an output), +24.7 ps
     - +24.8, +20.2 ps
     - -13.2, +11.9 ps
   * - scan
     - +124.7, -84.7 ps
     - -7.9, +8.3 ps (PASS)
     - +81.7, -48.3 ps
     - -4.4, +5.0 ps (PASS)
   * - reset
     - +59.1, -16.1 ps
     - +0.6, +1.2 ps (PASS)
     - +41.1, -12.1 ps
     - +1.9, -0.9 ps (PASS)

The output arcs did not change, and at SS they now give the largest host
figures and the control setup figure (``u_tile_1/tcpl_valid``, -41.1 ps, which
was hidden behind the +51.9 ps of an input before). Every input still more than
10 ps off has a pin capacitance above 10 fF in the model, that is, a long wire
inside the tile before its first cell. On ``u_tile_5/tcmd_data[183]`` (32.6 fF)
the engine's INVx3 takes 65.0 ps into the lumped load of the model, while flat
it takes 28.1 ps and the wire another 67.5 ps to the port buffer ``input676``,
which global placement had put 143 um from its pin. ``abstract-check-rejects``
still rejects the fast library read at SS.

Effect on the engine
--------------------

``signoff run --only timing`` of the engine of ``clean_signoff_first`` with the
new slow, typical and fast libraries in place of its views (own output folder,
the views put back afterwards) fails setup at SS in ``func`` by 7.8 ps
(``host0_wreq_ready`` to ``u_tile_0/host_wreq_ready``, 8 of 20,546 endpoints,
41 ps in all); everything else passed. That engine was closed against the old
model, which showed those inputs up to 32 ps more slack than the flat tile. The
engine's flow reads the new views from the next build on.

Not covered
-----------

The tables do not depend on the transition at the ``clk`` pin, which is taken as
ideal: the engine's 55 ps at SS moves every check by about 7 ps. The derates are
now inside the check values, so a top that sets ``set_timing_derate
-cell_check`` would count them twice. The typical corner was generated but not
checked against flat timing.
