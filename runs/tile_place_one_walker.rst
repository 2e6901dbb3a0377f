Tile placement with one walker
==============================

``make tile-place`` on the RTL with ``NUM_WALKERS`` at 1 and the first control
fixes of the tile (working tree after commit 9eabd2b), slow corner, estimated
parasitics, ideal clocks, before any timing repair.

Synthesis gave 41,552 cells against 44,019 with two walkers. Detailed placement
reached 52% utilization (``Design area 11188 um^2 52% utilization``).

::

    worst slack max -60.71
    tns max -1980.12
    u_datapath/u_stream_if/done_block[8]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  837.68  898.40  -60.71 (VIOLATED)

The worst endpoints (16 of 31 listed) are the command-done registers of the
stream interface. Their path starts at ``host_wdat_ready``, which arrives 440 ps
into the cycle under the version 1 budget, and passes the output-accept logic
before the done register. Done must be raised from a registered copy of the last
beat's acceptance, one cycle later, which costs nothing in the completion order.
The rest are the sequencer's queue head. The reorder write path of the two-walker
run is no longer among the worst.

