Tile clock tree: SRAMs on the register tree, chains by arrival
==============================================================

The clock tree step of the tile, after ``tile_cts_hold_buffers`` had stopped in
hold repair. We changed the tree and the chains in four steps and measured each
on the same placed database (commit 1ba1440 and its parents), slow corner,
estimated parasitics.

Tree. With the SRAM clock pins still on the net, the tree builder put the SRAMs
and the 96 clock gates on one macro tree and the free registers on another::

    [INFO CTS-0011]  Clock net "clk" for macros has 109 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2229 sinks.

The SRAM clock pins now leave the net before the tree is built and join the
register tree afterwards, each by a BUFx12f of its own fed two levels above the
nearest leaf. The gates keep their place on the macro tree, which is how the
tool balances gated branches. The gates were swapped for ICGx4 SLVT cells and
the tree built from SLVT buffers with the M5 wire estimate. Latest register
arrival from the clk port (with the port's driving cell):

.. list-table::
   :header-rows: 1

   * - tree
     - latest register (ps)
     - register spread (ps)
   * - stock buffer list (LVT), clock gates ICGx1 RVT
     - 436
     - 81
   * - SLVT buffers, ICGx4 SLVT
     - 356
     - 96
   * - the same, leaf clusters of 30 within 80 um
     - 328
     - 68

The last is the committed setting. The tile's mean register latency from an
ideal edge at its clk pin is 232 ps at the slow corner (written by the view step
from the tree before routing), within the 260 ps of the plan.

Chains. Chains stitched by location cross between branches of the tree at nearly
every link. After the tree is built they are now stitched again: flops are
grouped by the clock net that reaches them, groups are taken in 20 ps bins of
falling arrival, in a meander inside a bin, and each group by nearest neighbour.

.. list-table::
   :header-rows: 1

   * - chains
     - hold buffers
     - total HPWL (mm)
     - HPWL of nets with a scan input (mm)
   * - by location (placement stitch)
     - 8,267
     - 309
     - 46
   * - by arrival, one sequence
     - 3,672
     - 349
     - 85
   * - by arrival, 20 ps bins
     - 4,002
     - 314
     - 57
   * - by arrival, 40 ps bins
     - 4,050
     - 313
     - 57

Most remaining hold buffers sit on the pin registers of the host, NoC and
command ports and on SRAM inputs, which the 0 ps minimum port delays and the
SRAMs' 50 ps hold times call for. Setup after the tree and repair was +6 ps (a
clock gate's enable).

The stock metrics report after the tree stalled for more than ten minutes on
this design and was switched off (``SKIP_REPORT_METRICS``). The sign-off run
reports timing instead.
