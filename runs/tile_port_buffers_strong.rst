Tile with strong port buffers and the early pull
================================================

The tile of commit 3e2f4fd (the early NoC pull of 6b6672d, and BUFx6f on input
port buffers whose loads lie over 100 um away) ran ``make tile-closed`` at 8
threads in its own worktree, beside the engine of ``clean_signoff_fourteenth``.
It was meant to show whether the stronger port buffers close the slew of the
``noc_in`` pin registers before a whole ``make signoff`` is spent on them.

Placement gave::

    Placement: 1233 port buffers beside their pins
    Placement: 194 port buffers on wires over 100 um take BUFx6f_ASAP7_75t

and the floorplan check 53.2% after global placement and 55.6% at global
routing, the same as the tile of 91e86ef. Global routing gave setup 0.0 ps and
hold +10.0 ps at FF, detailed routing 0 violations in 50 minutes, and the ECO
step::

    ECO before swaps: setup 5.8 ps (TNS 0.0) at SS, hold 2.4 ps (TNS 0.0) at FF
    ECO after 5 swaps: setup 5.8 ps (TNS 0.0) at SS, hold 5.1 ps (TNS 0.0) at FF
    ECO: 23 pins over their slew limit

No ``noc_in`` pin was over the limit. The 23 pins are loads of one net,
``u_datapath/u_reorder/net5361``, which a BUFx10 (``place5363``) drives to 110
gate inputs within about 20 um of it, from a bit of the reorder's pull-queue
read pointer. They came out at 321 to 338 ps against 320. Here the load of the
net, not its length, sets the slew, and again the routed slew exceeds the
estimate from which the repair works by about half.

``make tile-eco`` (repair on the extracted routes and incremental routing) on
this tile inserted one buffer in that net and rerouted 2 nets, and its detailed
route had 451 violations after the first pass when it was stopped, to leave the
machine's memory to the engine's detailed route. The tile was not signed off.
