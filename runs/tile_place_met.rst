Tile placement meets the period
===============================

``make tile-place`` on commit 221f447 (``NUM_WALKERS`` = 1, the tile fixes from
the benches), slow corner, estimated parasitics, ideal clocks, scan flops and
clock gates in, 5% derates and 27 ps of uncertainty, before any timing repair.

::

    worst slack max 10.17
    tns max 0.00
    Design area 10979 um^2 52% utilization.

Synthesis gave 40,205 cells. No endpoint fails setup. The worst path now runs
from the block tracker's ``end_pending`` to the sequencer's span read pointer.

The command-done registers that set the worst slack in
``tile_place_one_walker`` (-61 ps) are no longer fed from ``host_wdat_ready``
and ``noc_out_ready`` in the same cycle, and the sequencer's queue head was
shortened, both in the fixes of commit 221f447.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - utilization
     - worst setup slack (ps)
     - TNS (ps)
   * - ``tile_place_one_walker``
     - 41,552
     - 52%
     - -61
     - -1,980
   * - ``tile_place_met`` (221f447)
     - 40,205
     - 52%
     - +10
     - 0

The README picture is from this run.
