Port budgets seen by the tile pins in the first and second flat timings
=======================================================================

The flat timing script (``flow/flat_timing.tcl``) gained a port budget report
(``FLAT_BUDGETS``): for every pin of every tile copy it takes the arrival at an
input and the required times at an output, counts them from the mean clock
arrival at that copy's registers (early mean for minimums and output maximums,
late mean for input maximums and output minimums, as the tile's own SDC with its
reference register counts them), and keeps the worst of each port class. It also
measures the delay of the top's hold buffers (``hold*`` cells) on each worst path.
A tile pin is no timing node in the flat netlist, so an input's latest arrival is
read at its first load inside the tile and its earliest at the driver outside.

We ran it in ``func`` at SS and FF on the layouts of both earlier flat timings,
with the same netlists and stitched SPEFs, 4 threads, about ten minutes a run.
The first run reproduced ``flat_timing_first`` to the picosecond (setup -54 ps in
tile 0, -345 ps at the top, skew 99 ps at SS). Eight pins were left out in each run,
``noc_in_last`` of every tile, which the tile does not read::

    port budgets: 8 tile pins without a driver or a load left out
    budget u_tile_7 host     input  max   516.4 ps, top hold buffers   73.0 ps, without   443.4 ps
    budget u_tile_7 noc      input  max   573.0 ps, top hold buffers    0.0 ps, without   573.0 ps
    budget u_tile_3 clock pin 272.4 to 316.1 ps, register mean 477.5 to 545.9 ps

Worst context of each class, in ps, without the top's hold buffers:

.. list-table::
   :header-rows: 1

   * - class
     - first SS max
     - first FF min
     - second SS max
     - second FF min
   * - host input
     - 443 (tile 7, 73 of hold buffers left out)
     - 4 (tile 3)
     - 435 (tile 7, 90 left out)
     - -3 (tile 3)
   * - host output
     - 520 (tile 3)
     - 63 (tile 7)
     - 558 (tile 3)
     - 63 (tile 7)
   * - NoC input
     - 573 (tile 7)
     - 4 (tile 3)
     - 549 (tile 7)
     - -1 (tile 3)
   * - NoC output
     - 400 (tile 3)
     - 63 (tile 7)
     - 409 (tile 3)
     - 63 (tile 7)
   * - control input
     - 366 (tile 6)
     - 14 (tile 7)
     - 263 (tile 3)
     - -6 (tile 4)
   * - control output
     - 58 (tile 7)
     - 11 (tile 2)
     - 81 (tile 6)
     - -7 (tile 3)
   * - ``rst_n``
     - 225 (tile 4)
     - 61 (tile 3, 12 left out)
     - 326 (tile 1)
     - 49 (tile 7)
   * - scan input (``func``)
     - 469 (tile 1)
     - 34 (tile 5)
     - 379 (tile 2)
     - 25 (tile 3)
   * - scan output (``func``)
     - 457 (tile 5)
     - 42 (tile 7)
     - 327 (tile 4)
     - 31 (tile 7)

Tile ``clk`` pins, rising edge, early to late: 248 to 316 ps at SS and 182 to
236 ps at FF in the first run, 247 to 318 ps and 181 to 237 ps in the second. The
top's registers ran 14 to 34 ps (first) and 19 to 41 ps (second) ahead of the
tiles' means at FF, which is why the second run's minimums on control pins are
negative.

The specification's Port budgets section turns these into version 2 of the
tile's constraint set. Not run here: ``shift`` mode (the scan minimums of
``func`` stand for it, since the paths and clock arrivals are the same), TT, and
the top's hold buffers on paths that do not cross a tile pin.
