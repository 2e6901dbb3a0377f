Third routed engine and its whole sign-off run
==============================================

The engine rebuilt from synthesis at commit 9822bda with the flow of
``engine_grt_crossings`` (every M6 and M7 track kept at global routing, the
shared column fed beside the pair buffer of tiles 4 and 5, leaf and tap
balancing), 8 threads, on views of the routed tile before the third tile run
(mean tile latency 252.3 ps at SS, 181.2 ps at FF). It was signed off against
the views of ``tile_signoff_third`` (248.8 and 179.3 ps), with ``signoff run
signoff/sdm_engine.toml -j 8 --record``.

Flow
----

After the tree (placement estimates) the tile pins arrived at 253 to 257 ps at
SS and the top registers within 1.4 ps of the tiles' mean. At global routing::

    Clock report slow: tile pins 278.2 to 283.3 ps, tiles' mean 533.1 ps (pins plus 252.3 ps)
    Clock report slow: 7828 top registers at 517.2 to 560.0 ps, mean 533.5 ps (+0.5 ps from the tiles' mean)
    Clock report: latest top register 596.9 ps, latest tile pin 300.8 ps with the late derate
    Clock report: clock pin slew at SS, worst 46.7 ps at a station and 55.2 ps at the top, 0 pins over 60 ps

0 overflow and 906,044 um of global routes. Repair inserted 86 buffers for slew
and 783 hold buffers (13.6 minutes), and left one slew violation. Detailed
routing took 71 minutes beside the tile's.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - second run
     - third run
   * - setup, SS
     - -78 ps, 20 endpoints
     - +11.0 ps
   * - hold, FF
     - -36 ps, 364 endpoints
     - -21.8 ps, 394 endpoints, all at tile NoC and host input pins
   * - slew over 320 ps, SS
     - 1,291 pins, worst 1.0 ns
     - 30 pins, worst 443 ps (``u_cpl_merge/entry_context``)
   * - clock pin slew, port skew
     - 107 ps on 44 station pins; 49.7 ps
     - pass
   * - gate simulation
     - stopped at the tile assertion in cycle 0
     - pass
   * - routing
     - one M2 marker
     - pass
   * - static drop
     - VSS 1.95%, VDD 1.49%, tiles at 0 W
     - VSS 6.43%, VDD 4.80%, each tile at 48.23 mW

The hold misses are read through the tile's Liberty, whose hold constraint at
``noc_in_data`` (143 ps after the tile's ``clk`` pin at FF) holds the tile's
internal clock as a fixed figure, while the top's arrival takes the 5% early
derate. Flat timing at FF (``flat_timing_third``) also misses at the same pin
registers, by up to 22 ps, from the tiles' clocks running 10 to 29 ps after the
top's at FF. The drop now carries the tiles' current, which review item S4 asked
for, and misses; the top grid over the tiles needs its own analysis.

The run took 57 minutes, ``drc`` 53 of them, and passed ``drc``, ``lvs``,
``bench``, ``equiv``, ``rtl``, ``coverage`` (lines 99.7%, branches 99.4%) and
``mutants``::

    SIGNOFF FAIL sdm_engine (not signed off): 22 passed; failed: gatesim, routing,
    ir, clocks; open: slack, electrical, levels

``gatesim``, ``routing`` and ``clocks`` failed only for their pending rows from
the second run, which had nothing under them; the rows are gone.
