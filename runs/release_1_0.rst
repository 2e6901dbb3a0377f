Release 1.0
===========

Release 1.0 is the build of commit 4129e02 made by ``make signoff`` from a clean
clone (run ``clean_signoff_sixth``, 8 threads, 10:06 to 15:44). That run gave
SIGNOFF PASS for both levels, and all of our own checks passed, the flat timing
of the eight contexts included. ``signoff run --release`` was then run on the
same checkout and build for each level, each with its own output folder.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - level
     - started
     - verdict
     - note
   * - ``sdm_tile``
     - 15:28, after the flat timing had passed
     - SIGNOFF PASS, 28 passed (``record`` among them, 15 of 15 figures within
       2% of ``runs/signoff.csv``); not applicable: lock, frozen, antenna,
       rebuilt, levels, faults
     - 12 min at 4 workers
   * - ``sdm_engine``
     - 14:55, after the flat timing in ``func`` had passed and while
       ``make signoff`` was still in the engine's own sign-off
     - SIGNOFF PASS, 29 passed (``levels`` and ``record`` among them, 16 of 16
       figures within 2% of ``runs/signoff.csv``); not applicable: lock, frozen,
       antenna, rebuilt, faults
     - 61 min at 6 workers, beside the end of ``make signoff``

At both starts ``signoff/pending`` still held the row ``flat_timing_hold`` of
``clean_signoff_fifth``. The row is one of our own checks, which the command
does not judge, and the same build's flat timing closed it (all four runs
passed); the row was removed with this record. ``lock`` is not applicable in
the clean clone, which has no locked copy beside it; CI and the working checkout
compare the limits files. A first ``--release`` run of the tile, started at
11:43 beside the tile's own sign-off as a probe of the release bars, had given
the same verdict and figures.

Release figures against the README
----------------------------------

Every figure that ``make signoff`` printed for the README's table was compared
with the table as it stood at 4129e02, and the table was then rewritten from
this run. Figures of the table that sign-off does not print (seed sweep, cell
counts of the shared logic, hold buffers) are named with their own command.

.. list-table::
   :header-rows: 1

   * - figure
     - README or run record at 4129e02
     - release build
   * - setup at SS, tile and engine alone
     - +10.9 ps, +8.7 ps (``clean_signoff_fifth``)
     - +5.1 ps, +11.1 ps
   * - hold at FF, tile and engine alone
     - +5.0 ps, +4.0 ps
     - +5.3 ps, +4.8 ps
   * - clock pin slew at TT, tile and engine
     - 55.8 ps, 39.2 ps
     - 43.4 ps, 39.2 ps
   * - port skew at SS, tile and engine
     - 28.3 ps, 31.3 ps (run record)
     - 32.2 ps, 35.5 ps
   * - static drop, tile and engine
     - 0.40% / 0.34%, 1.47% / 1.21%
     - 0.37% / 0.34%, 1.48% / 1.21%
   * - workload power at TT, tile and engine
     - 46.1 mW, 402.1 mW (run record)
     - 46.2 mW, 403.4 mW
   * - flat timing, setup at SS (tiles, top)
     - +22 ps, +18 ps
     - +27 ps, +11 ps
   * - flat timing, hold at FF (tiles, top)
     - -4 ps (``u_tile_5/noc_data[70]``), +4 ps
     - +4 ps, +4 ps
   * - insertion and skew through the hierarchy, SS
     - 549 ps, 76 ps
     - 554 ps, 86 ps
   * - insertion and skew through the hierarchy, FF
     - 400 ps, 67 ps
     - 400 ps, 74 ps
   * - tile utilization at the final layout
     - 55.5%
     - 55.4%
   * - SLVT share (tile, engine, assembled)
     - 18.3%, 9.6%, 17.5%
     - 17.5%, 9.6%, 16.7%
   * - tile cells synthesized
     - 40,861 (``clean_signoff_first``)
     - 40,839
   * - workload, both benches
     - 33.00 cycles per block (commit 9822bda)
     - 33.00
   * - 272-byte spans
     - 33.00 (commit 9822bda)
     - 33.00
   * - tile port to port latency
     - 8 host to NoC, 7 NoC to host (commit 221f447)
     - 7 or 8 in each direction, by tile and bench
   * - shared logic to any tile
     - 2 cycles, all tiles
     - 2 cycles, all tiles
   * - coverage, lines and branches (tile, engine)
     - 99.6% / 99.3%, 99.7% / 99.4% (``clean_signoff_first``)
     - the same
   * - mutants caught (tile, engine)
     - 29 of 30 and 20 of 20, 30 of 30 and 20 of 20
     - the same
   * - abstract against flat tile, largest difference
     - 3.4 ps SS, 1.9 ps FF
     - 3.5 ps SS, 2.0 ps FF

Two rows of the old table did not hold in this form. The tile port to port
latency was one figure for each direction from an older bench run; the release
build's benches give 7 or 8 cycles in each direction depending on the tile,
within the limit of 9, and the table now says so. The flat hold at FF passes
where it failed before, which is the change this build was made for. Every
other difference is a few ps or a few tenths of a percent, the spread between
detailed routes of the same flow that ``runs/`` records.

Not run for the release: ``make workload-seeds``, last run at commit a536fd0,
whose RTL is that of 4129e02 (33.00 at seeds 1 to 5). CI passed on 4129e02 in
20 minutes.
