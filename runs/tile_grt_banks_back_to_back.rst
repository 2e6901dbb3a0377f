Tile global routing: reorder banks back to back
================================================

The stacked floorplan of design review D3 stands the two reorder banks one above
the other on the east edge. We tried one other arrangement of the banks and
judged it at global routing against the stacked floorplan. Both were built from
the same synthesis database (identical checksum), the same settings and the same
pin positions. The stacked tile was built with 8 threads and the trial with 3.
Synthesis ran on the working tree before commit d65d1c9, and the netlist already
contains the ``desc_offer`` ports of commit 4befabe.

Arrangement
-----------

The banks stand back to back in the tile's interior, with no gap between their
backs. Bank 0 is R0 with its pins facing west and bank 1 is mirrored (MY) with
its pins facing east. This leaves 28 um of logic between bank 1's pins and the
east edge. The pair is centred vertically in the space above the context table,
which moves to the south-east corner. The prefetch buffers keep their place on
the west edge.

.. list-table::
   :header-rows: 1

   * - SRAM
     - orientation
     - x (um)
     - y (um)
     - pins face
   * - ``u_datapath/u_reorder/u_bank_0``
     - R0
     - 54.76 to 71.48
     - 75.60 to 159.60
     - west
   * - ``u_datapath/u_reorder/u_bank_1``
     - MY
     - 71.48 to 88.20
     - 75.60 to 159.60
     - east
   * - ``u_datapath/u_ctx_table/u_sram``
     - R0
     - 82.96 to 116.21
     - 1.10 to 47.90
     - west
   * - ``u_desc_buf/u_sram_0``, ``u_sram_1``
     - MY
     - 1.08 to 17.80
     - 71.71 to 115.97
     - east

Each bank has 267 signal pins and the context table 521, all on M4. A 4 um soft
blockage runs along each of these three pin faces as an escape lane. The core
stays at 115.128 x 184.41 um and every pin row keeps the position it has in the
stacked floorplan, so the tile's abstract does not change. We compared the 1,255
pin shapes of both floorplans and found them identical.

The layout was planned around the reorder buffer. Each bank has a queue of its
own (``queue[0]``, ``queue[1]``, two 136-bit entries), which can stand at that
bank's face. Two groups of wires are shared by both banks: the arriving beat,
which feeds both queues and both write multiplexers, and the read data of both
banks towards the skid. Those wires must pass the pair at its ends, because an
SRAM blocks M1 to M4 and M5 runs only vertically.

The picture shows the trial after detailed placement
(``doc/images/sdm_tile_banks_back_to_back.png``).

.. image:: ../doc/images/sdm_tile_banks_back_to_back.png

Results
-------

Global routing converged without overflow, after nine extra iterations instead
of three::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 9/30
    Total          1807062        673421           37.27%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 468260 um

Timing did not close. Before repair at global routing the worst endpoint was bank
1's write data::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -122.211 |    -1798.0 |    -2328.7 |     78 | u_datapath/u_reorder/u_bank_1/wd_in[14]

Setup repair reached +0.035 ps. Hold repair then stopped short at the bank 0
queue and the stage ended with a negative setup slack::

        final |       1 |      27 |            0 |    +0.3% | -32.539 | -161.596 | u_datapath/u_reorder/queue[0][6]$_DFFE_PP_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0009] Clock clk slack -113.199

We then routed the finished database of each tile again and timed it at both
corners with global-route parasitics. This run gave setup -57.0 ps (TNS -758.4 ps)
at ``u_bank_1/wd_in[25]`` in the trial and -0.5 ps (TNS -1.1 ps) at
``host_rreq_tag[7]`` in the stacked tile. The worst hold at FF was -24.2 ps at
``queue[0][7]`` (scan input) in the trial and -8.8 ps at
``u_stream_if/noc_data[58]`` in the stacked tile. The second route moves the
slacks noticeably (the trial's setup from -113.2 to -57.0 ps, the stacked tile's
hold from +5.0 to -8.8 ps), so the verdict rests on the flow's own figures. Both
sets favour the stacked tile.

