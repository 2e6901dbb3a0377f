Runs
====

Each row is one run of the flow. Slack and TNS are setup at the slow corner
with estimated parasitics and ideal clocks unless the stage says otherwise.
Overflow is global routing's, DRC the router's markers. ``signoff.csv`` holds the
figures of each whole sign-off run, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, cells and SRAMs)
   * - ``tile_place_serial_crc``
     - tile
     - detailed placement
     - -852
     - -14,321
     - not run
     - not run
     - not run
     - 11,679
   * - ``engine_gpl``
     - engine
     - global placement
     - -440 (placer's estimate)
     - not read
     - not run
     - not run
     - not run
     - 191,792
   * - ``tile_place_balanced_crc``
     - tile
     - detailed placement
     - -82
     - -8,625
     - not run
     - not run
     - not run
     - not read
   * - ``tile_place_one_walker``
     - tile
     - detailed placement
     - -61
     - -1,980
     - not run
     - not run
     - not run
     - 11,188
   * - ``tile_cts_hold_buffers``
     - tile
     - clock tree, stopped in hold repair (RSZ-0060)
     - not read
     - not read
     - -25 (scan input, after 8,972 buffers)
     - not run
     - not run
     - not read
   * - ``tile_place_met`` (221f447)
     - tile
     - detailed placement
     - +10
     - 0
     - not run
     - not run
     - not run
     - 10,979
   * - ``engine_gpl`` second run (221f447 tile views)
     - engine
     - global placement
     - -456 (scan ports); -24 functional
     - -2,149
     - not run
     - not run
     - not run
     - 179,960
   * - ``tile_place_restaged`` (c1fb8f3)
     - tile
     - detailed placement
     - +52
     - 0
     - not run
     - not run
     - not run
     - 11,009
   * - ``tile_cts_chains_by_arrival`` (1ba1440)
     - tile
     - clock tree and repair
     - +6 (propagated clocks)
     - 0
     - met with a 10 ps margin, 3,672 hold buffers
     - not run
     - not run
     - not read
   * - ``tile_grt_reorder_channel``, side by side (1ba1440)
     - tile
     - global routing, stopped
     - not read
     - not read
     - not read
     - 7,901 after 25 iterations
     - not run
     - not read
   * - ``tile_grt_reorder_channel``, stacked (2c1c4fa)
     - tile
     - global routing and repair
     - +0.7 (global-route parasitics)
     - 0
     - met with a 10 ps margin, 3,350 hold buffers
     - 0
     - not run
     - not read
   * - ``tile_signoff_first`` (2c1c4fa)
     - tile
     - GDS and whole sign-off run
     - -29 (sign-off, extracted)
     - -29
     - -9 SS, -17 TT, -20 FF
     - 0
     - 1
     - 11,744 (6,657 cells, 5,087 SRAMs)
   * - ``engine_taps`` (2c1c4fa)
     - engine
     - clock tree, repair and global routing
     - -51 (scan_out in func, before the 200 ps budget)
     - -65 (7 endpoints)
     - met with a 10 ps margin, 3,141 hold buffers
     - 0
     - not run
     - not read
   * - ``flat_timing_first`` (f36712d layouts)
     - engine with eight tiles, flat
     - flat timing, SS and FF, both modes
     - -345 top, -54 worst tile (SS, extracted)
     - not read
     - -25 top, -7 worst tile (FF)
     - 0
     - 0 (engine), 1 (tile)
     - not read
   * - ``tile_eco_route_attempt`` (2d4dc71 layout)
     - tile
     - ECO repair and detailed route, stopped
     - -39.9 (flow's own extraction)
     - not read
     - +2.1 before the ECO
     - not run
     - 699,103 at 30% of the first pass
     - not read
   * - ``tile_signoff_second`` (1b4f91e)
     - tile
     - GDS and whole sign-off run
     - -6 (sign-off, extracted)
     - -6
     - -1 TT, -5 FF
     - 0
     - 0
     - 11,844 (6,756 cells, 5,087 SRAMs)
   * - ``engine_signoff_second`` (655462b)
     - engine
     - GDS and whole sign-off run
     - -78 (sign-off, extracted); -94 at global route
     - not read
     - -13 TT, -36 FF
     - 0
     - 1
     - 180,642 (5,583 cells, 175,059 tiles)
   * - ``flat_timing_second`` (second layouts)
     - engine with eight tiles, flat
     - flat timing, SS and FF, both modes
     - -79 top, -45 worst tile (SS, extracted)
     - not read
     - -36 top, -19 worst tile (FF)
     - 0
     - 1 (engine), 0 (tile)
     - not read
   * - ``tile_grt_banks_back_to_back`` (4befabe)
     - tile
     - global routing and repair
     - -113 after repair (flow's figure)
     - not read
     - -32.5 after repair
     - 0
     - not run
     - not read
   * - ``tile_grt_output_select``, one pointer flop (4befabe)
     - tile
     - detailed routing
     - -5.6 at global routing (host outputs); +19.1 routed (extracted, SS)
     - -57 at global routing
     - -11.5 routed (FF, one port input)
     - 0
     - 0
     - not read
   * - ``tile_grt_output_select``, pointer copies (d65d1c9)
     - tile
     - global routing, stopped in detailed routing
     - -8.0 at global routing (host outputs)
     - -171
     - not read
     - 0
     - not run
     - not read
   * - ``engine_grt_crossings`` (placed-tile views)
     - engine
     - global routing and repair
     - +5.7 (global-route parasitics)
     - 0
     - +4.3 FF
     - 0
     - not run
     - not read
   * - ``tile_signoff_third`` (9822bda)
     - tile
     - GDS and whole sign-off run
     - +8.6 (sign-off, extracted)
     - 0
     - -4.0 FF (84 endpoints)
     - 0
     - 0
     - 11,753 (6,666 cells, 5,087 SRAMs)
   * - ``engine_signoff_third`` (9822bda)
     - engine
     - GDS and whole sign-off run
     - +11.0 (sign-off, extracted)
     - 0
     - -21.8 FF (394 endpoints at tile pins)
     - 0
     - 0 (``drc`` passes)
     - not read
   * - ``flat_timing_third`` (third layouts)
     - engine with eight tiles, flat
     - flat timing, SS and FF
     - -7 top, +9 worst tile (SS, extracted)
     - not read
     - -5 top, -22 worst tile (FF)
     - 0
     - 0 (engine), 0 (tile)
     - not read
   * - ``tile_signoff_fourth`` (9822bda, new clock tree)
     - tile
     - GDS and whole sign-off run
     - +9.7 (sign-off, extracted)
     - 0
     - -0.06 FF (1 endpoint)
     - 0
     - 0
     - 11,780 (6,693 cells, 5,087 SRAMs)
   * - ``engine_signoff_fourth`` (df67d52, third tile)
     - engine
     - GDS and whole sign-off run
     - +28.0 (sign-off, extracted)
     - 0
     - -15.2 FF (31 endpoints at the descriptor port)
     - 0
     - 0
     - not read
   * - ``tile_eco_route_third`` (ECO step, third and fourth tiles)
     - tile
     - repair and incremental route, stopped in detailed routing
     - +9.55 before (own extraction)
     - 0
     - +0.10 before (own extraction)
     - 0
     - 618 and 845 markers when DRT-1231 stopped it
     - not read
   * - ``tile_signoff_fifth`` (00bc2f9, slew margin, threshold-swap ECO)
     - tile
     - GDS, ECO and whole sign-off run, SIGNOFF PASS
     - +5.6 (sign-off, extracted; -9.7 before the ECO)
     - 0
     - +5.5 FF (-5.6 on 4 endpoints before the ECO)
     - 0
     - 0
     - 11,956 (6,868 cells, 5,088 SRAMs)
   * - ``engine_signoff_fifth`` (engine run 16 on the fifth tile, threshold-swap ECO)
     - engine
     - GDS, ECO and whole sign-off run, SIGNOFF PASS
     - +12.7 (sign-off, extracted; -24.4 on global routes, -6.4 before the ECO)
     - 0
     - +4.6 FF (-3.8 before the ECO)
     - 0
     - 0
     - 5,941 (own cells)
   * - ``flat_timing_fourth`` (engine run 16 and ``tile_signoff_fifth``)
     - engine with eight tiles
     - flat timing, SS and FF, both modes
     - +9 (tiles), +29 (top), SS ``func``
     - 0
     - -91 SS ``shift`` (top ``SE`` pins), -10 FF (stations)
     - not run
     - not run
     - not read
   * - ``engine_signoff_sixth`` (engine run 17, global routing onwards, threshold-swap ECO)
     - engine
     - GDS, ECO and whole sign-off run, SIGNOFF PASS
     - +19.9 (sign-off, extracted; +7.8 on global routes, +21.8 before the ECO)
     - 0
     - +3.6 FF
     - 0
     - 0
     - 5,985 (own cells)
   * - ``flat_timing_fifth`` (engine run 17 and ``tile_signoff_fifth``)
     - engine with eight tiles
     - flat timing, SS and FF, both modes
     - +9 (tiles), +37 (top), SS ``func``
     - 0
     - -3.5 FF, both modes (one top scan link); SS passes
     - not run
     - not run
     - not read
   * - ``engine_eco_hold_ports`` (ECO on the routed engine of ``engine_signoff_sixth``)
     - engine
     - hold repair to 10 ps and incremental routing; stopped in detailed routing (DRT-1231)
     - +21.8 (before the ECO)
     - 0
     - +3.6 before; 59 hold buffers inserted
     - not run
     - 462 after the second pass
     - not read
   * - ``tile_cts_buffers`` (four clock tree trials from the placement of tile run 13)
     - tile
     - global routing
     - +1.9 (T4a, kept)
     - 0
     - not read
     - 0
     - not run
     - 55.6% of the core at the final placement (56.7% before)
   * - ``engine_signoff_seventh`` (engine run 19, global routing onwards, input hold margin, threshold-swap ECO)
     - engine
     - GDS, ECO and whole sign-off run, SIGNOFF PASS
     - +19.7 (sign-off, extracted; +10.0 on global routes, +22.2 before the ECO)
     - 0
     - +3.6 FF (-4.6 before the ECO)
     - 0
     - 0
     - 5,999 (own cells)
   * - ``flat_timing_sixth`` (engine run 19 and ``tile_signoff_fifth``)
     - engine with eight tiles
     - flat timing, SS and FF, both modes, PASS
     - +9 (tiles), +37 (top), SS ``func``
     - 0
     - +2 FF ``shift`` (``u_tile_4``), +4 FF (top and stations)
     - not run
     - not run
     - not read
   * - ``tile_signoff_sixth`` (tile run 14, clock tree to GDS on the placement of run 13, threshold-swap ECO)
     - tile
     - GDS, ECO and whole sign-off run, SIGNOFF PASS
     - +13.1 (sign-off, extracted; +14.4 before the ECO)
     - 0
     - +5.3 FF (+1.7 before the ECO)
     - 0
     - 0
     - 11,730 (6,642 cells, 5,088 SRAMs); 55.6% of the core with the tap cells (floorplan check)
   * - ``clean_signoff_first`` (``make signoff`` from a clean clone of commit 1c4a8f8, tile)
     - tile
     - GDS, ECO and whole sign-off run, SIGNOFF PASS
     - +10.5 (sign-off, extracted; +1.9 on global routes, +10.5 before the ECO)
     - 0
     - +4.4 FF (-0.8 before the ECO)
     - 0
     - 0
     - 11,730 (6,642 cells, 5,088 SRAMs); 55.6% of the core with the tap cells (floorplan check)
   * - ``clean_signoff_first`` (engine, on that tile)
     - engine
     - GDS, ECO and whole sign-off run, SIGNOFF PASS
     - +15.6 (sign-off, extracted; +0.7 on global routes, +16.9 before the ECO)
     - 0
     - +2.3 FF (-0.6 on global routes, -7.2 before the ECO)
     - 0
     - 0
     - 6,040 (own cells)
   * - ``clean_signoff_first`` (flat timing of that pair)
     - engine with eight tiles
     - flat timing, SS and FF, both modes; FAIL at FF ``shift``
     - +9 (tiles), +31 (top), SS ``func``
     - 0
     - -6.2 FF ``shift`` (``u_tile_4``), -3 (top); +1 and +2 FF ``func``
     - not run
     - not run
     - not read
   * - ``flat_timing_shift_reference`` (that pair, shift SDCs choosing the reference before the case)
     - engine with eight tiles
     - flat timing, SS and FF, ``shift``; PASS
     - +1,927 (tiles), +342 (top), SS ``shift``
     - 0
     - +1 FF ``shift`` (``u_tile_4``), +2 (top)
     - not run
     - not run
     - not read
   * - ``tile_port_buffers`` (port buffers at the pins, 4 and 6 threads)
     - tile
     - GDS, ECO, sign-off timing only
     - +10.6 (sign-off timing; +0.3 on global routes)
     - 0
     - +0.7 FF (-5.8 before the ECO)
     - 0
     - 0
     - 55.4% of the core with the tap cells (floorplan check)
   * - ``tile_port_buffers`` (engine on that tile and its views, 4 threads)
     - engine
     - global routing with repairs
     - -6.2 (TNS -33.9)
     - -33.9
     - -8.9 FF (TNS -303.5)
     - 0
     - not run
     - not read
   * - ``clean_signoff_second`` (``make signoff`` from a clean clone of commit 15c392b, tile)
     - tile
     - GDS, ECO and whole sign-off run, SIGNOFF PASS
     - +8.8 (sign-off, extracted; +1.9 on global routes, +10.7 before the ECO)
     - 0
     - +5.4 FF (+1.1 before the ECO)
     - 0
     - 0
     - 55.6% of the core with the tap cells (floorplan check)
   * - ``clean_signoff_second`` (engine, on that tile)
     - engine
     - GDS, ECO and whole sign-off run, SIGNOFF FAIL (clock slew 61.8 ps at TT)
     - +16.3 (sign-off, extracted; +0.1 on global routes)
     - 0
     - +4.7 FF (-1.3 on global routes, -3.7 before the ECO)
     - 0
     - 1 (sign-off DRC passed)
     - 5,985 (own cells)
   * - ``clean_signoff_second`` (flat timing of that pair)
     - engine with eight tiles
     - flat timing, SS and FF, both modes; PASS
     - +6 (tiles), +31 (top), SS ``func``
     - 0
     - +1 FF (``u_tile_4``), 0.0 (top, FF ``shift``)
     - not run
     - not run
     - not read
   * - ``engine_grt_hold_two_passes`` (engine on the tile of ``tile_port_buffers``, second hold repair to 5 ps, 6 threads)
     - engine
     - global routing with repairs
     - -6.2 (TNS -33.9)
     - -33.9
     - +4.8 FF
     - not read
     - not run
     - not read
   * - ``engine_grt_hold_two_passes`` (the same with wide leaves in the shared column, 4 threads)
     - engine
     - global routing with repairs
     - -6.2 (TNS -33.9)
     - -33.9
     - +4.9 FF
     - 0
     - not run
     - not read
   * - ``clean_signoff_third`` (tile built at commit 67b3911, ``make signoff`` from commit c5825c0, tile)
     - tile
     - GDS, ECO and whole sign-off run, SIGNOFF FAIL (hold -0.1 ps at FF)
     - +8.7 (sign-off, extracted; +6.5 before the ECO)
     - 0
     - -0.1 FF (-1.6 before the ECO, +10.1 on global routes at that endpoint)
     - 0
     - 0
     - not measured (own checks not run)
   * - ``clean_signoff_third`` (engine, on that tile, wide column leaves)
     - engine
     - detailed routing, stopped in its fourth pass
     - -3.3 (TNS -12.9) on global routes
     - -12.9
     - +0.1 FF on global routes
     - 0
     - 10,249 after the third pass (7,496 rect-only)
     - not read
   * - ``clean_signoff_third`` (engine, the same global routes with the wide rule taken off the leaves)
     - engine
     - detailed routing, 0 markers; finish step not read
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - ``tile_input_hold`` (trial from the clock tree of ``clean_signoff_third``, commit 113a9d2, 6 threads)
     - tile
     - GDS, ECO and sign-off, SIGNOFF FAIL only on the stale pending hold row
     - +10.4 (sign-off, extracted)
     - 0
     - +4.9 FF (-2.9 before the ECO)
     - 0
     - 0
     - 11,698 (55.47%)
   * - ``abstract_output_load`` (engine at commit b9710e5 on the views of the ``tile_input_hold`` tile, 6 threads)
     - engine
     - global routing with repairs
     - -9.4 (hook's reference), +1.2 (reference chosen on that database)
     - -67.1 (hook's reference)
     - +0.3 FF
     - 0
     - not run
     - not read
   * - ``clean_signoff_fourth`` (``make signoff`` of commit 84ab2f7, tile)
     - tile
     - GDS, ECO and whole sign-off run, SIGNOFF FAIL only on the stale pending hold row
     - +8.8 (sign-off, extracted)
     - 0
     - +2.2 FF (-4.0 before the ECO)
     - 0
     - 0
     - 11,675 (55.36%)
   * - ``clean_signoff_fourth`` (engine, on that tile)
     - engine
     - GDS, ECO and whole sign-off run, SIGNOFF FAIL on the stale pending slew row and ``levels``; flat timing fails hold at FF by 4 ps
     - +7.9 (sign-off, extracted; +3.9 before the ECO)
     - 0
     - +3.8 FF (-5.0 before the ECO)
     - 0
     - 0
     - 181,037 (79.4%)
   * - ``command_handoff`` (tile trial at commit a9cc6aa, 8 threads)
     - tile
     - global routing with repairs
     - +0.3 (hook's figure)
     - 0
     - +5.6 FF (hook's reference)
     - 0
     - not run
     - 11,763 (55.4%)
   * - ``flat_input_hold`` (tile trial from the clock tree of ``command_handoff``, input hold margin 20 ps, 8 threads)
     - tile
     - global routing with repairs, not adopted
     - +0.1 (hook's figure)
     - 0
     - +10.0 FF (hook's reference)
     - 0
     - not run
     - 11,794 (55.6%)
   * - ``clean_signoff_fifth`` (``make signoff`` of commit 050776c, tile)
     - tile
     - GDS, ECO and whole sign-off run, SIGNOFF PASS
     - +10.9 (sign-off, extracted)
     - 0
     - +5.0 FF (-2.9 before the ECO)
     - 0
     - 0
     - 11,783 (55.5%)
   * - ``clean_signoff_fifth`` (engine, on that tile)
     - engine
     - GDS, ECO and whole sign-off run, SIGNOFF PASS; flat timing fails hold at FF by 4 ps
     - +8.7 (sign-off, extracted; +3.3 before the ECO)
     - 0
     - +4.0 FF (-5.4 before the ECO)
     - 0
     - 0
     - 180,909 (79.2%)
   * - ``clean_signoff_sixth`` (``make signoff`` of commit 4129e02, tile)
     - tile
     - GDS, ECO and whole sign-off run, SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +5.1 (sign-off, extracted; +24.7 inside)
     - 0
     - +5.3 FF (+2.7 before the ECO)
     - 0
     - 0
     - 11,764 (55.4%)
   * - ``clean_signoff_sixth`` (engine, on that tile)
     - engine
     - GDS, ECO and whole sign-off run, SIGNOFF PASS; flat timing passes; ``--release`` SIGNOFF PASS
     - +11.1 (sign-off, extracted; +11.1 before the ECO)
     - 0
     - +4.8 FF (-4.8 before the ECO)
     - 0
     - 0
     - 181,348 (79.4%)
   * - ``engine_channel_grid`` (engine floorplan on the placed tile's views, commit 527da9c)
     - engine
     - floorplan
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - ``clean_signoff_seventh`` (``make signoff`` of commit beb6332, tile)
     - tile
     - GDS, ECO and whole sign-off run, SIGNOFF PASS
     - +6.8 (sign-off, extracted; +20.3 at the outputs)
     - 0
     - +6.8 FF (+3.4 before the ECO)
     - 0
     - 0
     - 55.4% of the core
   * - ``clean_signoff_seventh`` (engine, on that tile)
     - engine
     - global routing; stopped in detailed routing
     - -11.0 (global routes)
     - -86.7
     - 0.0 FF (global routes)
     - not read
     - not run
     - not read
   * - ``clean_signoff_eighth`` (``make signoff`` of commit b3e66a8, tile)
     - tile
     - GDS, ECO and whole sign-off run, SIGNOFF PASS
     - +12.1 (sign-off, extracted; +21.3 at the outputs)
     - 0
     - +7.7 FF (+3.0 before the ECO)
     - 0
     - 0
     - 11,756 (55.4%)
   * - ``clean_signoff_ninth`` (``make signoff`` of commit aa6c3a2, tile)
     - tile
     - GDS, ECO and whole sign-off run, SIGNOFF PASS
     - +8.8 (sign-off, extracted; +25.1 at the outputs; -3.7 before the ECO)
     - 0
     - +5.6 FF (+4.3 before the ECO)
     - 0
     - 0
     - 11,831 (55.8%)
   * - ``clean_signoff_ninth`` (engine on that tile, stopped in detailed routing)
     - engine
     - global routing
     - -9.9 (host3_wdat_ready into u_tile_3)
     - -88.8
     - +0.3 FF
     - 0
     - not run
     - not read
   * - ``clean_signoff_tenth`` (``make signoff`` of commit 54da47e, tile, ended in detailed routing)
     - tile
     - global routing
     - +2.8
     - 0
     - +10.0 FF
     - 0
     - not run
     - not read
   * - ``clean_signoff_eleventh`` (``make signoff`` of commit c4b2ce4, tile, stopped at its views)
     - tile
     - ECO step after detailed routing
     - +16.6
     - 0
     - +5.0 FF
     - 0 at global routing
     - 0
     - 11,877
   * - ``clean_signoff_twelfth`` (``make signoff`` of commit 898b718, tile signed off with two fails)
     - tile
     - sign-off (FAIL: one pin over the slew limit, die area over its limit)
     - +5.2
     - 0
     - +5.0 FF
     - 0
     - 0
     - 11,922
   * - ``clean_signoff_thirteenth`` (``make signoff`` of commit 1421292, ended by a machine stop)
     - tile
     - global routing, ended
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - ``clean_signoff_fourteenth`` (``make signoff`` of commit 91e86ef, tile)
     - tile
     - sign-off (FAIL: one pin over the slew limit)
     - +15.2 (sign-off, extracted)
     - 0
     - +5.8 FF
     - 0
     - 0
     - 11,811 (55.6%)
   * - ``clean_signoff_fourteenth`` (engine on that tile)
     - engine
     - detailed routing (11,398 violations after the first pass); the run ended with its machine, no later result
     - -2.9 (global routes, host4_wreq_ready into u_tile_4)
     - -11.1
     - +0.1 FF (global routes)
     - 0
     - not read
     - not read
   * - ``tile_port_buffers_strong`` (``make tile-closed`` of commit 3e2f4fd)
     - tile
     - ECO step after detailed routing
     - +5.8
     - 0
     - +5.1 FF
     - 0
     - 0
     - not read (55.6% at global routing)
   * - ``clean_signoff_fifteenth`` (``make tile-closed`` of commit 85fc0c5, then ``tile-eco-slew`` of ea990dd)
     - tile
     - ECO step after detailed routing (19 pins over the slew limit); routed ECO stopped on DRT-1231
     - +7.4
     - 0
     - +5.0 FF
     - 0
     - 0
     - not read
   * - ``clean_signoff_fifteenth`` (``make signoff`` of commit a62e008, fanout limit 64, same build)
     - tile
     - sign-off (FAIL: 532 pins over the slew limit); routed ECO stopped on DRT-1231
     - +6.6 (sign-off, extracted)
     - 0
     - +5.0 FF
     - 0
     - 0
     - 6,712 cells (not read with SRAMs)
   * - ``clean_signoff_fifteenth`` (engine on the tile of a62e008)
     - engine
     - global routing, stopped in the hold repair
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - ``clean_signoff_sixteenth`` (tile of commit 7b492f2, heavy nets split)
     - tile
     - detailed routing (0 violations); routed database lost before it was read
     - +4.2 (global routing)
     - 0
     - +10.0 FF
     - 0
     - 0
     - not read
   * - ``clean_signoff_sixteenth`` (tile of commit 5b5ac9f)
     - tile
     - global routing (utilization 56.03%, over 56)
     - +4.4
     - 0
     - +10.0 FF
     - 0
     - not run
     - 11,895
   * - ``clean_signoff_sixteenth`` (tile of commit af0281c, kit's hold buffers)
     - tile
     - global routing
     - +0.4
     - 0
     - +10.0 FF
     - 0
     - not run
     - 11,847
