Twelfth make signoff from a clean checkout
==========================================

A fresh clone of commit 898b718 ran ``make signoff`` at 8 threads from 02:40
UTC. Its design is that of dc8377c (NoC pulls of at least two blocks, and the
write-request count with registers one above and one below), on a tile core
widened to 116.10 x 186.03 um. The tile was routed and signed off, and the
engine's flow was still running when the next changes (aceb7ba, cef44fc,
1421292) replaced this design.

Tile
----

Global routing gave setup 0.0 ps (TNS 0) and hold +9.8 ps at FF with no
overflow, detailed routing ended with no violation, and the ECO step gave::

    ECO before swaps: setup 5.2 ps (TNS 0.0) at SS, hold 0.5 ps (TNS 0.0) at FF
    ECO after 14 swaps: setup 5.2 ps (TNS 0.0) at SS, hold 5.0 ps (TNS 0.0) at FF
    ECO: 1 pins over their slew limit

The tile's sign-off failed two checks and passed the other 25::

    fail slew/func/SS: 1 pins over; worst u_datapath/u_stream_if/noc_data[13]$_DFF_P_/D 0.3235 ns (at most 0.32)
    fail die_area_um2: 22255 (at most 21900)
    SIGNOFF FAIL sdm_tile (not signed off): 25 passed; failed: electrical, goals

The die limit of the tile's limits allows 21,900 um2, and the old die of
21,883 um2 was within 17 um2 of it, so the wider core was a mistake and
1421292 returns to 115.128 x 184.41 um. The floorplan check on this tile gave
55.2% on the wider core. By instance class (final database, by name) the tile
held 6,005 um2 of logic, 343 um2 of clock buffers, 161 um2 of hold buffers,
165 um2 of repair buffers, 79 um2 of port buffers and 79 um2 of taps, 54 um2
more in all than the tile of c4b2ce4, so on the old core it would measure
56.15%, over 53 +- 3. Of the clock buffers, 526 BUFx24 (230 um2) were the
roots of gated trees, all but 8 of them driving 16 loads or fewer; 1421292
roots those trees on BUFx12f.

The pin over the slew limit is the D of ``noc_in_data[13]``'s pin register,
which placement put 128 um from its pin and port buffer, near the reorder that
its output feeds. Global-route repair, which aims 20% under the limit, left the
wire to the port buffer, and the routed slew came out at 351 ps (323.5 ps after
the threshold swap). ``make tile-eco`` (repair and incremental routing) on a
copy of this tile stopped on ``DRT-1231`` (no access point for
``u_datapath/u_reorder/skid[3][68]``'s SE pin), as in
``tile_eco_route_third``. cef44fc raises the margin to 30%.

The slow timing view gave ``host_wdat_ready`` a setup of 155 ps rising and
176 ps falling and ``host_wreq_ready`` 187 and 186 ps at the smallest input
transition. A report of the routed tile showed both pins still six to seven
gates from ``open_plus`` and ``open_minus``: synthesis had merged the select
into those registers' adders. aceb7ba counts accepted and ended requests
separately, so each pin only enables a count.

Engine
------

The engine's flow on this tile was stopped before global routing, since the
tile it used no longer matched the RTL.
