Engine static drop: the top grid over the tiles
===============================================

``engine_signoff_third`` read a static drop of 6.43% on VSS (45.0 mV at
``u_tile_6``) and 4.80% on VDD (33.6 mV at ``u_tile_0``) with each tile at
48.23 mW, against the engine's limit of 2.0%. We traced where the drop accrues
and changed the grid above M5 (``pdn.tcl``) and the bump feed points
(``bumps.tcl``). Every figure below comes from our own OpenROAD
``analyze_power_grid`` runs, one net a session with one thread, on a copy of that
run's final database with its VDD and VSS wiring removed and the grid rebuilt
from the script under test. The runs use the kit's resistances as sign-off reads
them (M6 0.38, M7 to M9 0.401 ohm a square, V5 11.8, V6 and V7 8.2, V8 6.3 ohm a
cut), each tile at 48.23 mW, the top's cells at their power in that run
(35.7 mW), and the bump points as the only sources. The signoff command was not
run.

Calibration
-----------

With the old ``pdn.tcl`` and the committed bump file, the rebuilt grid has the
same strap and via counts as the final database, and the analysis gives the
sign-off figures::

    Net              : VSS
    Worstcase IR drop: 4.50e-02 V
    Percentage drop  : 6.43 %
    Net              : VDD
    Worstcase IR drop: 3.36e-02 V
    Percentage drop  : 4.80 %

The placed database, with 19.3 mW of top cells, gives 6.43% and 4.79%, since the
tiles draw over 90% of the current.

Cause
-----

The solver treats a hardened tile as one node. It draws the tile's whole current
from the middle of each of the tile's 39 M5 pins a rail and ties those points
together. In the sign-off current file the 78 M5 segments of ``u_tile_6`` that
end at y = 105.285 um carry 68.9 mA, which is the tile's 48.23 mW at 0.7 V::

    M5,955.4280,100.2800,M5,955.4280,105.2850,1.223e-03
    M5,955.4280,105.2850,M5,955.4280,111.0800,1.016e-03

From there the current runs along the tile's 0.12 um M5 pin (3.9 ohm/um) to the
nearest M6 strap of its rail. Then it spreads from that one line through thin
M6, M7 and M8, and reaches each bump along a single 1.6 um M9 strap.

We split the drop by setting resistances to nearly zero (1e-5 ohm) layer by
layer from M9 downwards, each step keeping the layers above it at zero. Each row
is the fall in the worst drop at that step, and the last part is what remains
(% of 0.7 V):

.. list-table::
   :header-rows: 1

   * - part
     - VSS, old grid
     - VDD, old grid
     - VSS, new grid
     - VDD, new grid
   * - M9 from the bump points
     - 1.08
     - 0.79
     - 0.52
     - 0.27
   * - M8 and V8
     - 1.19
     - 1.25
     - 0.11
     - 0.12
   * - M7 and V7
     - 0.86
     - 1.32
     - 0.16
     - 0.16
   * - M6 and V6
     - 0.59
     - 0.90
     - 0.19
     - 0.17
   * - V5, M6 to the tile pins
     - 0.10
     - 0.16
     - 0.03
     - 0.02
   * - tile M5 pins, mid-height to the nearest M6 strap
     - 2.61
     - 0.37
     - 0.53
     - 0.52
   * - worst drop
     - 6.43
     - 4.79
     - 1.54
     - 1.26

The old grid's figures are from the placed database, the new grid's from the
final one.

The difference between the rails comes from strap offsets, not from via counts.
VSS has slightly more vias than VDD at every level (for example 2,040 against
1,919 on V6). The old grid puts a VDD M6 strap at y = 105.68 um, 0.4 um from the
pins' mid-height, but the nearest VSS straps at 100.28 and 111.08 um, 5.0 and
5.8 um away. That puts about 19 ohm of tile pin in series on VSS, which is worth
2.2 points. VDD loses more in M7 instead, because its whole current enters one
M6 strap.

The model is harsh on any grid. We also ran each net with every tile pin cut into
2.16 um pieces (85 a pin, 26,520 in all), each drawing its share of the tile's
power, and the tile itself disconnected. With the current spread along the pins
in this way, the old grid drops 1.93% on VSS at the tiles and 2.52% at the top's
own cells south of the shared column (``clkbuf_3_2__f_u_fetch_arb/_4088_``,
y = 11.3 um, far from the first VSS bump row at 38.6 um). VDD drops 1.46% at the
tiles and 1.66% at the top's cells. So the old grid would also have missed on
VSS with a real tile, by less.

