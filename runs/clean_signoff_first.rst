First make signoff from a clean checkout
========================================

``make signoff`` ran in a fresh clone of commit 1c4a8f8, with an empty build
folder, on a new machine of the same kind (15 cores, 48 GB). It rebuilt both
levels from synthesis to GDS at 8 threads, ran the ECO step of each, signed off
both levels with ``signoff run -j 8 --record`` and ran our own checks. The tile's
sign-off ran beside the engine's flow, and the flat timing ran its two corners side
by side, which the commit added to the target. The tile is built as in
``tile_signoff_sixth`` (the smaller clock tree of commit f73fac7), and the engine
as in engine run 20, which had not got past global routing before. This is the
first engine built and signed off on that tile.

The whole run took 4 h 51 min and ended in a failure of one own check: the flat
timing misses hold at FF in ``shift`` by up to 6.2 ps. The tile took 1 h 14 min to its views
(41 min of it in detailed routing), the engine 2 h 29 min from synthesis to its
final database (46 min in global routing with its repairs, 71 min in detailed
routing).

Tile
----

Up to global routing the stages repeated ``tile_signoff_sixth``: the clock tree
step inserted 2,419 hold buffers, global routing one more, and the final layout
holds 1,874, as that run did. The router reached 0 markers. The ECO step::

    ECO before swaps: setup 10.5 ps (TNS 0.0) at SS, hold -0.8 ps (TNS -0.8) at FF
    ECO after 6 swaps: setup 10.5 ps (TNS 0.0) at SS, hold 5.1 ps (TNS 0.0) at FF

Sign-off: **SIGNOFF PASS**, 27 checks passed. The lock check read N/A, since the
clone has no locked limits beside it, and passed in the checkout (``--only lock``).

Engine
------

