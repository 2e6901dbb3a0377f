Thirteenth make signoff from a clean checkout
=============================================

A fresh clone of commit 1421292 started ``make signoff`` at 8 threads at 04:41
UTC. Its design is the RTL of aceb7ba with the tile flow of cef44fc and
1421292 (core back to 115.128 x 184.41 um, gated clock trees rooted on
BUFx12f). The tile had reached global routing when a stop of the machine
ended the run, about 20 minutes after it started.

No figure of this run was read: no floorplan check, no slack after global
routing and no view. The same design was laid out again from the start in
``clean_signoff_fourteenth``.
