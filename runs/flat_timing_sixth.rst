Sixth flat timing, with the hold margin on the top's inputs
============================================================

The engine of ``engine_signoff_seventh`` (engine run 19, after its ECO step) with
eight copies of the tile of ``tile_signoff_fifth``, under version 2,
``make flat-timing`` at 4 threads, one corner and mode a session, from an export
of commit 411ea9c, logs in ``build/checks/flat_timing_sixth``. As before, the
tile came from its sign-off run and the engine from the flow's final netlist and
SPEF. Every loaded net was annotated and no endpoint was unconstrained. Each run
took 10 to 13 minutes beside the engine's sign-off.

**All four runs pass.**

.. list-table::
   :header-rows: 1

   * - figure
     - fifth flat timing
     - SS ``func``
     - SS ``shift``
     - FF ``func``
     - FF ``shift``
   * - setup, worst tile
     - +9 ps (SS ``func``)
     - +9 ps (``u_tile_0``, ``u_pi_engine`` gate enable)
     - +1,562 ps
     - +203 ps
     - +3,345 ps
   * - setup, top
     - +37 ps (SS ``func``)
     - +37 ps (``u_cpl_merge/g_queue[5].full[1]``)
     - +333 ps
     - +191 ps
     - +498 ps
   * - hold, tiles and stations
     - +4 ps (FF, stations)
     - +15 ps (``u_station_5/shared_tcpl_data[19]``)
     - +15 ps
     - +4 ps (``u_station_4/shared_fetch_req_addr[45]``)
     - +2 ps (``u_tile_4/u_datapath/u_stream_if/noc_data[121]``)
   * - hold, top
     - -3.5 ps (FF, ``scan_in[33]``)
     - +19 ps
     - +19 ps
     - +4 ps (``u_cmd_decode/beat_word[1][23]/SI``)
     - +4 ps
   * - latest insertion (limit 595 ps at SS)
     - 568 ps
     - 568 ps (``u_tile_4``)
     - 568 ps
     - 429 ps
     - 429 ps
   * - skew (limit 100 ps)
     - 83 and 82 ps
     - 83 ps
     - 83 ps
     - 83 ps
     - 83 ps

The ``scan_in[33]`` link that failed by 3.5 ps no longer appears among the worst
paths. The worst top hold path at FF is now another scan link, from a station
into ``u_cmd_decode``, at +4 ps, the same path that the engine's own sign-off
finds worst at +3.6 ps. The top hold at SS fell from +24 to +19 ps, on a link
from the reset synchronizer into ``u_cmd_decode``. The log prints slack to 1 ps.
The worst hold path at FF in ``shift`` ends at
a NoC input register of ``u_tile_4`` (``noc_data[121]``), +2 ps, the same pin
that was worst in that tile in the fifth flat timing at +4 ps. Its path starts at
an engine input port, so the new top route moved it.

With this run, the flat timing of all eight contexts, SS and FF, ``func`` and
``shift``, passes under version 2 for the pair of ``tile_signoff_fifth`` and
``engine_signoff_seventh``. The tile of that pair fills 56.7% of its core, which
is still open (``tile_cts_buffers``).
