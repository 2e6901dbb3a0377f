Engine at global routing: crossings on M6 and M7, clock feed of the shared column
=================================================================================

We ran the engine from synthesis to global routing on the views of the placed
tile, with 4 threads, and judged it after the clock tree and after global
routing. The tile's views give a mean register latency of 259.7 ps at SS and
185.6 ps at FF. The tile had no clock tree when they were written, so these
figures stand in for the routed tile's (226.5 ps at SS in ``engine_taps``).
Detailed routing was not started.

Crossings
---------

In ``engine_signoff_second`` the global-route stage left 1,249 pins over the
320 ps slew limit, and sign-off 1,291. Over a tile the top has only M6 and M7,
and the platform takes 25% of every layer's tracks at global routing, so the
wires from the shared column to stations 0 to 2 and 5 to 7 went round the tiles
through the 12 um margins on M2 to M5. Placement estimates a straight wire, so
repair there did not see them.

Global routing now keeps every M6 and M7 track (``pre_grt.tcl``) and leaves the
25% on M2 to M5. The router then needed no detour::

    [INFO GRT-0096] Final congestion report:
    M6             3355518        536799           16.00%             0 /  0 /  0
    M7             5640311         15454            0.27%             0 /  0 /  0
    Total         15410063       1452363            9.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 901455 um

and before any repair at global routing the worst setup slack was already
positive (``FLW-0009 Clock clk slack 5.914``). The hook's one ``repair_design``
on global-route parasitics found 57 slew violations in each run and inserted 65
and 71 buffers.

Clock
-----

The shared column hung on a tap of the root behind twelve delay buffers. Delay
buffers and the trunk's wires scale differently between corners, so its
registers met the tiles at SS and came about 25 ps early at FF, and every path
from ``u_fetch_arb`` into a station lost that much hold at FF. The column is now
fed from the trunk of tiles 4 and 5, by a buffer beside their pair buffer. The
feed drives the tap of the free registers and one tap for every ten clock gates,
and the gates have no tree above them. After the tree:

* registers that the tree builder left on a branch net move to the nearest leaf
  below it (8 registers);
* leaves whose slowest clock pin reads over ``LEAF_SLEW`` are split;
* each leaf gets delay buffers up to the latest leaf of its tap (85 to 90
  leaves);
* each tap gets delay buffers until its registers' mean arrival at SS is within
  half a buffer (11 ps) of its tiles' registers, or FF already reaches them;
* on global routes, a tap more than half a buffer away gains or loses one buffer.

The 107 ps of clock pin slew at sign-off came from registers left on branch
nets. With those moved, the worst station pin read 38.2 ps at SS on global routes
in the first run (folder ``base``). Three pins of one gated leaf in
``u_cmd_decode`` read 58 to 62 ps there::

    Judge: clock pin u_cmd_decode/template_checks[22]$_DFFE_PP_/CLK 62.1 ps (SDFHx1_ASAP7_75t_L, net clknet_2_1__leaf_u_cmd_decode\/_3083_)

The router takes clock leaves on M2 and M3 like signal nets, and only the nets
above them on M6 and M7 (18.5 mm of leaf guides on M2 and M3, against 0.45 mm on
M6 and M7). The split had read leaf slews with the clock estimate of M7, a third
of M3's resistance. We ran the tree and global routing again on the same
placement (folder ``leaf``), with the split reading M3's resistance against
45 ps. It split 5 leaves instead of 14. The three pins fell to 59 ps at most, but
one station 4 leaf rose to 53.3 ps, so the estimate still misses what makes these
leaves slow, their routed length. The ``u_cmd_decode`` leaf is a BUFx24 to 12
pins in a 17 x 29 um box, and its guides add up to 108 um. Neither setting is
calibrated against global routes.

Repair at global routing
------------------------

``post_grt.tcl`` trims the taps, runs ``repair_design`` twice on placement
parasitics and once on global-route parasitics, then setup and hold repair on
global-route parasitics, and moves new buffers off the tiles before each
legalization. Setup repair found nothing to do. Hold repair started at 484
endpoints under the 5 ps margin (650 in the first run), inserted 403 buffers and
took 453 s. The whole stage took 17 minutes on 4 threads (21 in the first run).

