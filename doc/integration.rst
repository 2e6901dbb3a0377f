Integration notes
=================

The engine (``sdm_engine``) is delivered as one hardened top that holds eight
copies of the hardened tile (``sdm_tile``) in a row. The chip sees only the
engine. The tile's views are handed over as well, because the engine's own
timing reads the tile as an abstract and a flat check of the assembly needs its
netlist and parasitics.

``make handoff`` writes every view into ``build/handoff/`` from the final
databases of both levels (``6_final.odb`` and ``6_final.gds``), together with
``manifest.csv``, which gives each file's size, SHA-256, the stage database it
came from with the time that database was written, and the commit of the
checkout (``git describe --always --dirty``).
The folder is never committed. ``HANDOFF_LEVELS=sdm_tile`` writes the tile's part
alone.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``sdm_tile/sdm_tile.gds``, ``sdm_engine/sdm_engine.gds``
     - layouts, the engine's with the tile merged in
   * - ``sdm_tile/sdm_tile.v``, ``sdm_engine/sdm_engine.v``
     - final netlists, without taps, fill and decaps
   * - ``sdm_tile/sdm_tile_CORNER.spef``, ``sdm_engine/sdm_engine_CORNER.spef``
     - parasitics extracted at ``slow``, ``typical`` and ``fast``
   * - ``sdm_tile/abstract/sdm_tile.lef``
     - tile abstract
   * - ``sdm_tile/abstract/sdm_tile_CORNER.lib``
     - tile timing model, one corner a session
   * - ``sdm_tile/abstract/sdm_tile_CORNER_early.lib``
     - the same model with each output's earliest clock-to-output delay, for min
       analysis (``read_liberty -min``)
   * - ``sdm_tile/abstract/sdm_tile_CORNER.sdc``, ``sdm_tile_clock_CORNER.txt``
     - the SDC that each model was written from, and the tile's mean clock latency
   * - ``constraints/``
     - SDC of both levels in ``func`` and ``shift``, the tile's in versions 1 and 2

The corners ``slow``, ``typical`` and ``fast`` are the ASAP7 SS, TT and FF
libraries. The platform's extraction rules have one RC corner, so the three SPEFs
of a level carry the same parasitics and differ only in their headers. Every SDC
sources the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``. A reader without
it must set the reference register of the port delays by hand, in ``shift`` the
same register as in ``func``.

Outlines and placement
----------------------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - derivation
   * - ``sdm_tile``
     - 117.29 x 186.57
     - 115.13 x 184.41
     - 53% utilization of the frozen RTL's cells and SRAMs (specification, Floorplan)
   * - ``sdm_engine``
     - about 1,098.3 x 210.6
     - 1.08 um inside the die
     - eight tiles, eight 12 um channels, a 40 um shared column, 12 um margins

The engine die is rounded up to whole sites and rows, and its area was
231,303 um2 in run ``engine_signoff_second``. From west to east the engine holds
tiles 0 to 3, the shared column and tiles 4 to 7, starting 12 um from the west
edge with a channel of at most 12 um after every tile. Each tile origin is
rounded down to the site grid, so a channel comes out up to one site (0.054 um)
narrower than 12 um. Every tile stands 12 um above the
south edge. Tiles 0 to 3 are mirrored (MY) and tiles 4 to 7 are in R0, so every
tile's control edge, and the station in the channel beside it, faces the shared
column.

Pins
----

The tile's pins are on the die edge of its own frame:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north, middle
     - ``clk``
     - M5
   * - north
     - ``host_*``, west of the reorder banks
     - M5
   * - south
     - ``noc_*``, west of the context table
     - M5
   * - west, above the prefetch buffers
     - ``tcmd_*``, ``rst_n``, ``scan_*``
     - M4
   * - west, below the prefetch buffers
     - ``fetch_*``, ``tcpl_*``
     - M4

