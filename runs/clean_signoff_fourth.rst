Fourth make signoff from a clean checkout
=========================================

A fresh clone of commit 84ab2f7, with an empty build folder, ran ``make signoff``
at 8 threads from 21:49 to 03:12. It is the flow of ``clean_signoff_third``
with the wide clock leaves of the shared column taken out again (71fe3c5), the
second hold repair of the engine after global routing (8416567), and the
threshold swaps once a route (c5825c0, 81bd8eb). The tile's second hold repair
of its inputs (``tile_input_hold``) and the views without the output load
(``abstract_output_load``) came later and are not in it. A tile trial, an engine
trial through global routing, the abstract check's sessions and a CI run shared
the machine for part of the time.

**The tile failed one check and the engine two, each only because a row of
signoff/pending had nothing under it any more (the tile's hold at one input from
clean_signoff_third, the engine's clock slew at one leaf from
clean_signoff_second) or because the tile's report failed. Of our own checks
only the flat timing failed, by 4 ps of hold at FF at a NoC input of a centre
tile.**

Tile
----

Synthesis, the tree and global routing repeated ``clean_signoff_third`` line for
line (621 hold buffers after the tree, 205 at global routing, 433,523 um of
wire, no overflow). The detailed route (0 markers, 40 min 33 s) differed again,
and so did the ECO step::

    ECO before swaps: setup 8.9 ps (TNS 0.0) at SS, hold -4.0 ps (TNS -7.9) at FF
    ECO after 48 swaps: setup 8.9 ps (TNS 0.0) at SS, hold 1.5 ps (TNS 0.0) at FF

Sign-off read setup +8.8 ps at SS and hold +2.2 ps at FF (``func`` and
``shift``), with 55.36% of the core in cells and SRAMs::

    fail pending/hold/*: nothing fails under the pending row sdm_tile:slack:hold/*: remove the row
    SIGNOFF FAIL sdm_tile (not signed off): 26 passed; failed: slack

Engine
------

Synthesis gave 22,336 cells, the tree took 13 min 34 s, and global routing
with the hook's repairs 54 min 14 s (951 hold buffers in the first repair, 163
in the second to zero on the platform values; setup +1.3 ps at SS and hold
+0.4 ps at FF in the hook's own figures, no overflow). The shared column's gated
taps again came out 15 to 30 ps after the tiles at FF on global routes
(``gates_u_fetch_arb_0`` +30.2 ps, ``shared`` +29.4 ps). The detailed route
reached 0 markers in five passes (11,791, 1,002, 422, 1, 0) in 1 h 22 min, with
a peak of 23.9 GB. The ECO step::

    ECO before swaps: setup 3.9 ps (TNS 0.0) at SS, hold -5.0 ps (TNS -32.8) at FF
    ECO after 162 swaps: setup 7.8 ps (TNS 0.0) at SS, hold 2.5 ps (TNS 0.0) at FF

Sign-off read setup +7.9 ps at SS, hold +3.8 ps at FF, the worst register clock
pin at 38.7 ps at TT (limit 60 ps; 61.8 ps in ``clean_signoff_second``), port
skew 33.7 ps at SS (limit 44.4 ps), 1.47% drop on VSS, 0 DRC markers, 79.4%
utilization and 401.4 mW::

    fail pending/slew/*: nothing fails under the pending row sdm_engine:clocks:slew/*: remove the row
    fail sdm_tile: build/signoff/sdm_tile/report.json says FAIL
    SIGNOFF FAIL sdm_engine (not signed off): 26 passed; failed: clocks, levels

Own checks
----------

Four-state after reset, the scan shift through every chain of both final
netlists (4 chains of the tile, 34 of the engine), the tile's floorplan and scan
check on its final layout (55.4%, four chains of 2,057 flops), the SLVT share
(18.4% tile, 9.4% engine, 17.5% assembled) and the channels (12.024 um at most)
passed. The flat timing of all eight contexts passed at SS in both modes (setup
+13 ps in the tiles and +27 ps at the top in ``func``, latest insertion 550 ps,
skew 80 ps) and failed at FF in both modes on hold at two NoC inputs of the
centre tiles::

    hold  u_tile_4   -0.004 ns  FAIL  u_tile_4/u_datapath/u_stream_if/noc_data[61]$_DFF_P_/D
    hold  u_tile_5   -0.003 ns  FAIL  u_tile_5/u_datapath/u_stream_if/noc_data[119]$_DFF_P_/D

The flat timing counts the tile's port budgets from the mean arrival of every
register of the engine. At FF the registers of ``u_tile_4`` and ``u_tile_5``
arrive at 334 and 333 ps on average against 328 ps for the other tiles, so their
inputs keep about 5 ps less hold than the tile alone (+2.2 ps). The miss is a
row of signoff/pending (``flat_timing_hold``). The tile's flow at the head of
the branch repairs every input with 10 ps more hold after global routing
(``tile_input_hold``), which is meant for exactly this, but it has not been timed
flat.

What this run shows
-------------------

Run to run, the same flow gave the tile's hold at -0.1, +2.2 and (with the
second input repair) +4.9 ps, and the engine's worst clock pin at 61.8 ps in one
of three runs. Both stale rows were removed after this run, and the flat
timing's hold at FF became a row. The tile's worst clock pin read 56.6 ps at TT
(39.1 ps in ``clean_signoff_first``), close to its 60 ps limit.