Results
-------

The first column is the global-route stage of ``engine_signoff_second`` (on the
views of the routed tile, 8 threads), with its sign-off figure where the stage
gave none. Arrivals are midway between the early and late derates, at SS unless
noted. ``Judge`` lines come from a separate session on ``5_1_grt.odb`` with
global-route parasitics, the rest from the stage log.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - ``base``
     - ``leaf``
   * - global-route overflow
     - 0
     - 0
     - 0
   * - wire after global routing
     - 944 mm (routed)
     - 901 mm
     - 903 mm
   * - setup, SS
     - -93.7 ps
     - +7.0 ps (``u_cpl_merge``)
     - +5.7 ps (``u_cpl_merge``)
   * - setup into station 7, SS
     - -78 ps (sign-off)
     - not read
     - +130.2 ps
   * - hold, FF
     - -24.9 ps (either corner); -36 ps at sign-off
     - +4.4 ps
     - +4.3 ps
   * - hold, SS
     -
     - +10.8 ps
     - +23.5 ps
   * - pins over the slew limit
     - 1,249
     - 0
     - 0
   * - clock pin slew, stations
     - 107 ps at TT (sign-off)
     - 38.2 ps
     - 53.3 ps
   * - clock pin slew, other top registers
     -
     - 62.1 ps (3 pins over 60)
     - 58.8 ps
   * - tile pins
     - 295 ps latest (first flat timing)
     - 281.0 to 285.7 ps
     - 281.0 to 285.7 ps
   * - top mean against the tiles' mean
     - 8 ps early, 25 ps at FF (first flat timing)
     - -1.1 ps, -4.4 ps at FF
     - +0.5 ps, -3.8 ps at FF
   * - top registers against the tiles' mean
     -
     - -16.9 to +24.3 ps
     - -18.4 to +26.5 ps
   * - station register furthest from the top mean
     - 49.7 ps (sign-off port skew)
     - +25.4 ps, -13.9 ps at FF
     - +26.0 ps, -15.5 ps at FF
   * - latest top register, late derate
     - 584 ps, any register (second flat timing)
     - 603.3 ps
     - 605.9 ps

The taps sit within 14 ps of their tiles at both corners. They moved by up to
16 ps between the tree and global routing, and the trim moved three or four of
them by one buffer::

    Clock: tap station_3 at -13.9 ps at SS and -15.2 ps at FF from its tiles on global routes, +1 delay buffer
    Clock: tap station_0 at -12.0 ps at SS and -14.0 ps at FF from its tiles on global routes, +1 delay buffer

The far stations have time to spare. The worst setup path into station 7 has
130 ps at SS on global routes, and the crossings needed no detour (no overflow,
M6 16% used), so on these figures the far stations need no relay register.

Open
----

* The trunk reaches the tile pins at 281 to 286 ps on global routes, over its
  270 ps budget (262 to 266 ps on the placement estimate). The latest top
  register is then 603 to 606 ps with the late derate, over the 595 ps limit,
  because the top is aligned to the placed tile's 259.7 ps. With the routed
  tile's latency (226.5 ps in ``engine_taps``) it would sit about 33 ps earlier.
  Wider trunk wires (a non-default rule) would cut the wire delay. This was not
  tried.
* Leaf splitting reads slews on estimates, and some leaves route at about twice
  their half perimeter. Splitting on global-route slews in ``post_grt.tcl`` is
  the next step. The signoff limit (60 ps) applies at TT, which the flow does not
  load.
* The hold repair spent most of its time chasing the 5 ps margin on one
  endpoint at +1.5 ps (``u_fetch_arb/entry_addr[531]``).

Not checked
-----------

Detailed routing, extraction and sign-off were not run. TT was not loaded, so
every clock slew here is at SS. Flat timing with the tiles' internal registers
was not run, so the skew across the hierarchy is not known. The tile views come
from the placed tile. No layout picture was drawn.
