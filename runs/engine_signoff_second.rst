Second routed engine: repair after global routing, and its whole sign-off run
============================================================================

The engine rebuilt from the clock tree on the views of the rerouted tile (its
pins unchanged), 8 threads, with the restitch fix and two flow changes (655462b):
clock leaves of 20 sinks within 40 um, and ``post_grt.tcl``, which repairs in the
global-route stage and moves each round's new buffers off the tiles. The
synthesized netlist is the one before de27b5e (the engine's rtl check passes on
either). Then ``signoff run signoff/sdm_engine.toml -j 8 --record``.

Repair after global routing
---------------------------

Three versions of the hook were run:

* ``repair_design`` on global-route parasitics worked through 8,000 of the
  44,000 drivers in 12 minutes and inserted 1,166 buffers. It was stopped.
* Hold repair on global-route parasitics inserted about 500 buffers in 15 minutes
  without moving its worst endpoint (-3.9 ps at station 3) and was stopped.
* The version that ran: ``repair_design`` twice on placement parasitics, each
  followed by the move off the tiles, then setup repair on global-route
  parasitics. The placement estimate saw only 8 slew violations; setup repair
  took the fetch path from -345 to -140 ps, and the stage ended at::

      worst slack max -93.7
      worst slack min -24.9

  with 1,249 pins over the slew limit on global-route parasitics, worst 1.2 ns at
  ``u_cpl_merge``.

A separate study on a copy of this stage found why the placement estimate is
blind to them. Over a tile only M6 and M7 are free; the router already leaves
about a third of M6's tracks there, and the platform's 25% adjustment takes
more, so crossings of the inner tiles go round through the 12 um margins on M2
to M5, 1.5 to 3 times longer than the straight wire that placement assumes
(``net16644``: 284 um between pins, 507 um routed, 136 um of it on M6). With no
adjustment on M6 and M7 and one more ``repair_design`` on global-route
parasitics, the whole stage on the same tree left 10 slew pins and setup at
+0.8 ps (hold -17 ps), in 490 s instead of 1,231 s. That change is not yet in
the flow; detailed routing and sign-off have not been run with it.

Detailed routing took 74 minutes and left 1 router marker. Fill and GDS took
6 minutes.

Sign-off
--------

The run took 60 minutes, drc 58 of them::

    SIGNOFF FAIL sdm_engine (not signed off): 20 passed; failed: routing, ir, drc, lvs, record;
    open: gatesim, slack, clocks, electrical, levels

Of the failed checks, ir, drc, lvs and record failed only for their stale
pending rows, and routing for one router marker that had no row.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - setup, SS
     - -343 ps, 249 endpoints
     - -78 ps, 20 endpoints (``u_fetch_arb`` to station 7)
   * - hold, FF
     - -26 ps, 44 endpoints
     - -36 ps, 364 endpoints (``u_fetch_arb`` to the stations), no hold repair
       after global routing
   * - slew over 320 ps, SS
     - 1,870 pins, worst 1.1 ns
     - 1,291 pins, worst 1.0 ns (``u_cpl_merge`` inputs)
   * - static drop
     - VSS 2.67%, VDD 1.79%
     - VSS 1.95%, VDD 1.49%, passes (five points a bump)
   * - clock pin slew, TT
     - 84 ps on 59 station pins
     - 107 ps on 44 station pins: the smaller leaves did not cure it
   * - port skew, SS
     - passes
     - 49.7 ps on one station register (limit 44.4)
   * - router markers
     - 0
     - 1 (M2 spacing beside ``u_tile_3``)
   * - drc and lvs, tile cell
     - not drawn as in its library
     - passes (the tile's GDS was written before the engine's merge)
   * - structure, crossings
     - 23 constant outputs, 28 unread inputs, a shift entry matching nothing
     - pass
   * - gatesim, final netlist
     - every run stops at the tile's assertion
     - runs from seeds 1 and 2 stop at the same assertion in cycle 0

The assertion (``sdm_tile_ctrl.sv``, line 137) checks the arrival queue once the
tile's reset pin and its registered copy are both high. From a random start
state, the engine's synchronizer and station registers can hold both high for
the first cycles before the reset reaches the tile, so the check fires on
random queue state. The seed 3 and all-ones starts pass, and the synthesized
netlist passes from every start. The check must wait for the first reset; that
change to the frozen RTL has not been made.

Figures of the run: 22,311 synthesized cells, 36,945 placed, cell area
5,583 um2, wire 944 mm, power 38.1 mW of which 16.2 mW in the clock (tiles not
counted), mean clock arrival 482 ps at SS with 112 ps of skew at the top's
registers.
