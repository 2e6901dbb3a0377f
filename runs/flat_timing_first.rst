First flat timing of the assembled engine
=========================================

``make -f flow/checks.mk flat-timing`` in the four combinations of SS and FF with
``func`` and ``shift``, on the layouts and parasitics of the first whole sign-off
runs of both levels (the tile of ``tile_signoff_first``, the engine of
``engine_taps`` routed, both with the constraint set of version 1). The engine's
SPEF and eight copies of the tile's were stitched into one file a corner, and
``flow/flat_timing.tcl`` timed the engine's final netlist with eight copies of the
tile's, 392,233 cells, in OpenSTA with 4 threads, about ten minutes a run. This
is the flat timing that the budget revision starts from.

The first attempt read the SPEFs as sign-off writes them, which divide names
with ``|``. OpenSTA drops the escape of every character but the file's divider,
so the ``/`` inside the names of the flat tile netlist became a hierarchy, and
1.5 million lines were not found (``Warning 1650 ... net u_tile_2/u_datapath/...
not found``). The stitch now rewrites such a file to divide with ``/`` and
escapes every ``/`` inside a name. All four runs then read::

    parasitics: 0 loaded nets without and 0 only partly annotated, 4082 nets without a load left out
    unconstrained endpoints: 0

Results
-------

Worst slack of each context in ps. A tile's figure counts every path that
starts or ends in it; ``top`` counts the paths between top registers and ports.

.. list-table::
   :header-rows: 1

   * - context
     - setup SS func
     - hold SS func
     - setup FF func
     - hold FF func
     - hold SS shift
     - hold FF shift
   * - ``u_tile_0``
     - -54
     - 30
     - 128
     - 2
     - 30
     - 2
   * - ``u_tile_1``
     - -50
     - 30
     - 130
     - 2
     - 30
     - 2
   * - ``u_tile_2``
     - -27
     - 19
     - 151
     - -3
     - 25
     - 1
   * - ``u_tile_3``
     - -35
     - 17
     - 142
     - -7
     - 22
     - -2
   * - ``u_tile_4``
     - -47
     - 30
     - 132
     - 2
     - 30
     - 2
   * - ``u_tile_5``
     - -47
     - 29
     - 132
     - 2
     - 30
     - 2
   * - ``u_tile_6``
     - -32
     - 30
     - 139
     - 2
     - 30
     - 2
   * - ``u_tile_7``
     - -36
     - 30
     - 136
     - 2
     - 30
     - 2
   * - ``top``
     - -345
     - 16
     - -10
     - -25
     - -50
     - -25

Setup in ``shift`` passes everywhere by more than 2.3 ns. The clock through the
hierarchy, from the ``clk`` port to every register of both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - latest insertion, late derate
     - 588 ps (``u_tile_3``, ``arrival_data[0][229]``)
     - 439 ps
     - 595 ps
   * - skew
     - 99 ps
     - 111 ps
     - 100 ps
   * - mean arrival, top registers
     - 490 ps
     - 339 ps
     -
   * - mean arrival, tiles 0 to 7
     - 493, 495, 508, 512, 499, 499, 490, 486 ps
     - 359, 360, 370, 373, 363, 362, 356, 353 ps
     -

Diagnosis
---------

* Host write requests (tiles 0, 1, 3, 4, 5). ``hostN_wreq_ready`` is not
  registered at the tile pin: it steers the write skid's 100 ``out_address``
  registers through two NOR gates and a BUFx10. It reaches tile 0's pin at
  1,016 ps, about 520 ps after that tile's mean register arrival (493 ps),
  against the 440 ps of budget version 1: two hold buffers stand on it at the
  top (about 55 ps), the port buffer adds 23 ps, and the top counts its 400 ps
  from a reference register at 531 ps. Tiles 6 and 7 miss the same way through
  ``hostN_wdat_ready`` into a clock gate's enable, and tile 2 on its own clock
  gate enable (``close_valid`` to the walker's gate), the miss of the tile alone.
* Top setup, -345 ps. ``u_fetch_arb`` to station 7, about 380 um: five hold
  buffers at the source (150 ps) and BUFx3 repeaters driving 44 and 51 fF over
  the tiles (270 ps each, 531 ps of slew at the end). The engine had no repair
  after global routing, and its hold repair ran where station 7's registers are
  clocked 57 ps before the arbiter's.
* Hold at FF. Tiles 2 and 3 miss by 3 and 7 ps on ``nocN_out_ready`` into
  ``noc_out[0]``, the top by 25 ps from ``u_cpl_merge`` to station 2's credit
  register. The tile's control inputs, which missed hold by 20 ps at FF in the
  tile alone against a minimum input delay of 0, pass here by 2 ps or more: a
  station's clock-to-output is larger than the budget assumed.
* Shift. ``scan_en`` misses hold by 50 ps at SS into ``u_fetch_arb``, with the
  ``scan_in`` budget's minimum of 0 ps.
* Clock. The latest register and the skew's late end are both on one leaf of the
  tile control whose pins see 84 ps of slew, the three pins that fail the clock
  slew check of the tile alone. Centre tiles 2 and 3 run 15 to 25 ps later than
  the end tiles, so the trunk is not as even as its 2.4 ps estimate. The top's
  registers sit 8 ps (SS) and 25 ps (FF) before the tiles' average.

What the revision takes from this
---------------------------------

* The host input budget of version 1 (440 ps) does not hold while the top keeps
  hold buffers on those inputs. The revision either raises it to about 520 ps or
  removes the duplicated hold repair at the top, and the tile's paths from
  ``host_wreq_ready`` and ``host_wdat_ready`` must fit whichever is chosen.
* The minimum input delay of the control pins can rise from 0 to what a station
  delivers at FF.
* The engine needs repair after global routing (now in ``post_grt.tcl``).

Not run or not judged here: TT, the top's ``set_load`` on ports (the SDC's),
and any context of the tile that the run-6 layout (rerouted after the restitch
fix) would change. Sign-off's own checks of each level stand apart from this.