The tile routes signals on M1 to M5 and keeps M6 and above free, where the
engine's signals cross it on M6 and M7. The engine's pins are all on M5:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north, middle of the shared column
     - ``clk``
   * - north, above the shared column and its two channels
     - ``cmd_*``, ``desc_*``, ``cpl_*``, ``rst_n``
   * - north, above tile N
     - ``hostN_*``, straight above the tile's own pins, so reversed on a mirrored tile
   * - south, below tile N
     - ``nocN_*``, straight below the tile's own pins
   * - south, below station N's channel
     - ``scan_in`` and ``scan_out`` bits ``4N`` to ``4N+3``
   * - south, below the shared column
     - ``scan_en``, ``scan_in`` and ``scan_out`` bits 32 and 33

Supplies
--------

Both levels have one domain, ``VDD`` and ``VSS``.

* Tile. M1 and M2 rails, and M5 straps 0.12 um wide on a 2.976 um pitch over the
  logic and the SRAMs. The M5 straps are the tile's supply pins.
* Engine. Rails and M5 straps over its own rows, and M6 to M9 straps over the
  whole strip. The engine's M6 straps, in VSS and VDD pairs every 10.8 um, cross
  the tiles' M5 straps and connect to them, and one wider M6 pair and one M8
  pair run along the middle of the tiles' M5 pins. M8 and M9 carry power only.
  The M9 straps (1.5 um wide, the rails alternating every 2.5 um) are the
  engine's supply pins.
* Bumps. Each rail's bumps are on a 50 um grid, each a pad of about 16 um over
  three M9 straps of its rail. The drop analysis feeds each of them at five
  points 4 um apart along the pad.

The static drop target of 3% of the supply is shared out between the levels:

.. list-table::
   :header-rows: 1

   * - share
     - limit
     - measured from
   * - tile
     - 1.0%
     - its M5 pins
   * - engine
     - 2.0%
     - the bumps on M9
   * - together
     - 3.0%
     -

Each SRAM counts as 1.2 mW in the analysis.

Clock
-----

``clk`` is the only clock and enters at the engine's north edge. The neighbours
must be synchronous with it and clock their registers at the same insertion
delay as ours, because every port budget counts from the mean clock arrival at
our registers.

The latest register of either level, with the 5% late derate, must be within
595 ps of the ``clk`` port, and the skew across the hierarchy must be at most
100 ps, at SS and FF. The clock pin slew is at most 60 ps. The specification's
Clock section shares these out:

.. list-table::
   :header-rows: 1

   * - share
     - owner
     - budget at SS
   * - ``clk`` port to the latest tile ``clk`` pin
     - engine trunk
     - 290 ps
   * - spread of the eight tile pins
     - engine trunk
     - 15 ps
   * - tile pin to the latest register
     - tile tree
     - 255 ps
   * - spread of the tile's registers
     - tile tree
     - 50 ps
   * - engine registers and stations, mean against the tiles' mean
     - engine tree
     - 0 to 10 ps late at FF, at most 15 ps late at SS
   * - spread of the engine's registers and stations
     - engine tree
     - 50 ps

