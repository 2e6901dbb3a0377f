Runs
====

Each row is one run of the flow. Slack and TNS are setup at the slow corner
with estimated parasitics and ideal clocks unless the stage says otherwise.
Overflow and DRC are only known from global and detailed routing, which no run
has reached yet.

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
