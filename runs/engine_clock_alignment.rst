Engine clock: tile pins on matched branches, top registers aligned at FF
========================================================================

The routed engine of ``engine_signoff_third`` brought tile 3's ``clk`` pin 16 to
23 ps after tiles 0 and 7, over the trunk's 15 ps share, and its top registers
10 to 29 ps before the tiles' at FF, where the tiles' NoC pin registers missed
hold in ``flat_timing_third``. We read that layout again in our own OpenROAD
sessions, one corner each, with its ``6_final.spef`` and the views of
``tile_signoff_third`` (248.8 ps at SS, 179.3 ps at FF). We then changed the
engine's clock scripts and ran the engine from its placement through the clock
tree and global routing, 4 threads, on copies of the placement and of the tile
views. Detailed routing was not run.

Routed engine
-------------

.. list-table:: Tile ``clk`` pins, midway between the derates (ps)
   :header-rows: 1

   * - tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SS
     - 261.8
     - 262.1
     - 273.0
     - 278.2
     - 267.0
     - 266.4
     - 256.0
     - 254.8
   * - FF
     - 191.2
     - 191.5
     - 199.9
     - 204.5
     - 195.4
     - 194.7
     - 186.6
     - 185.7

Every tile passes through the same seven BUFx24 stages, and the spans are
mirror images to within 2.5 um. Two things made them differ.

* Coupling on the M6 spans. The extracted wire capacitance of the trunk spans
  ranged from 0.098 to 0.202 fF/um, highest on the spans next to the shared
  column (``clktrunk_1_net`` 0.191, ``clktrunk_11_net`` 0.202, ``clktrunk_7_net``
  0.171, ``clktrunk_15_net`` 0.190) and 0.105 to 0.113 fF/um on the outer pairs.
  The pair buffer of tiles 2 and 3 switched at 233.2 ps at SS, against 223.3
  ps for tiles 0 and 1 and 216.7 ps for tiles 6 and 7, which is 9.9 of tile
  3's 16.4 ps against tile 0 and 16.5 of its 23.4 ps against tile 7.
* Foreign loads on the tile branches. Each tile driver also fed its station's
  tap, 60 um across and 50 um down in the station channel, through a repair
  buffer (``wire18559`` for tile 3). Each of these nets ran about 115 um, on
  the layers the router chose for a leaf net (60.5 um of M2 and 53.7 um of M3
  for tile 3, M5 and M6 for tiles 0 and 1, M3 and M4 for the others), and
  carried 28.5 to 31.9 fF. From the input of its driver to the pin tile 3
  took 35.6 ps, against 32.8 and 32.7 ps for tiles 0 and 7. The other 4 ps of
  the difference lie on the pair net ahead of the driver, which is coupling
  again. The column feed also hung on the span of tiles 4 and 5.

At global routing the same trunk read 278.2 to 283.3 ps. The estimate charges
every micron of M6 the platform's 0.176 fF whatever runs beside it, so mirrored
spans come out equal, and most of the routed spread is coupling, which only the
extraction sees. The layers did not change in detailed routing, since tile 3's
guides already held 65 um of M2.

The top registers were early against their tiles at both corners.

.. list-table:: Top registers against the tiles' mean register arrival, routed (ps)
   :header-rows: 1

   * - taps
     - SS
     - FF
   * - stations 0 to 7
     - -22.5 to -9.1
     - -24.1 to -12.2
   * - shared column and clock gate taps
     - -28.7 to -10.0
     - -22.2 to -13.0
   * - all 7,828 top registers (mean)
     - -15.0
     - -16.5

The top mean was 356.5 ps at FF and the tile registers 365.0 to 383.8 ps, as in
the flat timing. The balance had aligned the taps at SS, and at global routing
the top mean sat at +0.5 ps (SS) and -3.7 ps (FF). Between global routing and the
routed layout the top registers moved a further 19 ps (SS) and 15 ps (FF) early
against the tiles (those figures use the 252.3 and 181.2 ps views that the run
was balanced on).

Changes
-------

* Every tile driver now carries only its tile's ``clk`` pin, a 5 um stub. Each
  station gets a feed buffer of its own beside its tile's driver, on the same
  pair net, so the four pair nets carry identical loads (two drivers and two
  feeds at the tile ends). The shared column hangs on station 4's feed.
* The trunk and feed nets carry a non-default rule with three times the minimum
  spacing on M6 and M7 (``TRUNK_SPACING``), which keeps the next track free.
* Delay buffers go ahead of each tap until its registers are no earlier than
  the tiles' at FF. The buffers of the chain are then swapped for faster ones
  (``TAP_TRIM_BUFFERS``) while FF stays at or above the tiles. A second pass
  after legalization catches the taps that placement moved early. The line of
  each tap notes SS past ``TAP_LATE`` (15 ps).
* The clock report adds the top mean against the earliest and latest tile, and
  the worst setup (SS) and hold (FF) into the tiles from top registers and, on
  global routes, from ports.

Results
-------

