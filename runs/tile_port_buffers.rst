Tile with its port buffers at the pins
======================================

A trial of the tile with one change to the flow: after global placement, each
buffer that ``buffer_ports`` put on a port net is moved to the core edge beside
its pin, and detailed placement then legalizes it (``flow/sdm_tile/post_gpl.tcl``).
The tile was built from synthesis to its views, with the ECO step, in a clone of
commit 15c392b with that change and the input tables of ``abstract_input_tables``,
at 4 threads to global routing and 6 in detailed routing (8 in the ECO step),
beside the ``make signoff`` of ``clean_signoff_second``. Figures of
``clean_signoff_first`` (8 threads) stand beside it, so small differences also
carry the thread count.

**The abstract's inputs now agree with the flat tile within 4.5 ps at SS. The
tile meets setup and hold at sign-off timing, hold with 0.7 ps to spare.**

Cause
-----

In the final tile of ``clean_signoff_first`` the port buffers stood 21.2 um from
their pins on average, 198 of 1,250 ports more than 40 um away and the furthest
152.7 um (``noc_in_data[90]``), because global placement pulls a buffer towards
its loads. The wire between pin and buffer is then driven from the top. The
tile's timing model sees it only as a lumped pin load, and every input that the
abstract check still found more than 10 ps off after the input tables had a pin
capacitance above 10 fF (``abstract_input_tables``). Moving the buffers in a copy
of that run's placed tile and legalizing them gave a mean distance of 2.1 um,
with the largest move 17.6 um and 2% more wire length; only the scan ports, which
have no port buffer at that stage, stayed far from their first flop.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean_signoff_first``
     - port buffers at the pins
   * - hold buffers after the tree and at global routing
     - 2,419 and 1
     - 621 and 205
   * - global routing: overflow, wire length
     - 0, 450,139 um
     - 0, 433,523 um
   * - setup at global routing (SS, estimated)
     - +1.9 ps
     - +0.3 ps
   * - detailed routing markers
     - 0
     - 0
   * - ECO step, before and after
     - setup +10.5, hold -0.8 to +5.1 ps (6 swaps)
     - setup +9.7, hold -5.8 to +0.8 ps (51 swaps)
   * - sign-off timing (``--only timing``)
     - setup +10.5, hold +4.4 ps
     - setup +10.6, hold +0.7 ps, PASS
   * - hold buffers in the final layout
     - 1,874
     - 1,614
   * - utilization at the final placement
     - 55.6%
     - 55.4%

The placed check and the floorplan check of the global placement passed, as did
the floorplan check of the final placement. Hold before the ECO step was 5 ps
worse, at NoC data registers whose port buffer now stands at the pin
(``input550`` to ``u_datapath/u_stream_if/noc_data[72]``), and the threshold swaps
took it only to +0.8 ps against their 5 ps target.

Abstract check
--------------

``make handoff`` of this tile with the engine of ``clean_signoff_first`` (same tile
pins), then ``make abstract-check``. Largest difference of a class, abstract less
flat, setup and hold:

.. list-table::
   :header-rows: 1

   * - class
     - SS, tile of ``clean_signoff_first``
     - SS, this tile
     - FF, this tile
   * - host
     - -11.4, +11.3 ps (outputs)
     - -12.8, +11.4 ps (outputs); inputs +0.5, +2.2 ps
     - -7.2, +7.4 ps (PASS)
   * - NoC
     - -26.3, +20.4 ps
     - -12.4, +11.5 ps (outputs); inputs +0.6, +3.1 ps
     - -6.9, +7.1 ps (PASS)
   * - control
     - -41.1, +24.7 ps
     - -12.1, +10.5 ps (outputs); inputs -1.4, +4.5 ps
     - -7.2, +7.1 ps (PASS)
   * - scan
     - -7.9, +8.3 ps (PASS)
     - -8.6, +8.1 ps (PASS)
     - -4.8, +5.4 ps (PASS)
   * - reset
     - +0.6, +1.2 ps (PASS)
     - -17.0 (``u_tile_3``), +1.3 ps
     - -10.1 (``u_tile_3``), -0.7 ps

What is left is the outputs at SS, where the abstract shows every tile's outputs
later than flat by 9.0 ps on average in setup and 8.1 ps in hold (12.8 ps at
most), the same in all eight contexts, and the reset pin of ``u_tile_3`` alone,
which the other seven contexts meet within 1.3 ps. Neither was diagnosed further.

Engine on this tile to global routing
-------------------------------------

The engine was then built on this tile's views (input tables included) from
synthesis to global routing at 4 threads, against engine run ``clean_signoff_first``
at 8. It does not close there:

.. list-table::
   :header-rows: 1

   * - figure at the end of global routing
     - ``clean_signoff_first``
     - this tile and its views
   * - setup, SS
     - +0.7 ps
     - -6.2 ps (TNS -33.9), ``host7_wreq_ready`` to ``u_tile_7/host_wreq_ready``
   * - hold, FF
     - -0.6 ps (TNS -1.4)
     - -8.9 ps (TNS -303.5), ``u_fetch_arb/fetch_rsp_data`` inputs
   * - hold buffers inserted
     - 812
     - 769
   * - wire length
     - 907,169 um
     - 905,294 um

The setup miss is a top port to a tile pin, which the new input tables make
the engine see with the tile's derates and the input's transition; with the old
views the same class already failed by 7.8 ps on the routed engine once the new
tables were read (``abstract_input_tables``). The hold miss is at the top's own
input registers, which the engine repairs with 10 ps more than their budget,
and where the repair stopped at -11.3 ps before recovering to -8.9 ps. The top's
register taps came out up to 14 ps later against the tiles than in
``clean_signoff_first`` (``gates_u_fetch_arb_0`` +45.3 ps at SS against +32.7 ps),
which would explain more hold at those inputs; it was not diagnosed further.
The ECO step of that run repaired 7.2 ps of hold with 269 swaps.

Not run
-------

No whole sign-off of this tile (DRC, LVS, power, IR, gatesim and the rest), no
flat timing, and no engine routed on it. The flow change goes into the next
``make signoff``, whose engine must first close the two misses above.
