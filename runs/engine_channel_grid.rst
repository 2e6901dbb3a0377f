Tile origins on the grid
========================

The engine of ``clean_signoff_sixth`` had channels of up to 12.024 um between its
tiles, against the 12 um of the requirements. The channel check passed them,
because it allowed 0.05 um for the rounding of the tile origins. The floorplan
script had computed each origin as the edge plus whole tile widths and channels
and left the rounding to ``place_macro``.

The check now compares in database units, without an allowance. The floorplan
script asks for each origin on the site grid at or west of its limit and reads
the placed edge back. The first version of it showed that ``place_macro`` does not
keep a site-grid origin. It moves the origin east onto a 0.048 um grid (the pin
tracks), which took ``u_tile_2`` from 270.540 um to 270.576 um, 0.024 um past
its limit::

    [INFO MPL-0035] Macro u_tile_2 placed. Bounding box (270.576um, 12.000um), (387.864um, 198.570um). Orientation MY
    [INFO MPL-0035] Macro u_tile_2 placed. Bounding box (270.528um, 12.000um), (387.816um, 198.570um). Orientation MY

A tile that lands past its limit is taken off its place and asked for again one
site further west. ``place_macro`` refuses to move a placed macro
(ODB-0359) and sees a macro that is still placed as its own overlap (MPL-0041),
so the script sets it unplaced first.

We ran ``make engine-floorplan TILE_VIEW_SOURCE=placed`` at commit 527da9c, with
the tile placed from the RTL of that commit, then ``make channel-check`` and
``make channel-check-rejects`` on the floorplan::

    u_tile_0  to u_tile_1    11.976 um, channel (at most 12.000)  PASS
    u_tile_3  to u_tile_4    63.960 um, two channels and the shared column (at most 64.000)  PASS
    widest channel between tiles 11.976 um
    Channel check: PASS
    FAIL channel between u_tile_4 and u_tile_5 is 18.000 um
    FAIL channel between u_tile_4 and u_tile_5 is 12.024 um

.. list-table::
   :header-rows: 1

   * - run
     - widest channel
     - channel check
   * - ``clean_signoff_sixth`` (routed)
     - 12.024 um
     - passed with the 0.05 um allowance
   * - ``engine_channel_grid`` (floorplan)
     - 11.976 um
     - passes at 12.000 um; fails at 12.024 um and at 18 um

A channel at exactly 12.000 um, made by moving ``u_tile_5`` on a copy of this
floorplan, passed. The tiles are FIRM from the floorplan on, so the channels
should stay as they are through the routed layout, but that layout was not built
in this run, and the pending row ``channel_width`` stays until it is.
