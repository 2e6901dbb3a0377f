Third whole sign-off run of the tile, under version 2
=====================================================

The tile rebuilt from synthesis at commit 9822bda with version 2 of its
constraint set, 8 threads, then ``signoff run signoff/sdm_tile.toml -j 8
--record`` (15 minutes). Changes since ``tile_signoff_second``: the ready inputs
reach only the pointers of two-entry output buffers, with a pointer copy for
every 16 output bits; the stream valids and readies drop in the first cycle of
reset; write data waits for its request; the walker's enables come from flops;
the scan_out rename; gated branches balanced after the tree; a hold margin of
5 ps instead of 15 ps.

Flow
----

* Clock tree: 8,194 registers, free branches at a mean of 244.9 ps, spread
  54.1 ps before and 51.6 ps after 87 delay buffers ahead of early gates
  (placement estimates). 1,683 hold buffers after the tree.
* Global routing: 0 overflow, 437,590 um. Setup started at -75.5 ps on
  ``host_wdat_data[16]`` and ended at -2.7 ps by the flow's figure; 181 hold
  buffers. Detailed routing was started there, since the routed tile before it
  (``tile_grt_output_select``) had read 25 ps better on these outputs once
  extracted.
* Detailed routing took 52 minutes with 0 markers left; the slow tile views give
  a mean clock latency of 248.8 ps at SS, 202.8 ps at TT and 179.3 ps at FF.

Verdict
-------

::

    SIGNOFF FAIL sdm_tile (not signed off): 19 passed; failed: gatesim, equiv,
    rtl, structure, power, ir, clocks; open: slack, electrical

Gatesim, equiv, rtl, structure, power and ir failed only because their pending
rows from the second run (the scan_out name clash) now have nothing under them;
each passed all of its own items, and the rows are gone.

.. list-table::
   :header-rows: 1

   * - check
     - second run
     - third run
   * - setup, SS
     - -6 ps (clock gate enable)
     - +8.6 ps
   * - hold, FF
     - -5 ps on ``tcmd_data[164]``
     - -4.0 ps, 84 endpoints, ``fetch_rsp_data`` into
       ``u_desc_buf/response_data`` (143 ps in all)
   * - slew, SS
     - 12 pins over 320 ps (worst 360)
     - 1 pin at 320 ps, over by rounding
   * - clock pin slew, TT
     - 47 ps
     - 135 ps on 6 pins of one gated leaf in ``u_stream_if``
   * - static drop
     - 0.39%
     - 0.40% VDD, 0.35% VSS
   * - power
     - not read
     - 48.2 mW
   * - hold buffers
     - 4,485
     - 1,864 (ports 1,356, scan links 289, clock-gate leaves 144, SRAM pins 75)
   * - utilization, final placement and routed
     - 56.2% routed
     - 55.7%
   * - coverage, mutants, drc, lvs, routing
     - pass
     - pass

The clock slew miss is a leaf net (``clkbuf_4_9__f`` below gate
``u_stream_if/_3959_``) of 29 fF whose wire to ``host_odd[34]`` alone takes
40 ps: the leaf's sinks sit at both ends of the buffer entries, which the placer
spreads between the datapath and the north pins. The hold misses are control
inputs with a 5 ps minimum delay whose pin registers hang on late leaves, the
same class as the one miss of the routed tile before. No ECO was run, since the
router redoes the whole tile after any change (``tile_eco_route_attempt``).