The tree step balanced the top's registers to the tiles' mean clock arrival
(187.4 ps at SS, 138.4 ps at FF, from the tile's views)::

    Clock report slow: tile pins 289.1 to 292.1 ps, tiles' mean 478.1 ps (pins plus 187.4 ps)
    Clock report slow: 7828 top registers at 479.0 to 524.5 ps, mean 495.8 ps (+17.8 ps from the tiles' mean)
    Clock report fast: 7828 top registers at 334.8 to 368.3 ps, mean 347.9 ps (+6.2 ps from the tiles' mean)

Global routing had no overflow. Its repair inserted 812 hold buffers::

    Slack slow: setup 0.7 ps (TNS 0.0), hold 18.5 ps (TNS 0.0)
    Slack fast: setup 181.0 ps (TNS 0.0), hold -0.6 ps (TNS -1.4)

The router reached 0 markers (10,524 after the first iteration). The ECO step::

    ECO before swaps: setup 16.9 ps (TNS 0.0) at SS, hold -7.2 ps (TNS -299.4) at FF
    ECO after 269 swaps: setup 16.9 ps (TNS 0.0) at SS, hold 1.6 ps (TNS 0.0) at FF

Twenty-nine hold endpoints stayed under the step's 5 ps target, read with the
tile derate and the input margin. The final layout holds 1,600 hold buffers (915
inserted after the tree, 812 at global routing).

Sign-off: **SIGNOFF PASS**, 28 checks passed, ``levels`` included. The lock check
read N/A in the clone and passed in the checkout.

Figures
-------

The tile is compared with ``tile_signoff_sixth``, its run from a snapshot, and the
engine with ``engine_signoff_seventh``, the engine of the README before this run,
which held the tile of run 13.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile_signoff_sixth``
     - tile, this run
     - ``engine_signoff_seventh``
     - engine, this run
   * - setup, SS
     - +13.1 ps
     - +10.5 ps (``noc_in_data[25]`` to its pin register)
     - +19.7 ps
     - +15.6 ps (``cpl_ready`` to ``u_cpl_merge``)
   * - hold, FF
     - +5.3 ps
     - +4.4 ps (``fetch_rsp_data[111]`` to its pin register)
     - +3.6 ps
     - +2.3 ps (``u_station_3`` to ``u_cpl_merge``)
   * - clock pin slew, TT (limit 60 ps)
     - 39.0 ps
     - 39.1 ps
     - 47.4 ps
     - 43.5 ps
   * - port skew, SS (limit 44.4 ps)
     - 26.9 ps
     - 27.2 ps
     - 23.7 ps
     - 30.3 ps
   * - static drop, VSS and VDD (limits 1% and 2%)
     - 0.41%, 0.38%
     - 0.42%, 0.38%
     - 1.56%, 1.28%
     - 1.46%, 1.20%
   * - power, workload at TT
     - 45.8 mW
     - 45.8 mW
     - 426.4 mW
     - 403.1 mW
   * - cell area (SRAMs and tiles aside)
     - 6,642 um2
     - 6,642 um2
     - 5,999 um2
     - 6,040 um2
   * - mean clock latency of the tile, SS / TT / FF (views)
     - 186.8 / 154.0 / 137.9 ps
     - 187.4 / 154.5 / 138.4 ps
     -
     -
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Our own checks
--------------

``make signoff`` ran them after both sign-off runs::

    PASS four-state sdm_tile: 9 control outputs known in all 64 cycles after reset, input readies high and low
    PASS four-state sdm_engine: 124 control outputs known in all 64 cycles after reset, input readies high and low
    PASS scan shift sdm_tile: 4 chains deliver the pattern
    PASS scan shift sdm_engine: 34 chains deliver the pattern
    utilization 55.6%, core 115.13 x 184.41 um
    PASS tile-final-floorplan-check
    sdm_engine, assembled (8 x sdm_tile)    393237 cells, SLVT  68202 (17.3%, at most 28%) ... PASS
    widest channel between tiles 12.024 um
    PASS channel-check

Flat timing
-----------

The four runs (both corners of a mode side by side, 4 threads each) read the
sign-off netlists and SPEF of both levels, with no loaded net left without
parasitics. ``func`` passes at SS and FF, and ``shift`` at SS. ``shift`` at FF
fails::

    hold  u_tile_0   -0.001 ns  FAIL  u_tile_0/u_datapath/u_stream_if/noc_waiting$_DFF_P_/D
    hold  u_tile_4   -0.006 ns  FAIL  u_tile_4/u_datapath/u_stream_if/noc_waiting$_DFF_P_/D
    hold  u_tile_5   -0.005 ns  FAIL  u_tile_5/u_datapath/u_stream_if/noc_waiting$_DFF_P_/D
    hold  top        -0.003 ns  FAIL  u_cmd_decode/beat_word[0][34]$_DFFE_PN_/D
    clock insertion    0.403 ns  PASS
    clock skew         0.075 ns  PASS
    Flat timing: FAIL

Every tile misses, by 0.0 to 6.2 ps, on the path from ``nocN_in_valid`` through
the top's port buffer to the tile's ``noc_waiting`` register, and the top by
3 ps from a ``cmd_`` input. The same paths pass in ``func`` at FF (+1 ps at
``u_tile_4``, +2 ps at the top). The paths are the same cells in both modes. What
differs is the register that the port delays count from. The SDC chooses it with
``scan_en`` held at 1, and OpenSTA then passes no rising edge through the clock
gates, so the mean leaves out every gated register and the register chosen in
``shift`` (``u_tile_4/u_tile_ctrl/queue_context[63][1]``, early arrival 301.4 ps)
differs from the one of ``func`` (``u_tile_5/u_datapath/u_shifter/stage6_raw_data[70]``).
The flat timing follows the SDC in this, as the sign-off of each level does. In
``flat_timing_sixth`` the same check passed with +2 ps at ``u_tile_4``, so this
corner and mode had the least margin before too.

.. list-table::
   :header-rows: 1

   * - run
     - setup, tiles and top
     - hold, tiles and top
     - insertion, skew
   * - SS ``func``
     - +9 ps, +31 ps
     - +23 ps, +26 ps
     - 547 ps, 85 ps
   * - FF ``func``
     - +198 ps, +199 ps
     - +1 ps, +2 ps
     - 403 ps, 75 ps
   * - SS ``shift``
     - +1,932 ps, +347 ps
     - +19 ps, +26 ps
     - 547 ps, 85 ps
   * - FF ``shift``
     - +3,562 ps, +514 ps
     - -6.2 ps, -3 ps (FAIL)
     - 403 ps, 75 ps

A probe after the run timed FF ``shift`` once more on the same netlists and
parasitics with a copy of the shift SDC, outside the checkout, from which only
``set_case_analysis 1 [get_ports scan_en]`` was taken out, so that the port
reference is chosen on the whole clock tree. It chose the register of ``func``
(``u_tile_5/u_datapath/u_shifter/stage6_raw_data[70]``), and hold came out at
+1 ps in the tiles and +2 ps at the top, the figures of ``func``. The whole miss
is therefore the choice of reference. The committed check and SDC are unchanged,
and the probe is no pass.

The miss stands in ``signoff/pending``. Two fixes are open, and neither was tried
here: more hold on the NoC and command inputs (the engine's input margin, which
today covers only inputs that reach top registers, or the tile's own repair of
``noc_in_valid``), or a shift-mode reference chosen on the physical clock, which
would be a change to how the check counts budgets and needs its own reasoning
first.

Hand-off and abstract check
---------------------------

``make handoff`` and ``make abstract-check`` ran at commit 16613cc on this run's
databases, the first with the early tile library (integration notes, Abstract
check). Output hold, which differed by up to +172.9 ps before, is now inside the
input figures, and host hold at FF passes. Every other class still differs by
more than 10 ps (largest +124.7 ps setup at ``scan_in`` and +51.9 ps setup at
``tcmd_data`` at SS). ``make abstract-check-rejects`` still rejects the fast
Liberty read at SS.

Not run: ``signoff run --release``, since items stay open.