The third engine's figures come from its own logs, which used the 252.3 and
181.2 ps views. Ours come from ``4_1_cts.log`` and ``5_1_grt.log`` of the last
run in ``/var/cache/sdm-build/engclk12``::

    Clock report slow: tile pins 275.2 to 280.6 ps, tiles' mean 526.1 ps (pins plus 248.8 ps)
    Clock report slow: 7828 top registers at 524.2 to 571.5 ps, mean 542.1 ps (+15.9 ps from the tiles' mean)
    Clock report fast: tile pins 199.3 to 204.3 ps, tiles' mean 380.5 ps (pins plus 179.3 ps)
    Clock report fast: top mean +7.0 ps from the earliest tile's registers and +2.0 ps from the latest
    Clock report fast: worst hold slack into a tile from a port 5.0 ps (noc0_in_data[125] to u_tile_0/noc_in_data[125])

.. list-table::
   :header-rows: 1

   * - figure
     - third engine
     - this change
   * - tile pins after the tree, SS
     - 253.2 to 257.0 ps
     - 251.3 to 254.3 ps
   * - tile pins after the tree, FF
     - 181.2 to 184.6 ps
     - 179.9 to 182.6 ps
   * - tile pins on global routes, SS
     - 278.2 to 283.3 ps
     - 275.2 to 280.6 ps
   * - tile pins on global routes, FF
     - 201.4 to 205.7 ps
     - 199.3 to 204.3 ps
   * - tile pins routed, SS (FF)
     - 254.8 to 278.2 ps (185.7 to 204.5 ps)
     - not routed
   * - top mean against the tiles after the tree, SS and FF
     - -1.4 ps, -6.9 ps
     - +19.5 ps, +3.8 ps
   * - top mean against the tiles on global routes, SS and FF
     - +0.5 ps, -3.7 ps
     - +15.9 ps, +5.1 ps
   * - taps at FF on global routes
     - -13.5 to +3.0 ps
     - -5.6 to +16.5 ps
   * - setup, SS, global routes
     - +10.1 ps
     - +2.6 ps
   * - hold, FF, global routes
     - +5.0 ps, 783 hold buffers
     - +3.3 ps, 608 hold buffers
   * - setup into a tile from a port, SS
     - not read
     - +36.6 ps (``host7_wreq_ready``)
   * - setup into a tile from a top register, SS
     - not read
     - +234.4 ps
   * - latest top register, late derate
     - 596.9 ps
     - 609.1 ps

On global routes the tile pins are within 5.4 ps (SS) and 5.0 ps (FF). Tiles 0
and 1 are the latest, because every westward span reads 2 to 4 um longer in the
guides than its eastward mirror, which adds up to 5.3 ps between tiles 0 and 7.
Every trunk and feed net carries ``clock_trunk``, every tile stub has the pin as
its only load, and no repair buffer landed on the trunk. The stations' feeds
run about 64 um on M6 and 52 um on M7 to their taps. Station 4's feed also
drives the shared column, through a repair buffer.

After the tree every tap was 1.0 to 11.3 ps after its tiles at FF, at 7.5 to
25.4 ps at SS. Buffers speed up more at FF than the trunk's wires do, so a
station needs six delay buffers and lands about 20 ps later at SS than at FF.
The swaps acted on the clock gate taps and on stations 4 and 7. The other
stations came within 3 ps at FF with whole buffers. The trim in
``post_grt.tcl``, which was not changed here, then took one buffer from each of
the 16 taps, because each was more than 11 ps late at SS. That is why five
stations end 1.8 to 5.6 ps early at FF on global routes, and the taps of the
shared column 2.0 to 16.5 ps late.

An independent session on the same ``5_1_grt.odb``, with port budgets taken
afresh from its tree, gives setup +4.3 ps at SS (``cpl_ready`` into
``u_cpl_merge/g_queue[5].full[0]``) and hold +3.8 ps at FF. The first run of
the new trunk, with an earlier form of the balance, put the top mean at +8.0 ps
(SS) and +0.5 ps (FF) on global routes. Its shared tap sat 6.6 ps before the top
mean, and the same ``cpl_ready`` path missed by 15.9 ps in such a session (+1.0
ps on the third engine's database). Input ports count from the top mean, so a
tap that sits before it loses that much setup.

Open
----

* The routed run has to confirm the spread. On the routed engine the coupling
  on M6 set most of it, and the spacing rule was judged here only on global
  routes, which do not see coupling. The extracted capacitance of the trunk
  spans should read within a few percent of each other, and the tile pins
  within 10 ps at SS and FF.
* The routed run also has to confirm the alignment. If the top moves another
  15 ps early at FF between global routing and the routed layout, as it did in
  the third engine, the top mean lands near -10 ps at FF again. The trim in
  ``post_grt.tcl`` works against FF, since it removes a buffer whenever SS is
  more than 11 ps late and FF is not early. It should aim at FF like the
  balance, with the same swaps, and allow for the drift once a routed run has
  measured it.
* The latest top register reads 609.1 ps on global routes, over the 595 ps
  limit (596.9 ps on the third engine at the same stage). The top is now
  16 ps later at SS by design, so the routed figure must be read.
* The tile pins still read 275 to 281 ps at SS on global routes, over their
  270 ps share, as before. The routed trunk was 15 ps faster.
* The Clock section of the specification still describes station taps on the
  tile drivers' nets.

Not checked
-----------

Detailed routing, extraction, flat timing and sign-off were not run on the new
scripts. TT was not loaded. The last edit to ``clock_report.tcl`` (ports read
only on global routes) was tested in a separate session on the final
``5_1_grt.odb``, not in a flow run.