With these shares the skew is at most 67.5 ps and the latest register 572 ps with
the late derate. The fourth to sixth flat timings measured 568 ps and 83 ps at SS, with the
engine's registers 16 to 22 ps later than the tiles'. The flat timing of
``clean_signoff_first`` measured 547 ps and 85 ps at SS, with the engine's
registers 13 to 20 ps later than the tiles' (mean 480 ps against 460 to 467 ps). Each tile ``clk`` pin saw a
rising edge between 262 and 309 ps after the engine's ``clk`` port at SS and
between 190 and 226 ps at FF (early and late, with derates), inside the window
of 245 to 320 ps and 180 to 240 ps that version 2 allows. The engine delays its own register taps by the tile's
mean latency, which ``sdm_tile_clock_CORNER.txt`` records for each corner.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` period
     - ``scan_en``
   * - ``func``
     - 888 ps
     - 0
   * - ``shift``
     - 10 ns
     - 1

Port budgets
------------

Input and output delays count from the mean clock arrival at the registers of
the level. The engine's pins are driven by, and drive, buffers about the size of
``BUFx4_ASAP7_75t_L`` with 10 fF of load. Every minimum delay is 0.

.. list-table:: Engine budgets in ps
   :header-rows: 1

   * - ports
     - ``func``
     - ``shift``
   * - ``host*``
     - 400
     - 400
   * - ``cmd_*``, ``desc_*``, ``cpl_*``
     - 440
     - 440
   * - ``noc*``
     - 360
     - 360
   * - ``scan_in*``, ``scan_out*``
     - 200
     - 4,000
   * - ``rst_n``
     - asynchronous, at most 888 ps to the first synchronizer stage
     - as in ``func``

The tile's pins are driven by ``BUFx4_ASAP7_75t_L`` and load 4 fF. Version 1 of
the tile's budgets was set at the RTL freeze from the engine's budgets. The first
flat timing of the assembly (run ``flat_timing_first``) showed what each tile pin
sees in its context. The worst of the eight contexts, without the engine's hold
buffers, rounded to 5 ps and widened by 5 ps, became version 2, which the tile
is now built and signed off against. Both versions stay in ``constraints/``.

.. list-table:: Tile budgets in ps, max and min
   :header-rows: 1

   * - tile ports
     - version 1
     - first flat timing, worst context
     - version 2
   * - host inputs
     - 440, 0
     - 443 (tile 7), 4 (tile 3)
     - 450, -5
   * - host outputs
     - 440, 0
     - 520 (tile 3), 63 (tile 7)
     - 565, 55
   * - NoC inputs
     - 400, 0
     - 573 (tile 7), 4 (tile 3)
     - 580, -5
   * - NoC outputs
     - 400, 0
     - 400 (tile 3), 63 (tile 7)
     - 415, 55
   * - control inputs (``tcmd_*``, ``fetch_*``, ``tcpl_*``)
     - 120, 0
     - 366 (tile 6), 14 (tile 7)
     - 375, 5
   * - control outputs
     - 120, 0
     - 58 (tile 7), 11 (tile 2)
     - 90, 5
   * - ``rst_n``
     - 120, 0
     - 225 (tile 4), 61 (tile 3)
     - 335, 55
   * - ``scan_in*`` in ``func``
     - 120, 0
     - 469 (tile 1), 34 (tile 5)
     - 475, 25
   * - ``scan_out*`` in ``func``
     - 120, 0
     - 457 (tile 5), 42 (tile 7)
     - 465, 35
   * - ``scan_in*``, ``scan_out*`` in ``shift``
     - 4,400, 0
     - as in ``func``
     - 4,400, 25 and 35

Where the second flat timing (run ``flat_timing_second``) gave a later maximum
(host outputs, control outputs, ``rst_n``), that figure set version 2. The
reasons for each change are in the specification's Port budgets section.

Scan
----

The engine has 34 scan chains, four in each tile and two in the shared logic.
Bits ``4N`` to ``4N+3`` of ``scan_in`` and ``scan_out`` belong to tile ``N`` and
bits 32 and 33 to the shared logic. Tile chain ``k`` (0 to 3) is engine chain
``4N+k``. Shift runs at 100 MHz with ``scan_en`` high. Every chain inverts,
because the ASAP7 scan flip-flop has only an inverted output. The chains of a
level hold equal counts of flops, within one.

.. list-table::
   :header-rows: 1

   * - chains
     - flops in each
   * - 0 to 31, four in each tile
     - 2,048 or 2,049 (8,194 scan flops, run ``tile_signoff_third``)
   * - 32 and 33, shared logic
     - half of the engine's own flops each (7,828 restitched after the clock
       tree of the engine's rebuild)

Reset
-----

``rst_n`` is asynchronous and active low. It must be held low for at least 8
cycles of a running ``clk``. It passes a two-flop synchronizer and a fan-out
register in the shared logic and a register in each station, so the internal
reset reaches the tile pins 4 cycles after ``rst_n`` falls (5 when the first
synchronizer stage goes metastable), and holds every register in reset for at
least 3 cycles. Reset ends inside the engine 4 to 5 cycles after ``rst_n``
rises, and the engine's first ``ready`` rises at most 6 cycles after that edge.
A tile alone needs ``rst_n`` low for at least 2 cycles.

The host controller, the descriptor source and the NoC must reset their
interface logic in the same period, because the engine drops every transfer in
flight. SRAM contents are not reset.

Estimates
---------

These figures are estimates, and a receiver should keep margin against them:

* Every path into or out of an SRAM. The SRAM views are characterised at the
  typical corner only, so their arcs take a 10% derate either way at every
  corner instead of a slow or fast view.
* The engine's own sign-off timing, which reads each tile as its abstract
  Liberty. The output tables depend on the output load only, and the model has
  one clock-to-output delay for each pin, that of the latest path, so where an
  output is a select of two flops its earliest path is much shorter than the
  model says. The early library of each corner carries the earliest delay, and
  a top must read it for min analysis, or hold at that output is optimistic by
  up to 177 ps at SS. Our engine's flow and its sign-off read the model alone.
  The output arcs are nominal (the view writer reads no derates) and leave the
  top's derates to cover the tile's. The setup and hold checks of the inputs are
  tables over the input's transition, measured with the tile's 5% derates and
  an ideal ``clk`` edge, so a top that sets ``set_timing_derate -cell_check``
  counts the derates twice, and the transition at the ``clk`` pin (55 ps from
  our engine at SS) is not seen. An input or output with a long wire inside the
  tile before its first cell appears as one lumped pin load. Hold at the tile
  pins must therefore be judged by the flat timing. The abstract check below
  measures how far the abstract is from flat timing.
* The tile's clock latency that the engine's taps are balanced to, which is the
  mean of the tile alone from an ideal edge at its ``clk`` pin.
* SS and FF parasitics, which are the one nominal RC corner of the platform.
* The engine's drop with the tiles, in which every tile draws the power of the
  tile's own sign-off run.

Abstract check
--------------

``make abstract-check`` times the engine's paths into and out of every tile at SS
and FF in ``func``, once with the tile's Liberty and its early library and once
flat with the tile's netlist and SPEF stitched into the engine's. Both views count
port delays from the same reference register. For every tile pin the worst setup
and hold slack of the paths through it is compared, and each port class (host,
NoC, control, scan, reset) reports its largest difference in the context where it
is worst. A class fails beyond 10 ps, which is just above the 8 ps hold
uncertainty, the margin that a hold path closed against the abstract is sure to
keep. ``make abstract-check-rejects`` shows that the fast Liberty read at SS
fails.

.. list-table::
   :header-rows: 1

   * - class
     - largest difference at SS (setup, hold)
     - largest difference at FF (setup, hold)
   * - host
     - +1.1 ps (``u_tile_2/host_wdat_data[18]``), +1.8 ps (``u_tile_4/host_rdat_data[32]``)
     - +1.9 ps, +1.9 ps
   * - NoC
     - +0.9 ps (``u_tile_2/noc_out_data[71]``), +3.1 ps (``u_tile_0/noc_in_data[109]``)
     - +1.9 ps, +2.0 ps
   * - control
     - +1.0 ps, +3.5 ps (``u_tile_7/fetch_rsp_valid``)
     - +1.9 ps, +2.0 ps
   * - scan
     - +2.2 ps, +2.0 ps
     - +2.0 ps, +1.4 ps
   * - reset
     - +0.7 ps, +1.2 ps
     - +1.9 ps, -0.9 ps

A positive difference is slack that the abstract shows and the flat tile does not.
These are the figures of ``make abstract-check`` on the hand-off folder of
``clean_signoff_sixth``, whose views were written by ``make handoff`` from that
run's final tile. Every class passes at both corners, and the mean of every class
is within 1.7 ps.

Three causes were found on the way. The first views had one scalar setup and
hold value at each input, so they saw neither the engine's transition at a tile
input nor the tile's own derates, and were optimistic by up to 52 ps for setup
and 125 ps at ``scan_in`` (run ``abstract_input_tables``). Long wires between a
pin and its first or last cell inside the tile were reduced to a lumped pin
load, until the flow placed each port buffer at its pin (``tile_port_buffers``).
The tile's own ``set_load 4 [all_outputs]`` was added by the view writer to
every point of every output's load table, which put the outputs 12.8 ps late at
SS and 6.5 ps at FF, and the views are now written without it. The check also
reads each pin's slack as a property, which counted the clock reconvergence
pessimism removal twice at ``u_tile_4/fetch_req_valid`` (26 ps), so the removal
is off in both views, where it would give both the same credit.

An engine closed against the older model missed hold by up to 10 ps at FF at the
stations in the flat timing (``flat_timing_fourth``). Our engine flow therefore
repairs hold from the tile's outputs with an early derate of 0.85 on the tile's
arcs in place of 0.95, which left +4 ps at the stations in
``flat_timing_fifth``. That derate was set before the output load was taken out
of the views and has not been revisited. A top built against this abstract still
needs the flat timing for its hold at the tile pins.

On the routed tile under a stand-in top the check already failed every class on
hold at outputs, by up to 259 ps on ``noc_out``, from the one clock-to-output
arc a pin described under Estimates, and by about 20 ps on inputs.

Status
------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - sign-off of both levels
     - ``make signoff`` from a clean clone of commit 4129e02 (run
       ``clean_signoff_sixth``): SIGNOFF PASS of ``sdm_tile`` (setup +5.1 ps,
       hold +5.3 ps, clock pin slew 43.4 ps) and of ``sdm_engine`` on that tile
       (setup +11.1 ps, hold +4.8 ps, clock pin slew 39.2 ps, ``levels``
       passed), each after the threshold-swap ECO step, and every own check
       passed. ``signoff run --release`` of both levels on that build gave
       SIGNOFF PASS (run ``release_1_0``)
   * - hand-off folder (``manifest.csv``)
     - built for both levels from the final databases of ``clean_signoff_sixth``
       by ``make handoff`` (29 files, commit 4129e02)
   * - flat timing, setup at SS and hold at FF, both modes
     - passes in every context, mode and corner (run ``clean_signoff_sixth``:
       setup +27 ps in the tiles and +11 ps at the top at SS, hold +4 ps in the
       tiles and at the top at FF, no net without parasitics or partly
       annotated). The miss of ``clean_signoff_fifth`` (hold -4 ps at
       ``noc_data[70]``) was closed by the engine's repair of every input with
       10 ps more hold (run ``flat_input_hold``)
   * - clock insertion and skew through the hierarchy
     - latest insertion 554 ps at SS and 400 ps at FF (limit 595), skew 86 ps at
       SS and 74 ps at FF (run ``clean_signoff_sixth``)
   * - static drop, tile
     - 0.37% VSS, 0.34% VDD from the M5 pins (run ``clean_signoff_sixth``)
   * - static drop, engine
     - 1.48% VSS, 1.21% VDD with the tiles' power (run ``clean_signoff_sixth``),
       limit 2.0%; 1.85% for the two levels together
   * - abstract against flat timing
     - every class passes at SS and FF, the largest difference 3.5 ps at SS
       (control hold) and 2.0 ps at FF, with ``make abstract-check`` on the
       hand-off folder of ``clean_signoff_sixth``; ``make
       abstract-check-rejects`` failed the fast Liberty read at SS, as it must
   * - open items
     - none: ``signoff/pending`` is empty
