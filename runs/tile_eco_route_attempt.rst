ECO on the routed tile: a trial, stopped
=======================================

The tile's first whole sign-off run missed hold by 20 ps at FF on control inputs
and setup by 29 ps, where the flow's last repair had met both on global-route
parasitics. A scripted step after detailed routing was tried on the routed tile
of commit 2d4dc71 (a copy, 6 threads): extract with the platform's rules, read
the SPEF for both corners, repair, legalize only the changed cells (the others
locked), remove the wires of the nets on changed cells and route again.

On its own extraction the flow saw::

    worst slack max -39.9
    worst slack min 2.1

so it repaired 4 slew violations, 2 setup endpoints and 51 hold endpoints (57
cells added or resized, 115 nets to route again). The hold figure was 22 ps
better than sign-off's at the same corner: the port delays still counted from
the reference register chosen after global routing, not from the one nearest
the mean on the routed tree.

``detailed_route`` on the routed database then read all 429,593 guides, assigned
tracks to every net and routed the whole tile again over the wires that were
still there::

    Completing 30% with 699103 violations.
    elapsed time = 00:04:58, memory = 20192.57 (MB).

The run was stopped there. OpenROAD's router has no incremental mode for a
routed block, so an ECO of this kind costs a full detailed route (56 minutes for
the tile, two hours for the engine) after removing every signal wire and keeping
the guides. The step is not part of the flow. The hold margin of the repairs
rose from 10 to 15 ps instead, and the first flat timing showed the tile's
control inputs meeting hold in every context by 2 ps or more, since a station
drives them later than the budget's minimum of 0 assumes.

Not done: an ECO that re-sources the SDC on the routed tree, and a full reroute
after it.

Second attempt, with incremental global routing
-----------------------------------------------

On the routed tile of commit 4befabe (four threads, a copy), a scripted step
extracted the routes, read the SPEF for each corner on its own, read the SDC
again on the routed tree and reported::

    worst slack max 19.08
    worst slack min -11.20

It then opened an incremental global route, repaired slew, setup and hold (one
hold endpoint short, 12 hold buffers, 1 cell resized), legalized only the new
and resized cells with every other cell locked, and closed the incremental route.
The 46 nets on changed cells had no wire left by then. ``detailed_route`` still
took up the whole tile::

    Completing 20% with 0 violations.
    Completing 30% with 646061 violations.

and was stopped there. Without a prior global route in the session, closing the
incremental route gave every net new guides, so the router routed every net
again over the wires that were still there. The step stays out of the flow.

The one hold miss on the routed tile is ``tcmd_data[126]`` into
``u_tile_ctrl/command_data[126]`` at FF, -11.45 ps: its pin register hangs on a
leaf whose buffer reads 46 ps, 35 ps after the register of the mean arrival,
against the +5 ps minimum input delay. Global routing had left it above the 5 ps
repair margin.
