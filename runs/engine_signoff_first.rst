First whole sign-off run of the engine
======================================

``signoff run signoff/sdm_engine.toml -j 8`` on the engine routed at commit
2c1c4fa on the tile views of ``tile_signoff_first``, both modes, SS, TT and FF,
58 minutes::

    SIGNOFF FAIL sdm_engine (not signed off): 7 passed; failed: equiv, rtl, placement, macros,
    grid, routing, antenna, power, corners, parasitics, sdc, constrained, exceptions; open: gatesim,
    structure, crossings, ir, drc, lvs, slack, clocks, electrical, levels, record

.. image:: ../doc/images/sdm_engine_routed.png
   :width: 100%

The picture is now that of the routed engine of ``clean_signoff_fifth`` (``make
engine-image IMAGE_STAGE=6_final``), whose floorplan is the same: tiles 0 to 3
west of the shared column and 4 to 7 east of it, the stations in the channels.
The first run's own picture is in the history of the file.

As in the tile's first run, every check under "failed" failed only because its
pending row was still listed (``nothing fails under the pending row``). The real
misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - gatesim
     - every bench run on the final netlist stops at an assertion of the tile
       model (``sdm_tile_ctrl.sv:137`` in tile 0)
     - this database predates the restitch fix (2d4dc71), so a functional load
       of chain 32 or 33 sits on the chain's new end. Not traced further.
   * - slack
     - setup -343 ps at SS, 249 endpoints (``u_fetch_arb`` to station 7); hold
       -26 ps at FF, 44 endpoints
     - no repair after global routing: BUFx3 repeaters over the tiles drive 44
       and 51 fF; hold buffers stand on the same paths (``flat_timing_first``)
   * - electrical
     - 1,870 pins over the 320 ps slew limit at SS, worst 1.1 ns
     - the same missing repair
   * - clocks
     - clock pin slew 84 ps at TT on 59 of 7,829 pins, limit 60
     - station leaves of 30 sinks run 125 um along the station column
   * - ir
     - VSS 2.67%, VDD 1.79%, limit 2.0%
     - each bump was one source point on M9 (now five points over its pad,
       a31d7e5)
   * - drc, lvs
     - ``sdm_tile is not drawn as in its library``
     - the engine merged the tile's GDS at 11:47:56, and the rerouted tile
       wrote a new one at 11:50:10, which sign-off then read as the library
   * - structure
     - 23 constant outputs and 28 unread inputs
     - listed under ``[[allow]]`` since (a31d7e5), passes
   * - crossings
     - the shift entry of ``rst_n`` matched nothing
     - sign-off does not search shift mode; the entry is gone, passes
   * - levels
     - no passing run of the tile on the same GDS
     - follows the tile

Figures of the run: 22,311 synthesized cells, 37,801 placed, cell area
5,572 um2, eight tiles 175,059 um2, wire 976 mm (161 mm on M6, 9 mm on M7),
power 38.3 mW of which 14.3 mW in the clock (tiles not counted, the tile's
view carries no power), mean clock arrival 491 ps at SS with 79 ps of skew at
the top's registers, coverage 99.7% of lines and 99.4% of branches, mutants 27
of 30 drawn and 17 of 20 in control logic.

The drc deck ran on 484 of the die's 2,420 windows and found no marker outside
the 18 rules that stock blocks break too.
