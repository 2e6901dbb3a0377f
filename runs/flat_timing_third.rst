Third flat timing, under version 2
==================================

The engine rebuilt on the views of the routed tile before the third
(``engine_signoff_third``) and the tile of ``tile_signoff_third``, both read from
their sign-off runs' netlists and SPEF, stitched into one SPEF a corner, timed in
``sta`` with 4 threads (``make flat-timing``, one corner and mode a session, logs
in ``build/checks/flat_timing_third``). Every loaded net was annotated, and no
endpoint was unconstrained.

The clock insertion line of the script printed the latest tile clock pin in the
wrong unit in the first FF run (202 s): the budget code of version 2 had reused
the variable of the latest register. It was fixed (commit "Flat timing: the
clock-pin window ...") and SS and FF ``func`` were run again; the figures below
are from the second runs.

.. list-table::
   :header-rows: 1

   * - figure
     - second flat timing
     - third, SS ``func``
     - third, FF ``func``
   * - setup, worst tile
     - -45 ps (tile 7)
     - +9 ps, every tile (``u_pi_engine`` gate enable)
     - +209 ps
   * - setup, top
     - -79 ps
     - -7 ps (``u_cpl_merge/g_queue[5].full[0]``)
     - +152 ps
   * - hold, worst tile
     - -19 ps (tile 3)
     - +9 ps
     - -22 ps (tile 3, ``noc_data`` pin registers; -3 to -22 ps in all eight)
   * - hold, top
     - -36 ps
     - +26 ps
     - -5 ps (``u_station_3/tile_fetch_rsp_data[59]``)
   * - latest insertion (limit 595 ps at SS)
     - 584 ps
     - 606 ps (``u_tile_3/.../host_even[34]``)
     - 449 ps
   * - skew (limit 100 ps)
     - 126 ps
     - 90 ps
     - 83 ps
   * - nets without or with partial parasitics
     - 32
     - 0
     - 0

Setup and skew are closed at SS but for one top path of 7 ps. The FF hold misses
at the tiles' ``noc_in`` pin registers come from the clock alignment: at FF the
top's registers average 356 ps and the tiles' 366 to 385 ps, so the NoC inputs,
timed from the top's mean, reach the centre tiles up to 29 ps earlier than the
tile's minimum of -5 ps allows. The trunk brings tile 3's pin 16 to 22 ps after
tiles 0 and 7 (264 against 242 ps early at SS), over its 15 ps share. The latest
insertion is a late gated branch of tile 3, which the record
``tile_clock_insertion`` explains.

In ``shift`` at SS every setup path passes, skew is 90 ps and insertion 606 ps
as in ``func``, and hold misses by 48 ps at the top on a scan enable pin
(``u_fetch_arb/entry_addr[247]/SE``); every tile passes hold. In ``shift`` at FF hold misses by 36 ps on the same
pin and by up to 20 ps at the tiles' NoC pin registers, as in ``func``.
