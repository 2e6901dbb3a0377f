Fourth flat timing, on the signed-off tile
==========================================

The engine of ``engine_signoff_fifth`` (after its ECO step) with eight copies of
the tile of ``tile_signoff_fifth``, under version 2, ``make flat-timing`` at 4
threads, one corner and mode a session, logs in
``build/checks/flat_timing_fourth``. The tile came from its sign-off run
(``layout/final.v`` and the SPEF of each corner). The engine came from the
flow's final netlist and SPEF (``6_final.v``, ``6_final.spef``, the same
extraction rules), because its sign-off run was still going. Every loaded net
was annotated and no endpoint was unconstrained. Each run took 7 to 12 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - third flat timing
     - SS ``func``
     - SS ``shift``
     - FF ``func``
     - FF ``shift``
   * - setup, worst tile
     - +9 ps (SS)
     - +9 ps, every tile (``u_pi_engine`` gate enable)
     - +1,747 ps
     - +201 ps
     - +3,431 ps
   * - setup, top
     - -7 ps (SS)
     - +29 ps (``u_fetch_arb/g_queue[5].full[0]``)
     - +333 ps
     - +181 ps
     - +500 ps
   * - hold, tiles and stations
     - -22 ps (FF)
     - +10 ps
     - +10 ps
     - -10 ps (``u_station_4/shared_fetch_req_addr[31]``), -0 to -10 ps at all eight stations
     - the same
   * - hold, top
     - -5 ps (FF), -48 ps (SS ``shift``)
     - +19 ps
     - -91 ps (``u_fetch_arb/entry_addr[250]/SE``)
     - -5 ps (``u_fetch_arb/entry_addr[597]/SI``)
     - -76 ps (the same ``SE`` pin)
   * - latest insertion (limit 595 ps at SS)
     - 606 ps
     - 568 ps (``u_tile_4``)
     - 568 ps
     - 429 ps
     - 429 ps
   * - skew (limit 100 ps)
     - 90 ps
     - 83 ps
     - 83 ps
     - 82 ps
     - 82 ps

SS ``func`` passes. Setup passes in every run, and so do insertion and skew,
which closes the clock through the hierarchy: the tile's mean latency fell from
248.8 ps to 194.6 ps at SS, and the delay buffer ahead of each tile pin added
back about 30 ps. At SS the top's registers arrive at a mean of 489 ps, the
tiles' at 467 to 473 ps, and the tile pins at 262 to 309 ps between the early
and late derates.

What fails
----------

* ``scan_en`` to the ``SE`` pins of the top, hold at SS and FF in ``shift``
  (-91 and -76 ps). The flat timing leaves ``scan_en`` free in ``shift`` with the
  ``scan_in`` budget (minimum 0 from the mean arrival). Sign-off holds it at a
  constant in both modes, and the flow unsets that case without giving the port
  an input delay, so no hold repair ever saw these paths. The port drives five
  pins directly (10 ps at SS) into registers of ``u_fetch_arb`` whose clock comes
  86 ps after the reference register. The fix is in the flow: give ``scan_en``
  the ``scan_in`` budget before hold repair at the top. Not yet done.
* Tile outputs ``fetch_req_addr`` into the stations, hold at FF by 0 to 10 ps.
  In the tile they leave registers behind the clock gate of ``u_desc_buf``,
  24 ps before the tile's mean at FF, and reach the station in 51 ps. The engine's
  own sign-off, which reads the tile's Liberty, passes these paths, so the
  abstract is optimistic there by at least 10 ps. The abstract check, which would
  put a figure on it for each port class, was not run.
* One scan link of the top (``u_fetch_arb/entry_addr[597]/SI``), hold at FF by
  5 ps. The ECO step had left it at +4.9 ps, under its 5 ps target, and the flat
  run reads the flow's extraction with another reference register.

Not run here: the abstract check, and a flat timing with the engine's sign-off
SPEF.
