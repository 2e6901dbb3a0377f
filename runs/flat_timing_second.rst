Second flat timing, on the second routed levels
===============================================

``make -f flow/checks.mk flat-timing`` in the four combinations, on the layouts
and parasitics of ``tile_signoff_second`` and ``engine_signoff_second`` (budget
version 1, 401,297 cells). It does not replace ``flat_timing_first``, from which
the budget revision starts; it shows what the flow changes of this pass did.

Every run fails first on parasitics::

    FAIL 32 loaded nets lack parasitics
      partly annotated: u_tile_0/scan_out_buffer_0/Y

four nets in each tile, all at ``scan_out[0]`` and ``[1]``: the tile's netlist
carries the scan_out name clash of that run (fixed in 5a61290), so the port bit
and the old net are one name in the netlist and two in the SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - first
     - second
   * - setup SS, worst tile
     - -54 ps (tile 0, ``host0_wreq_ready``)
     - -45 ps (tile 7, the same write skid)
   * - setup SS, top
     - -345 ps
     - -79 ps (``u_fetch_arb`` to station 7)
   * - hold FF, worst tile context
     - -7 ps (tile 3)
     - -19 ps (tile 3, top to station 3)
   * - hold FF, top
     - -25 ps
     - -36 ps (``u_fetch_arb`` to station 3)
   * - hold SS shift, top
     - -50 ps (``scan_en``)
     - -40 ps (``scan_en``)
   * - latest insertion, SS
     - 588 ps
     - 584 ps
   * - skew, SS and FF
     - 99 and 111 ps
     - 126 and 110 ps
   * - mean arrival SS, top and tiles
     - 490, 486 to 512 ps
     - 481, 489 to 516 ps

Setup at FF and in ``shift`` passes everywhere. Inside the tiles hold passes
with 20 ps or more at SS and 0 ps or more at FF, except where the top's paths
into a station count toward the tile's context.

The top's registers moved 9 ps earlier than in the first pass, and station 0's
earliest register now sets the skew at SS against tile 3's latest: the taps were
balanced on placement estimates (2 delay buffers each with the smaller leaves)
and the trunk is faster once routed. The hold misses at FF are the repair that
the global-route stage no longer does (``engine_signoff_second``).
