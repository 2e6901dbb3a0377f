Engine placement and clock: fences, trunk and taps
==================================================

The engine flow from placement to global routing on the tile views of the tile
after its clock tree (commits 1ba1440 to 2c1c4fa), 4 threads.

Placement. Detailed placement failed twice::

    [ERROR DPL-0036] Detailed placement failed.

First, repair buffers of the long top wires had been inserted along the wires,
about 2,700 of them over the tiles, up to 100 um from the nearest row. A larger
search window ran ten minutes and still failed. Second, after those buffers were
moved just outside their tile, 113 port buffers in the shared column could not
be placed: the legalizer keeps every cell out of a fence unless it belongs to it,
and the repair buffers belong to none. The fences now go once global placement
has placed the stations and the shared units (``post_gpl.tcl``), and a step after
each repair moves cells off the tiles before legalization (``evacuate.tcl``).
Placement then legalized with no failure.

Clock. The first trunk (repeaters every 90 um, M5 estimate) brought the tile pins
to 345 to 350 ps, and the tool's own register tree, built over the whole strip,
reached a mean of 678 ps::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 4437
    [INFO CTS-0101]  Average sink wire length 912.12 um
    [INFO CTS-0102]  Path depth 10 - 11

Both break the 595 ps target once the tile's own 230 ps is added. The trunk now
runs on M6 and M7 with repeaters every 120 um from a root at the port, each
station hangs on a tap of its own tile's trunk leaf and the shared column on a
tap of the root, and the tool builds only below the taps and the clock gates.
Delay buffers ahead of each tap bring its registers to the tile pins' arrival
plus the tile's mean latency (226.5 ps in the views of the tile after global
routing):

.. list-table::
   :header-rows: 1

   * - tree
     - tile pins at SS (ps)
     - top registers, mean (ps)
   * - tool's tree over the strip, M5 trunk
     - 345 to 350
     - 678
   * - taps, M6 and M7 trunk
     - 270.8 to 273.2
     - 499 to 508 for the stations (3 delay buffers each), 494 for the shared column (12)

After the tree, repair left 7 endpoints short by up to 51 ps, all on the scan
ports in functional mode, whose 440 ps budget then became 200 ps. Hold repair
added 3,141 buffers. Global routing finished without overflow after 12 extra
iterations. The chains of this run were restitched by the script before commit
2d4dc71, which could move a functional load onto a chain's new end; this engine
database still carries that fault at chains 32 and 33 if a repair buffer sat
there.
