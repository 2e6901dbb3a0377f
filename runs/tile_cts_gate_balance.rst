Tile clock tree: clock gates balanced against the free branches
===============================================================

The second whole sign-off run of the tile (``tile_signoff_second``) gave a clock
skew of 67 ps, and the first flat timing found the latest register of the whole
engine inside a tile. The specification's clock budget gives the tile 50 ps of
register spread. We read the arrival of every register clock pin on that run's
routed tile at SS (midway between early and late, with the run's SPEF): the
registers spread from 189 to 254 ps. The earliest were the gated branches of the
read request skid (``u_host_req/u_read_skid``, about 630 registers from 190 to
210 ps), and the latest gated branches of the sequencer and ungated leaves near
the reorder banks (about 250 ps). The tree builder balances a clock gate's
subtree against the free branches only coarsely.

``clock_tree_synthesis -balance_levels`` is obsolete in this OpenROAD
(``[WARNING CTS-0132]``) and changed nothing. We then wrote
``flow/sdm_tile/clock_balance.tcl``, which runs after the tree and the SRAM clock
buffers: every gate whose registers arrive more than 10 ps
(``GATE_BALANCE_TOLERANCE``) before the mean of the free registers gets
``BUFx4_ASAP7_75t_SL`` delay buffers ahead of its clock pin, in two rounds on
placement parasitics. A first version also moved late gates one level up the
tree, which loaded the upper levels and made the free leaves 11 ps later, so
late branches are left alone.

Judged at the tree on the placement of run 7 (placement parasitics, clock wires
on M5), and then in run 8 from synthesis:

.. list-table::
   :header-rows: 1

   * - run
     - register spread
     - mean
     - latest
     - delay buffers
   * - run 7 placement, stock tree
     - 62.8 ps
     - 226.8 ps
     - 260 ps
     - 0
   * - same, gates moved up and delayed
     - 41.8 ps
     - 236.2 ps
     - 260.1 ps
     - 54, and 16 gates moved
   * - same, early gates delayed only
     - 33.5 ps
     - 245.2 ps
     - 260.1 ps
     - 110
   * - run 8 (version 2 constraints, new RTL)
     - 45.1 ps
     -
     -
     - 72

The tool's own line in run 8::

    Clock: 8154 registers, 2233 on free branches at a mean of 243.5 ps, spread 64.9 ps
    Clock: 72 delay buffers ahead of gates, spread 45.1 ps

Routed figures come from the sign-off run of run 8. Not judged here: the FF
corner and the routed spread, which is usually wider than the placement estimate
(67 ps routed against about 63 ps estimated in run 7).
