Fifth flat timing, after the hold fixes at the top
==================================================

The engine of ``engine_signoff_sixth`` (after its ECO step) with eight copies of
the tile of ``tile_signoff_fifth``, under version 2, ``make flat-timing`` at 4
threads, one corner and mode a session, from an export of commit 2a0f074, logs
in ``build/checks/flat_timing_fifth``. As in the fourth flat timing, the tile came
from its sign-off run and the engine from the flow's final netlist and SPEF.
Every loaded net was annotated and no endpoint was unconstrained. Each run took
7 to 8 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth flat timing
     - SS ``func``
     - SS ``shift``
     - FF ``func``
     - FF ``shift``
   * - setup, worst tile
     - +9 ps (SS ``func``)
     - +9 ps, every tile (``u_pi_engine`` gate enable)
     - +1,552 ps
     - +203 ps
     - +3,340 ps
   * - setup, top
     - +29 ps (SS ``func``)
     - +37 ps (``u_cpl_merge/g_queue[5].full[0]``)
     - +332 ps
     - +189 ps
     - +499 ps
   * - hold, tiles and stations
     - -10 ps (FF, stations)
     - +15 ps (``u_station_5/shared_tcpl_data[19]``)
     - +15 ps
     - +4 ps (``u_station_4/shared_fetch_req_addr[45]``)
     - +4 ps
   * - hold, top
     - -91 ps (SS ``shift``), -5 ps (FF)
     - +24 ps
     - +24 ps
     - -3.5 ps (``u_fetch_arb/entry_addr[597]/SI``)
     - -3.5 ps (the same pin)
   * - latest insertion (limit 595 ps at SS)
     - 568 ps
     - 568 ps (``u_tile_4``)
     - 568 ps
     - 429 ps
     - 429 ps
   * - skew (limit 100 ps)
     - 83 ps
     - 83 ps
     - 83 ps
     - 82 ps
     - 82 ps

Both SS runs pass. The two fixes of the engine flow closed what they were for.
The ``scan_en`` paths to the top's ``SE`` pins, -91 ps before, now have at
least the +24 ps of the worst hold path of the top at SS (a scan link into
``u_station_4``), and the stations' hold on the tiles'
``fetch_req_addr`` outputs at FF went from -10 ps to +4 ps.

What fails
----------

One path fails at FF in both modes, by 3.5 ps: ``scan_in[33]``, through three
hold buffers and the port buffer, to the first register of the top's second
chain (``u_fetch_arb/entry_addr[597]``). The same pin missed by 5 ps in the
fourth flat timing. Its budget is ``scan_in``'s minimum of 0 from the mean clock
arrival. The flat timing takes the register nearest the mean of every register,
the tiles' included (``u_station_6/shared_fetch_req_addr[17]``, 317.2 ps at FF),
while the engine's flow and sign-off see only the top's registers, which the
tree places about 10 ps later than the tiles' at FF. The capture register sits
behind a clock gate of ``u_fetch_arb`` at 384.6 ps::

    317.173 v input external delay
    394.353   data arrival time
    397.869   data required time (8.000 uncertainty, 5.263 library hold time)
     -3.515   slack (VIOLATED)

The ECO step had left this endpoint at +4.9 ps under its 5 ps target and could
not slow it further, since every cell on the path is already the slowest twin
(``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``). The fix belongs in the engine's
hold repair: count the input ports' minimum budgets from the mean of all
registers, or repair them with a margin of the top's offset from the tiles at
FF. Not yet done.
