Tile placement after the restaging of the datapath
==================================================

The tile flow to detailed placement on the RTL of commit c1fb8f3, slow corner,
estimated parasitics, ideal clocks, before timing repair.

::

    worst slack max 52.18
    tns max 0.00
    Design area 11009 um^2 52% utilization.

Synthesis gave 40,717 cells. The commit fixed a fault found by the bench (a host
read's tag could be reused while the read was still returning) and restaged the
paths that were close in ``tile_place_met``: command done now comes from a
register of the accepted end, the reorder's write data and row selects hang on
registers and its skid is a ring, the sequencer has a head and a spare register,
and the block tracker keeps block ends as pre-added sums.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - worst setup slack (ps)
     - TNS (ps)
   * - ``tile_place_met`` (221f447)
     - 40,205
     - +10
     - 0
   * - ``tile_place_restaged`` (c1fb8f3)
     - 40,717
     - +52
     - 0

The README picture is still from ``tile_place_met``.
