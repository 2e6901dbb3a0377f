Fourteenth make signoff from a clean checkout
=============================================

A fresh clone of commit 91e86ef ran ``make signoff`` at 8 threads from 01:21
UTC. Its design is the RTL of aceb7ba (the mends of the NoC-to-host hang after
an SGL error, of the cost of a NoC-to-host command boundary and of the rate on
a slow NoC) with the tile flow of cef44fc and 1421292. No other run shared the
machine's first hour; later, simulations and one tile flow of another commit
ran beside it at 4 to 8 threads.

Tile
----

Global routing gave setup +0.5 ps (TNS 0) and hold +10.0 ps at FF with no
overflow. Detailed routing reached 0 violations in eight passes (15,433,
2,081, 1,477, 39, 4, 3, 3, 0) in 50 minutes with a peak of 18.6 GB. The ECO
step gave::

    ECO before swaps: setup 14.4 ps (TNS 0.0) at SS, hold 5.8 ps (TNS 0.0) at FF
    ECO: input573 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, slew at u_datapath/u_stream_if/noc_data[90]$_DFF_P_/D 366.9 -> 346.8 ps
    ECO: 1 pins over their slew limit

The tile's sign-off failed one check and passed the other 26::

    fail slew/func/SS: 1 pins over; worst u_datapath/u_stream_if/noc_data[90]$_DFF_P_/D 0.3468 ns (at most 0.32)
    SIGNOFF FAIL sdm_tile (not signed off): 26 passed; failed: electrical

Its figures: setup +15.2 ps at SS, hold +5.8 ps at FF, clock pin slew 59.1 ps
(TT, limit 60), clock skew 70 ps, port skew 30 ps, IR drop 0.40%, 45.8 mW,
utilization 55.6%, die 21,882 um2. The slow view asks 117 ps (rising) and
119 ps (falling) of setup at ``host_wdat_ready`` and 167 and 140 ps at
``host_wreq_ready`` at the smallest input transition, against 155 and 176,
187 and 186 in ``clean_signoff_twelfth``.

The pin over the limit is again the D of a ``noc_in_data`` pin register. Its
port buffer stands beside the pin on the south edge and the register 134 um
north, beside the reorder's SRAM pins that it feeds. The whole wire hangs on a
BUFx2, and its routed slew of 367 ps is about 1.6 times the placement estimate
from which the slew repair works, so the repair's 30% margin did not see it.
After global placement 193 input port buffers of this tile have loads more than 100 um
away (111 on ``noc_in_data`` and 79 on ``tcmd_data``). Commit 3e2f4fd gives those buffers
BUFx6f (post_gpl.tcl).

Engine
------

Global routing of the engine on this tile gave::

    Slack slow: setup -2.9 ps (TNS -11.1), hold 20.5 ps (TNS 0.0)
    Slack fast: setup 180.8 ps (TNS 0.0), hold 0.1 ps (TNS 0.0)
    Clock report slow: worst setup slack into a tile from a port -2.9 ps (host4_wreq_ready to u_tile_4/host_wreq_ready)

The tile view's setup at ``host_wreq_ready`` is 27 to 46 ps smaller than in
``clean_signoff_twelfth``, and the miss of 2.9 ps is a quarter of the 11.0 ps
of ``clean_signoff_seventh``. Detailed routing started at 04:40 with 11,398
violations after its first pass. The run ended with its machine during
detailed routing, so the engine was not signed off, and no channel check or
flat timing was run on it.
