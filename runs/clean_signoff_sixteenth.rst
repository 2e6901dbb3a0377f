Sixteenth layout: heavy nets split at global routing
=====================================================

The tile's routed slew failed ``clean_signoff_fifteenth`` on loads of one
110-load reorder net, whose routed slew came out about 1.5 times the global
route's estimate. Commit 7b492f2 adds ``flow/heavy_nets.tcl`` to the tile's
global-route hook: every net of 32 or more loads whose estimate at a load
exceeds 200 ps at SS has its farther half of loads moved to a BUFx12f placed
among them, so that 1.5 times the estimate stays under the 320 ps limit. The
tile was built stage by stage at 8 threads in an empty build folder.

First tile, commit 7b492f2 (RTL of 84e1260)
--------------------------------------------

The flow's repair at global routing inserted 45
buffers in 31 nets for slew and 434 hold buffers, and the hook then split::

    Heavy net u_datapath/u_shifter/net4903: 57 loads, 216.2 ps at worst, 29 farther loads to heavy_split_1
    Heavy net u_datapath/u_sequencer/net5538: 67 loads, 205.0 ps at worst, 34 farther loads to heavy_split_2
    Heavy net u_desc_buf/_1415_: 33 loads, 218.4 ps at worst, 17 farther loads to heavy_split_7
    Heavy nets: 10 buffers inserted
    Hold: 605 inputs repaired with 10 ps more hold
    Slack slow: setup 4.2 ps (TNS 0.0), hold 16.1 ps (TNS 0.0)
    Slack fast: setup 114.6 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)

Nine nets were split with ten buffers (estimates of 201.5 to 218.4 ps). The
tenth buffer went on a net made in the round before, which had no global route
yet and kept its first estimate. Global routing had no overflow (M3 at 52.6%
of its resources). A listing of the nets of 24 or more loads on the routed
database afterwards gave estimates of 200.4 ps and less; the two BUFx10 nets
of the reorder, of 98 and 87 loads, were at 183.8 and 190.4 ps.

Detailed routing reached 0 violations in seven passes (11,014, 1,894, 1,446,
33, 3, 3, 0) in 2 h 30 min, with a peak of 19.1 GB. The same stages ran about
twice as long as in ``clean_signoff_sixth`` on this machine: the clock tree
7 min 23 s against 3 min 25 s, global routing 15 min 31 s against 8 min 9 s,
and detailed routing 2 h 30 min against 49 min 34 s.

The routed database was then lost. A second make of the finish stage was
started on the same build folder while the route's make was still writing its
results; it found no ``5_2_route.odb`` yet and started a detailed route of its
own. When that make was stopped, make deleted its target, ``5_2_route.odb``,
which the first make had just written, and the fill step failed on the missing
file. So no routed slew, extracted timing or sign-off figure exists for this
tile, and the heavy-net split is not yet shown to close the routed slew.

Second tile, commit 5b5ac9f
---------------------------

The mixed-direction rate work (run record ``mixed_directions``) was merged
after the first tile was lost, so the second tile is of the present RTL, which
adds nine flops. Synthesis gave 42,389 cells. Global routing gave setup +4.4
ps at SS and hold +10.0 ps at FF with no overflow, and split 9 nets in the
first round and 2 in the second (the nearer halves of a 66-load and a 108-load
net, still at 210.1 and 202.6 ps), with 14 buffers in all; three of them went
on nets made in the first round, on stale estimates. The floorplan check on the
database of global routing failed::

    utilization 56.029%, core 115.13 x 184.41 um
    FAIL utilization 56.0% is outside 53 +- 3

Hold buffers were the largest addition: 2,438 of them (177.7 um2, 0.84% of the
core), 1,722 from the repair after the clock tree and 708 from the two repairs
at global routing, all BUFx2, because the platform bars every ``*xp*`` cell and
with it the kit's hold buffers HB1xp67 to HB4xp67. The heavy-net buffers took
3.7 um2.

Third tile, commit af0281c
--------------------------

``HOLD_DELAY_CELLS`` frees the four hold buffers for the hold repair after the
clock tree and for the input repair at global routing. The tile was built again
from the clock tree on the placement of the second tile.

.. list-table::
   :header-rows: 1

   * - stage
     - second tile (5b5ac9f)
     - third tile (af0281c)
   * - hold buffers, clock tree step
     - 1,722
     - 200
   * - hold buffers, global routing (flow, inputs)
     - 372, 336
     - 103, 36
   * - utilization after the clock tree
     - 55.69%
     - 55.62%
   * - utilization at global routing
     - 56.03% (fails)
     - 55.80%
   * - heavy nets split (buffers)
     - 11 (14)
     - 13 (18)
   * - setup at SS, global routing
     - +4.4 ps
     - +0.4 ps
   * - hold at FF, global routing
     - +10.0 ps
     - +10.0 ps
   * - overflow
     - 0
     - 0

The worst setup path of the third tile at global routing runs from the request
unit's ``alloc_beats`` through the record take, whose readies the mixed-direction
work added, into the reorder's ``free_slots``::

    u_host_req/alloc_beats[4]$_SDFFCE_PN0P_/CLK    246.9 (clock arrival)
    u_datapath/u_reorder/free_slots[9]$_SDFF_PN1_/D  1048.6 (data), 1049.1 required, slack 0.4 ps
    capture clock arrival 211.0, uncertainty 27.0, setup 22.9

Its capture register's clock comes 35.9 ps before the launch's. The next
endpoints are ``host_wreq_key[3]`` (+1.2 ps) and the reorder's ``alloc_free[9]``
(+2.7 ps).

The third tile's database of global routing is the start of the next detailed
route. Not run in this layout: detailed routing of the second and third tiles,
the ECO step, the tile's views and sign-off, every step of the engine, the
channel check and the flat timing.
