Engine global placement
=======================

``make engine-check`` on the RTL of commit 6c574bb: the tile synthesized and
placed, its abstract and timing views written from the placed tile, then the
engine synthesized, floorplanned and globally placed with the eight tiles as
macros.

The engine came to 22,359 cells of its own (7,909 flip-flops and 59 clock
gates), against 14,000 planned. The die is 1,128.98 x 216.54 um, set by the
tile abstract (121.1 x 192.5 um) with 12 um channels, the 40 um shared column
and 12 um margins. The placement and floorplan checks passed: tiles 0 to 3 in MY
and 4 to 7 in R0, channels of 12 um, each station fenced at its tile's control
edge, and engine pins above or below the tile pins they serve.

::

    [INFO GPL-0106] Timing-driven: worst slack -4.4e-10
    Design area 191792 um^2 79% utilization.

The -440 ps is the placer's own estimate on views with ideal clocks and was not
taken further: the tile views of this run came from a tile whose guard CRC
missed by 850 ps, and the timing of the long wires from the shared column to the
end stations was not read. The engine is to be placed again on views of the
repaired tile.
