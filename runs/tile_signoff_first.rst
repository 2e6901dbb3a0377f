First whole sign-off run of the tile
====================================

``signoff run signoff/sdm_tile.toml -j 8`` on the tile routed at commit
2c1c4fa (stacked reorder banks, chains restitched by arrival), about ten minutes.
Both modes, SS, TT and FF::

    SIGNOFF FAIL sdm_tile (not signed off): 7 passed; failed: crossings, placement, macros,
    grid, antenna, drc, lvs, corners, parasitics, sdc, constrained, exceptions; open: gatesim,
    equiv, rtl, structure, routing, power, ir, slack, clocks, electrical, record

Every check named under "failed" failed only because its pending row was still
listed while nothing under it failed any more (``nothing fails under the pending
row``); those checks pass on this layout. The real misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - equiv, gatesim, power, ir
     - one register of 8,159 differs from synthesis (``work_address[4]`` of the
       walker); every bench run fails on the final netlist; the workload, and
       with it power and drop, cannot run
     - the chain restitch moved the input of a repair buffer that drove both
       ``scan_out[1]`` and the old last flop's functional loads. Fixed in commit
       2d4dc71 (a new buffer at every scan_out port); the tile is routed again.
   * - rtl
     - 995 registers of the RTL unmatched in the netlist, 438 differing, 18
       undecided, ``tcpl_valid`` unmatched
     - synthesis merges and renames registers, so the register correspondence
       fails. Not diagnosed further in this run.
   * - slack
     - setup -29 ps at SS (a clock gate's enable, ``close_valid`` to the walker's
       gate); hold -9, -17 and -20 ps at SS, TT and FF on ``tcmd_data[167]``
     - the flow's last repair ran on global-route parasitics
   * - electrical
     - 32 to 51 pins over the 320 ps slew limit at each corner (worst 390 ps on a
       port buffer's input); ``scan_in[3]`` and ``scan_out[3]`` without a port
       buffer
     - long nets left after the last repair; the port buffers come with 2d4dc71
   * - clocks
     - clock pin slew 84 ps at TT, over the kit's 60 ps, on 3 of 8,159 pins
     - one leaf net of the tile control
   * - routing
     - one M4 spacing marker at the corner between the two prefetch buffers
     - the stacked prefetch SRAMs abut, and a pin at sram_1's top edge has no
       room; a gap between them is the fix
   * - structure
     - six constant outputs and one unread input
     - reserved completion bits and ``noc_in_last``; listed under ``[[allow]]``
       with their reasons since
   * - record
     - no row in ``runs/signoff.csv``
     - the run was not made with ``--record``

Figures of the run: 40,712 synthesized cells, core 21,231 um2, cell area 6,657 um2
plus 5,087 um2 of SRAMs, utilization 55.7%, wire 371 mm, clock latency 246 ps from
the port with its driving cell, skew 73 ps, coverage 99.5% of lines and 98.7% of
branches, mutants 26 of 30 and 19 of 20.