Diagnosis
---------

Routing capacity was sufficient. M4 usage rose from 19.9% to 29.1%, and every
gcell stayed within capacity. The shared wires are the cause. The placer put
the skid below the pair (399 of its 512 registers) and the queues at their faces
or above the pair (114 of bank 0's 272 queue registers and 84 of bank 1's stood
above it). The bank 0 read data therefore runs around the bottom of the pair to
the skid. In the worst setup path the write control is computed on bank 0's
side (x = 46.9 um) and drives bank 1's write multiplexer at its face
(x = 92.8 um), around an end of the pair. That stage takes 218 ps::

     6   53.5  914.7 v place4697/Y (BUFx2_ASAP7_75t_L)
     1  218.0 1132.6 v u_datapath/u_reorder/_11365_/Y (OA21x2_ASAP7_75t_SL)
          1.2 1133.8 v u_datapath/u_reorder/u_bank_1/wd_in[25] (fakeram_256x128)

The clock tree also had to reach registers on both sides of the pair and above
it. The register spread at the tree grew from 66.2 to 89.5 ps::

    Clock: 8154 registers, 2287 on free branches at a mean of 254.2 ps, spread 89.5 ps
    Clock: 88 delay buffers ahead of gates, spread 65.4 ps

In the worst hold path the skid register is clocked at 197.8 ps and the bank 0
queue register at 335.1 ps (FF), so 137 ps of skew must be filled with delay on
the queue's inputs. The hold repair's table counts 286 buffers at iteration 460
and then restarts its count, and the stage reports 27 inserted. We did not
trace which setup paths limited the repair.

No overflow occurred, so no correction was made.

Comparison
----------

Figures are from the flow's own logs of each stage unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - stacked
     - back to back
   * - overflow after global routing
     - 0 (3 extra iterations)
     - 0 (9 extra iterations)
   * - global route wire length (um)
     - 431,170
     - 468,260
   * - M4 / M5 usage
     - 19.9% / 27.2%
     - 29.1% / 30.6%
   * - placement HPWL after detailed placement (um)
     - 278,370
     - 287,292
   * - register spread at the tree, before and after gate balancing (ps)
     - 66.2, 53.4
     - 89.5, 65.4
   * - setup WNS / endpoint TNS at SS before repair (ps)
     - -34.4 / -1,056.5
     - -122.2 / -2,328.7
   * - setup slack at the end of the stage (FLW-0009, ps)
     - +0.5
     - -113.2
   * - setup WNS / TNS at SS, routed again (ps)
     - -0.5 / -1.1
     - -57.0 / -758.4
   * - hold after repair (ps)
     - +5.0, met with the 5 ps margin
     - -32.5, TNS -161.6
   * - hold WNS at FF, routed again (ps)
     - -8.8
     - -24.2
   * - hold buffers inserted at the tree and at global routing
     - 1,661 and 557
     - 1,984 and 27 (RSZ-0032)
   * - hold buffers in the global-route database
     - 1,888
     - 1,907

Verdict
-------

We keep the stacked floorplan. Both arrangements route without overflow, and
the banks back to back remove the closed pin channel of the side-by-side trials.
However, they split the reorder buffer across the pair. The result is 8.6% more
wire, a wider clock spread, and setup and hold failures at bank 1's write data
and bank 0's queue that the repair could not resolve.

Not checked
-----------

- Detailed routing, DRC, extraction and the whole sign-off run of the trial.
- The floorplan check in CI was not run. It describes the stacked floorplan
  (banks R0, flush with the east edge) and does not apply to this arrangement.
- Supply connectivity and IR drop. The supply stage inserted the SRAM grid on
  both banks without warnings, and nothing further was checked.
- The effect of the thread count (8 against 3) on the placement and routes,
  which was not separated from the effect of the floorplan.
- Other positions of the pair (height, east room) and placement regions for the
  bank queues. Each would be a trial of its own.
