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

Second run, on views of the placed tile of commit 221f447
---------------------------------------------------------

``make engine-check`` again once the tile met the period (run ``tile_place_met``).
The tile abstract is now 118.3 x 189.3 um, so the die is 1,097.87 x 210.33 um,
and the shared logic holds 7,829 scan flip-flops in its two chains (3,914 and
3,915). Both checks passed, at 78.9% utilization.

A timing report of the globally placed engine with estimated parasitics, before
any repair::

    worst slack max -456.05
    tns max -2148.54
    scan_out[33] (output)                 421.00  877.05 -456.05 (VIOLATED)
    u_tile_7/scan_in[0] (VIOLATED) -206.08
    u_tile_0/scan_in[0] (VIOLATED) -200.86
    u_fetch_arb/entry_addr[901]$_DFFE_PN_/D (VIOLATED) -23.53

Eighteen of the twenty failing endpoints are scan paths timed in ``func`` with
the scan ports' 440 ps budget: the end of the top's second chain sits in the
station of tile 7 and drives ``scan_out[33]`` over an unbuffered 538 ps wire, and
the engine's ``scan_in`` bits reach the end tiles over the same kind of wire. No
repeater had been placed yet. The only functional misses are two address
registers of the fetch arbiter at -24 ps.
