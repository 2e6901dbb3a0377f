Second make signoff from a clean checkout
=========================================

``make signoff`` ran in a fresh clone of commit 15c392b (the shift SDCs choosing
their port reference before the case), with an empty build folder, at 8 threads,
as ``clean_signoff_first`` did on commit 1c4a8f8. The flow itself is the same as
in that run; the shift SDCs feed only the sign-off and the flat timing. Part of
the time a trial tile and engine (``tile_port_buffers``) and a CI run shared the
machine, at 4 to 6 threads.

**The tile passed sign-off again. The engine failed its sign-off on the clock
slew at four register pins (61.8 ps at TT, limit 60 ps), which the same flow
met with 43.5 ps in** ``clean_signoff_first``.
Setup and hold passed at both levels (engine +16.3 ps and +4.7 ps), as did every
other check of both.

The tile took 1 h 20 min to its views (44.6 min in detailed routing), the engine
2 h 48 min from synthesis to its final database (53 min in global routing with
its repairs, 79 min in detailed routing).

Tile
----

Global routing repeated ``clean_signoff_first`` line for line (2,419 hold buffers
after the tree, 1 at global routing, setup +1.869 ps), and detailed routing did
not: the ECO step started from other figures and needed one swap::

    ECO before swaps: setup 10.7 ps (TNS 0.0) at SS, hold 1.1 ps (TNS 0.0) at FF
    ECO after 1 swaps: setup 10.7 ps (TNS 0.0) at SS, hold 7.0 ps (TNS 0.0) at FF

Sign-off: **SIGNOFF PASS**, 27 checks passed (lock N/A in the clone).

Engine
------

The engine read the tile's views of this run, so it differed from global
placement on. Global routing had no overflow and inserted 899 hold buffers
(1,027 after the tree)::

    Slack slow: setup 0.1 ps (TNS 0.0), hold 21.6 ps (TNS 0.0)
    Slack fast: setup 185.2 ps (TNS 0.0), hold -1.3 ps (TNS -1.9)

The router ended with 1 marker. The ECO step could not take hold to its target::

    ECO before swaps: setup 15.8 ps (TNS 0.0) at SS, hold -3.7 ps (TNS -55.8) at FF
    ECO after 246 swaps: setup 15.8 ps (TNS 0.0) at SS, hold -0.9 ps (TNS -3.6) at FF

The six endpoints left below zero in the step's own timing are
``u_station_4/shared_fetch_req_addr`` bits, fed from tile 4's outputs. Sign-off
timed hold as met (``slack`` passed 30 of 30).

Sign-off failed ``clocks``::

    FAIL  clocks       8 of 10 items passed, 900 s
            fail slew/func/TT: 61.815 ps (at most 60), u_cmd_decode/template_tag[77]$_DFFE_PP_/CLK; 4 of 7828 pins over

The pin hangs on the leaf ``clknet_2_1__leaf_u_cmd_decode/_3080_``, a BUFx24 with
13 sinks here and 12 in ``clean_signoff_first``. The tree is built to the limit
at SS, and the check reads TT; read later on this layout, the pin had 63.2 ps at
SS as well. The leaf's route, 2.5 times as slow as its estimate, is taken apart
in ``engine_grt_hold_two_passes``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile, ``clean_signoff_first``
     - tile, this run
     - engine, ``clean_signoff_first``
     - engine, this run
   * - sign-off
     - PASS
     - PASS
     - PASS
     - FAIL (``clocks``)
   * - setup, SS
     - +10.5 ps
     - +8.8 ps
     - +15.6 ps
     - +16.3 ps
   * - hold, FF
     - +4.4 ps
     - +5.4 ps
     - +2.3 ps
     - +4.7 ps
   * - clock pin slew, TT (limit 60 ps)
     - 39.1 ps
     - 39.3 ps
     - 43.5 ps
     - 61.8 ps
   * - port skew, SS
     - 27.2 ps
     - 27.1 ps
     - 30.3 ps
     - 36.3 ps
   * - static drop, VSS
     - 0.42%
     - 0.41%
     - 1.46%
     - 1.46%
   * - power, workload at TT
     - 45.8 mW
     - 45.8 mW
     - 403.1 mW
     - 402.8 mW
   * - cell area (SRAMs and tiles aside)
     - 6,642 um2
     - 6,642 um2
     - 6,040 um2
     - 5,985 um2
   * - mean clock latency of the tile, SS / TT / FF (views)
     - 187.4 / 154.5 / 138.4 ps
     - 186.9 / 154.1 / 138.1 ps
     -
     -
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Our own checks
--------------

Every own check passed, the flat timing in all four runs::

    PASS four-state sdm_tile: 9 control outputs known in all 64 cycles after reset, input readies high and low
    PASS four-state sdm_engine: 124 control outputs known in all 64 cycles after reset, input readies high and low
    PASS scan shift sdm_tile: 4 chains deliver the pattern
    PASS scan shift sdm_engine: 34 chains deliver the pattern
    utilization 55.6%, core 115.13 x 184.41 um
    sdm_engine, assembled (8 x sdm_tile)    393201 cells, SLVT  68220 (17.3%, at most 28%) ... PASS
    widest channel between tiles 12.024 um
    PASS flat-timing-all

.. list-table::
   :header-rows: 1

   * - flat timing
     - setup, tiles and top
     - hold, tiles and top
     - insertion, skew
   * - SS ``func``
     - +6 ps, +31 ps
     - +22 ps, +23 ps
     - 554 ps, 91 ps
   * - FF ``func``
     - +194 ps, +197 ps
     - +1 ps (``u_tile_4``), +2 ps
     - 406 ps, 78 ps
   * - SS ``shift``
     - +1,603 ps, +339 ps
     - +22 ps, +23 ps
     - 554 ps, 91 ps
   * - FF ``shift``
     - +3,373 ps, +505 ps
     - +1 ps (``u_tile_4``), 0.0 ps
     - 406 ps, 78 ps

With the shift SDCs choosing their reference before the case, ``shift`` at FF
passes in a whole run, though the top meets hold there with nothing to spare.
The skew at SS, 91 ps against 100, and the latest insertion, 554 ps against
595, are the closest of any clean run so far.

The whole run took 5 h 23 min and failed on the engine's sign-off alone.

What this decides
-----------------

A clean rebuild of an unchanged flow does not land on the same engine. The tile
met everything both times, with 5.4 ps of hold this time against 4.4 ps. The
engine's hold after its ECO step (-0.9 ps in the step's timing, met at sign-off)
and its leaf clock slew both sit within 2 ps of their limits, and this run fell
on the wrong side of one. The next work is margin at the engine: the leaf of
that clock gate's branch, and the station inputs from the tile's outputs.
