Fourth whole sign-off run of the engine: new grid and clock alignment
=====================================================================

The engine rebuilt from synthesis with the top grid of ``engine_ir_grid`` and
the clock changes of ``engine_clock_alignment`` as they stood in commit
df67d52, on the views, netlist and GDS of ``tile_signoff_third`` (RTL
9822bda), 8 threads, in an export of that commit; then ``signoff run
signoff/sdm_engine.toml -j 6 --record`` there. The bump file was written again
from the new floorplan. The tile of ``tile_signoff_fourth`` was not used,
because its views came after this run had started; the engine's taps were
balanced to the third tile's latency (248.8 ps at SS, 179.3 ps at FF).

Flow
----

* Clock tree (24 minutes, on a loaded machine): tile pins 251.3 to 254.3 ps
  at SS and 179.9 to 182.6 ps at FF; top registers +19.5 ps from the tiles'
  mean at SS and +3.5 ps at FF.
* Global routing: 0 overflow, setup +8.6 ps by the flow's figure, 317 hold
  buffers; the trim on global routes took one delay buffer from every tap
  (the rule since changed in commit 29effcf)::

    Clock report slow: tile pins 275.2 to 280.6 ps, tiles' mean 526.1 ps (pins plus 248.8 ps)
    Clock report fast: 7828 top registers at 367.5 to 401.2 ps, mean 384.7 ps (+4.2 ps from the tiles' mean)
    Clock report fast: worst hold slack into a tile from a port 5.4 ps (noc0_in_data[127] to u_tile_0/noc_in_data[127])
    Clock report: latest top register 600.5 ps, latest tile pin 298.2 ps with the late derate

* Detailed routing: 0 markers, 82 minutes, 23.4 GB at its peak.

Verdict
-------

::

    SIGNOFF FAIL sdm_engine (not signed off): 24 passed; failed: ir; open: slack, electrical, levels

``ir`` failed only because its pending row from the third run now has nothing
under it; its own items passed, and the row is gone. ``levels`` stays open
because the tile inside has no passing run of its own.

.. list-table::
   :header-rows: 1

   * - check
     - third run
     - fourth run
   * - static drop
     - 6.43% VSS, 4.80% VDD
     - 0.84% VSS, 0.80% VDD (limit 2.0%)
   * - hold, FF
     - -21.8 ps on 394 tile input pins, read through the abstract
     - -15.2 ps on 31 endpoints, ``desc_rsp_tag`` and its neighbours into
       ``u_fetch_arb/fetch_rsp_slot``; also -11.7 ps at SS and -12.8 ps at TT
       on 2 endpoints; every tile input pin meets hold
   * - slew, SS
     - 30 pins, worst 443 ps
     - 27 pins, worst 389 ps, all ``u_cpl_merge/entry_context`` and
       ``entry_identifier`` D pins; 4 at TT
   * - setup, SS
     - +11.0 ps
     - +28.0 ps
   * - clocks (tree, clock pin slew, port skew)
     - pass
     - pass
   * - bench, coverage, mutants, equiv, gatesim, drc, lvs, routing, power,
       crossings
     - pass
     - pass

The hold misses are a top input port into a register of the fetch arbiter, whose
tap now runs later than the top's mean arrival, against which the port's minimum
delay of 0 counts. The flow repaired hold on global routes with the mean chosen
there, and the routed tree moved it. The slew misses are the same nets of the
completion merge as in the third run, so they do not come from the tile views.
Read on the routed database: ``entry_context[95]`` in the shared column
(x = 557 um) takes its D from a BUFx3 at x = 702 um, 144 um away across tile 4.
Repeaters may stand only in the channels, so the spans over a tile are as long
as the tile is wide, and the repair on global routes sized them for the estimate.
The next run should give those repeaters a stronger drive, or one in each
channel that the net crosses.

Not run: flat timing (the third tile's sign-off outputs were overwritten, and the
fourth tile does not match this engine's balance), and the abstract check.