Change
------

.. list-table::
   :header-rows: 1

   * - layer
     - old
     - new
   * - M6
     - 0.288 um, VSS and VDD 5.4 um apart, each every 10.8 um
     - 0.288 um pairs (VSS and VDD 0.72 um apart) every 10.8 um, and one pair
       of 0.544 um straps along the tiles' pin mid-height (y = 105.285 um)
   * - M7
     - 0.544 um, each rail every 10.8 um
     - unchanged
   * - M8
     - 1.6 um, each rail every 20 um
     - 2.0 um pairs (1.2 um apart) every 7.2 um, one pair centred on the pin
       mid-height
   * - M9
     - 1.6 um, each rail every 50 um
     - 1.5 um, VSS and VDD alternating every 2.5 um
   * - bump feed
     - 5 points on the one strap under each pad
     - 5 points on each of the 3 straps of the pad's rail that lie wholly
       under it (1,320 points a rail)

The bumps keep their places: each rail on a 50 um grid, VSS pads 12.5 um and VDD
pads 37.5 um from the core's left edge. ``pdn.tcl`` takes the pins' mid-height
from the tile master, so the pair follows the tile if the floorplan moves it.
The M8 and M9 widths stay within the layers' 2.0 um maximum. A same-rail gap of
2.0 um or less between M9 straps made pdngen drop the strap, and two M8 calls
with ``-nets`` lost all but one VSS strap, so both layers use a single call for
the two nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - old grid
     - new grid
   * - drop, VSS, sign-off model
     - 6.43% (45.0 mV, ``u_tile_6``)
     - 1.54% (10.8 mV, ``u_tile_1``; every tile 10.5 to 10.8 mV)
   * - drop, VDD, sign-off model
     - 4.80% (33.6 mV, ``u_tile_0``)
     - 1.26% (8.8 mV, ``u_tile_5``)
   * - worst top cell, VSS / VDD, sign-off model
     - 2.86% / 2.93%
     - 0.88% / 0.76%
   * - drop, VSS, pins in pieces (tiles / top cells)
     - 1.93% / 2.52%
     - 0.42% / 0.91%
   * - drop, VDD, pins in pieces (tiles / top cells)
     - 1.46% / 1.66%
     - 0.71% / 0.79%
   * - placed database, VSS / VDD
     - 6.43% / 4.79%
     - 1.54% / 1.26%

On the new grid M9 is the largest part on VSS, because the VSS bump rows lie
16.7 and 33.3 um from the pins' mid-height and the nearest VDD row 8.3 um. Adding
the tile's own 0.40% (``tile_signoff_third``), the sum stays under the 3% target.

Cost
----

Over ``u_tile_4`` the supply straps cover 6.1% of M6 (5.4% before) and block 283
of its 2,915 tracks (249 before), counting each strap with 0.072 um of spacing on
both sides. M7 is unchanged at 9.7% of the layer and 234 of 1,833 tracks. The
crossings used 16% of M6 and 0.27% of M7 at global routing
(``engine_grt_crossings``). M8 and M9 now cover 56% and 60% of their layers,
which carry no signals (16% and 6% before).

For sign-off
------------

* The committed bump file still holds the old strap centres (for example
  x = 13.58 um on VSS), which lie on no strap of the new grid, so ``ir`` cannot
  run until ``make engine-bumps`` writes it again from the new floorplan.
* The engine must be built again from the floorplan. Global routing must then
  show the crossings still clean on M6 with the wide pair in place.
* ``drc`` must pass the new shapes: 1.5 um M9 at 1.0 um spacing, 2.0 um M8 at
  1.2 um, 0.544 um M6 at 0.176 um, the 7 x 7 V6 arrays on the wide pair, the
  3 x 2 and 8 x 2 V5 arrays where the top's own M5 straps meet the M6 pairs,
  and the 17 x 13 V8 arrays.
* ``ir`` should read about 1.5% on VSS and 1.3% on VDD. The new grid's margin
  depends in part on the solver's way of drawing a tile's current. A third of the
  remaining drop on VSS, and two fifths on VDD, is the 0.3 to 0.4 um of tile pin
  between its mid-height and the wide pair.

Not checked
-----------

No layout check was run on the new grid, and it was not routed. Current density
was not judged, since the kit has no limits. The specification (Power section)
and the Integration notes (Supplies section) still describe 1.6 um M9 straps
50 um apart, with one strap under each pad.
