Tile global routing: the reorder pin channel
=============================================

The first global routes of the tile, after the clock tree of
``tile_cts_chains_by_arrival``. The router kept adding rounds of extra
iterations and we stopped it in the third round::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_datapath\/u_sequencer\/_4587_

The congestion report after 25 iterations summed to 7,901 overflow (6,685
horizontal), all of it between x = 60 and 120 um and y = 100 and 200 um, that is
over and beside the reorder banks. Many gcells there had a horizontal capacity of
0::

    violation type: Horizontal congestion
        srcs: net:u_datapath/u_reorder/bank_write_data\[72\] net:u_datapath/u_reorder/bank_write_data\[75\]
        comment: capacity:0 usage:2 overflow:2

Diagnosis. An SRAM blocks M1 to M4, and M5 runs vertically, so no horizontal
wire crosses a bank. Bank 1's 400 pins faced the 12 um channel between the banks,
and every one of its wires had to leave at the channel's ends. The pair also
stood flush with the north edge, under the host read data pins. Spreading the
placement (density 0.50 instead of 0.62) did not help: 8,800 overflow after ten
iterations, in the same place.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - result
   * - first route
     - side by side, pair flush north
     - stopped, 7,901 overflow after 25 iterations
   * - density 0.50
     - the same
     - stopped, 8,800 after 10 iterations
   * - channels
     - side by side, 8 um channel above the pair, 12 um below, pin lanes
     - GRT-0116, 783 overflow, over bank 0 and west of it
   * - stacked
     - banks one above the other on the east edge, context table beside bank 1
     - GRT-0116, 63 overflow, NoC pins under the context table
   * - stacked, NoC pins west of the table
     - the same
     - see the run table

Fix. The banks stand one above the other on the east edge, both facing the
logic (design review D3). The context table moves to the south edge beside bank
1, with a 12 um channel between them, and host and NoC pins stay off the edges
that SRAMs touch. Two hard placement blockages in the channels failed the
legalizer's row check (taps inside them), so every channel blockage is soft.
