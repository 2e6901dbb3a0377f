Fifteenth make signoff from a clean checkout
============================================

A fresh clone of commit 85fc0c5 (the RTL of 6b6672d, with BUFx6f on input
port buffers whose loads lie over 100 um away) ran ``make tile-closed`` at 8
threads from 03:50 UTC, to see the tile's slew on the routed database before
the engine was spent on it. The clone was then moved on twice, and the same
build folder continued, as below. No other layout shared the machine.

First tile, commit 85fc0c5
--------------------------

Placement gave BUFx6f to 194 port buffers, global routing setup 0.0 ps and
hold +10.0 ps at FF, and detailed routing 0 violations in seven passes (15,422,
1,996, 1,425, 21, 2, 2, 0) in 45 minutes with a peak of 18.9 GB. The swap step
gave::

    ECO before swaps: setup 7.4 ps (TNS 0.0) at SS, hold 0.7 ps (TNS 0.0) at FF
    ECO: u_datapath/u_reorder/place5363 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL, slew at u_datapath/u_reorder/_10665_/A1 330.1 -> 327.4 ps
    ECO after 7 swaps: setup 7.4 ps (TNS 0.0) at SS, hold 5.0 ps (TNS 0.0) at FF
    ECO: 19 pins over their slew limit

The 19 pins are loads of the same net as in ``tile_port_buffers_strong``
(``u_datapath/u_reorder/net5361``, 110 gate inputs on one BUFx10), at 321.9
to 330.7 ps against 320. The clone moved to commit ea990dd, whose
``tile-closed`` adds ``tile-eco-slew``: the routed ECO of ``flow/eco_route.tcl``
without leaf splits, where pins stay over the slew limit after the swaps. Its
repair inserted one buffer in that net and one hold buffer, and its detailed
route stopped in the second pass::

    ECO: 4 nets to route again, 2 wires removed
    [ERROR DRT-1231] Pin u_datapath/u_sequencer/records_fetched\[5\]$_SDFFE_PP1P_/SI does not have access point

The register's net was not among the four.

Second tile, commit a62e008
---------------------------

We took the cause to be the estimate on dense nets: of the 36 nets of more
than 64 loads only this one failed, but its routed slew was about 1.5 times the
global route's estimate. Commit a62e008 set a fanout limit of 64 for the repair
at global routing. The clone moved to that commit, the tile's results from
global routing on were removed, and ``make signoff`` was started at 05:55. The
pull also brought the sequencer's span queue of eight (80434cb), so the tile
was built again from synthesis (42,509 cells against 41,561).

Global routing's repair split 70 nets with 87 buffers (+0.1% area), and gave
setup +0.1 ps and hold +10.0 ps at FF. Detailed routing reached 0 violations
in seven passes in 65 minutes. Then::

    ECO before swaps: setup -3.5 ps (TNS -7.7) at SS, hold 4.5 ps (TNS 0.0) at FF
    ECO: u_tile_ctrl/fanout7950 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, slew at u_tile_ctrl/_6327_/B 374.7 -> 323.7 ps
    ECO after 41 swaps: setup 6.6 ps (TNS 0.0) at SS, hold 5.0 ps (TNS 0.0) at FF
    ECO: 532 pins over their slew limit

Many of the new fanout buffers are BUFx2, and their routed loads came out far
over the limit, so the limit made the slew worse. ``tile-eco-slew`` inserted 56
buffers in 27 nets and stopped again, in the second pass of its detailed route
(1,053 and 446 violations), on DRT-1231 at
``u_tile_ctrl/table_wdata[174]$_DFFE_PP_/SI``. The tile's sign-off, which
``make signoff`` runs on whatever the flow left, read the database after the
swaps::

    FAIL  electrical   7 of 13 items passed, 228 s
            fail slew/func/SS: 532 pins over; worst u_datapath/u_block_track/_2949_/A1 0.4276 ns (at most 0.32)
    SIGNOFF FAIL sdm_tile (not signed off): 26 passed; failed: electrical

Its other figures: setup +6.6 ps at SS, hold +5.0 ps at FF, clock pin slew
33.9 ps at TT, clock skew 76 ps, port skew 41.6 ps, IR drop 0.37%, 45.8 mW,
die 21,882 um2. The engine's flow was started on the views of that tile and
was stopped at 09:31 in global routing, in the hold repair of its hook after
40 minutes of the first one, since its tile had failed and the machine was
needed free; the engine was not signed off, and neither the channel check nor
the flat timing was run.

.. list-table::
   :header-rows: 1

   * - tile
     - slew misses after the swaps
     - setup / hold after the swaps
     - routed ECO
   * - ``clean_signoff_fourteenth`` (91e86ef)
     - 1 (noc_in pin register, 346.8 ps)
     - +15.2 / +5.8 ps
     - not run
   * - ``tile_port_buffers_strong`` (3e2f4fd)
     - 23 (one reorder net, up to 338 ps)
     - +5.8 / +5.1 ps
     - stopped at 451 violations, for memory
   * - this run, 85fc0c5
     - 19 (the same net, up to 330.7 ps)
     - +7.4 / +5.0 ps
     - DRT-1231
   * - this run, a62e008 (fanout limit 64)
     - 532 (up to 427.6 ps)
     - +6.6 / +5.0 ps
     - DRT-1231

Commit b40fdcd takes the fanout limit out again, and acfa747 takes the routed
ECO out of ``tile-closed``. What remains to try: repair with a wire estimate
that matches the routed slew of dense nets (the global route's parasitics
scaled, or a larger slew margin on nets of many loads only), and for the routed
ECO, the wires of every net destroyed with the guides kept, which the kit's
notes report to avoid DRT-1231.
