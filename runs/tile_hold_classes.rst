Tile hold buffers by class
==========================

The second whole sign-off run of the tile (``tile_signoff_second``) carried
3,888 hold buffers from the repair after the clock tree and 597 from the repair
after global routing, and its routed utilization was 56.2% against the 53% that
the outline is sized for. Four changes of the flow act on hold since then: the
version 2 port budgets, whose minimum delays follow the top's (specification,
Port budgets), scan chains stitched again by clock arrival in 20 ps bins, early
clock gate branches delayed to the free registers' mean, and a hold margin of
5 ps instead of 15 ps. We sorted the hold buffers of two tile runs that led up to the
third sign-off run into classes at each stage, so that what is left can be put
down to a cause. Pass A (commit 4befabe, every one of these changes) ran to a
routed layout with no router violation. The RTL change of d65d1c9 (a read-pointer
copy for every 16 output bits, stream valids and readies low in the first reset
cycle) then started pass B from synthesis, which was stopped during detailed
routing at 01:11 UTC, so no final database of either pass exists.

Classes
-------

``make -f flow/checks.mk hold-classes HOLD_ODB=...`` runs
``flow/hold_classes.tcl`` on a database, one thread. A hold buffer is a cell
named ``holdN`` that the resizer marked as a timing cell. The script traces each
buffer's fan-out to register, clock gate and SRAM input pins and output ports,
and its fan-in to register and SRAM outputs and input ports, and stops after 400
cells. A buffer takes the first class whose rule holds:

.. list-table::
   :header-rows: 1

   * - class
     - rule
   * - scan links
     - more than half of the pins that it reaches are scan inputs (SI)
   * - ports
     - a port other than ``clk`` starts or ends a path through it
   * - macro pins
     - an SRAM pin starts or ends a path through it
   * - clock-gate leaves
     - its launch and capture registers hang behind different clock gates (the
       free tree counts as one), or it reaches a gate's enable
   * - register to register
     - launch and capture registers all behind one gate or all on the free tree
   * - other
     - no register on one side

The engine adds a class of top links between top-level blocks
(``HOLD_TOP_LINKS=1``). The script fails on a missing database, on a database
without hold buffers and when most buffers fit no class.
``make -f flow/checks.mk hold-classes-rejects`` shows the first two on a missing
file and on the placed tile::

    Hold: no database at '/work/main/build/hold_classes/missing.odb'
    Hold: no hold buffer in build/hold_classes/3_place.odb, utilization 52.1%: ...

Each class was checked against the timing. We read the worst minimum-delay path
through every buffer with OpenSTA at the fast corner, placement parasitics and
the flow's M5 clock wire, and classed the buffer again from that path's
startpoint, endpoint and clock gates. The two agree in pass A for 1,657 of 1,661
buffers after the tree and 2,212 of 2,218 after global routing, and in pass B for
all 1,740 and all 2,121. The six others in pass A are
buffers of the reorder queue and the tile control that feed a scan input and,
through a NAND gate, a functional pin (an SRAM ``wd_in`` or a flop's D). The
rule then gives macro pin or gate leaf, while the worst path ends at SI. We
also read the paths of 57 sampled buffers of pass A by hand (``report_checks -path_delay
min -through``), with full clock paths for the 21 gate, scan and SRAM ones. In
every one the startpoint, endpoint and clock gates were those that the class
names, for example ``u_tile_ctrl/command_data[173]`` on the free leaf
``clkbuf_leaf_8_clk_regs`` into ``arrival_data[1][173]`` behind the gate
``u_tile_ctrl/_7438_``.

Counts
------

The second run's split into classes was not measured, so only its totals stand
in its column. "Tree" counts the buffers after the clock tree and its repair,
"GRT" those added by the repair at global routing.

.. list-table:: Hold buffers
   :header-rows: 1

   * - class
     - second run
     - A, tree
     - A, GRT
     - A, routed
     - B, tree
     - B, GRT
     - B, total
   * - scan links
     - not measured
     - 234
     - 55
     - 289
     - 210
     - 59
     - 269
   * - ports
     - not measured
     - 1,151
     - 362
     - 1,513
     - 1,270
     - 155
     - 1,425
   * - macro pins
     - not measured
     - 41
     - 9
     - 50
     - 79
     - 0
     - 79
   * - clock-gate leaves
     - not measured
     - 235
     - 131
     - 366
     - 181
     - 167
     - 348
   * - register to register, other
     - not measured
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - total
     - 3,888 + 597 = 4,485
     - 1,661
     - 557
     - 2,218
     - 1,740
     - 381
     - 2,121

The flow's own lines agree, in pass A::

    [INFO RSZ-0046] Found 820 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1661 hold buffers.
    ...
    [INFO RSZ-0046] Found 505 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 557 hold buffers.

and in pass B (850 and 334 endpoints, 1,740 and 381 buffers). No buffer of the
tree was removed at global routing, and detailed routing of pass A added only
fill and decap cells.

Utilization
-----------

Standard cells with taps and clock and repair buffers, plus the SRAMs
(5,087 um2), over the core of 21,231 um2:

.. list-table::
   :header-rows: 1

   * - stage
     - second run
     - pass A
     - pass B
   * - placement
     - not recorded
     - 52.1% (5,965 um2 of cells)
     - 52.3% (6,013 um2)
   * - after the tree and its repair
     - not recorded
     - 55.4% (6,673 um2)
     - 55.6% (6,716 um2)
   * - final placement, after the repair at global routing
     - not recorded
     - 55.6% (6,713 um2)
     - 55.7% (6,746 um2)
   * - routed
     - 56.2%
     - 55.6% (fill and decap left out)
     - not routed

The hold buffers are all ``BUFx2_ASAP7_75t_R`` and take 162 um2 in pass A,
0.8% of the core. The cells grew by 748 um2 (3.5 points) from placement to the
final placement: 441 um2 of clock tree and gate delay buffers, 162 um2 of hold
buffers, 105 um2 of slew repair after the tree (335 buffers on 6 nets) and
36 um2 of the tree's dummy loads. Pass B grew by 733 um2 in the same proportions
(429, 155, 106 and 38 um2). The clock tree, not hold, takes most of the growth.

Causes
------

Figures are from pass A. Pass B splits the same way.

* Ports (68%). Every input is registered at the pin, and version 2 lets the tile
  repair hold on its side of every pin. An input arrives at its minimum delay
  after the reference register's clock, and the pin register captures later,
  with the 8 ps hold uncertainty and about 6 ps of library hold on top. For
  ``host_rdat_data[33]`` at the fast corner the reference clock arrives at
  185 ps, the pin register's at 205 ps, so with the budget of -5 ps the path
  needs about 39 ps between port and D, and takes the input buffer and three
  hold buffers. Host read data takes 564 buffers (4.4 a bit), descriptor fetch
  data 422, command data 322 and NoC data 141. Version 2 raised the control,
  reset and scan minimums from 0 ps to 5, 55 and 25 ps and lowered host and NoC
  to -5 ps.
* Clock-gate leaves (17%). Delaying early gate branches moved those up to the
  free registers, but late branches are left alone. 175 of the 366 buffers sit
  in the tile control: 82 from the free ``command_data`` flops to
  ``arrival_data`` behind gate ``_7438_``, 84 from ``arrival_data`` to
  ``table_wdata`` behind gate ``_7439_`` and 9 from ``command_data`` to
  ``table_wdata``. In the paths we read, the capturing branch clocked about
  40 ps after the launching one at the fast corner. In pass B the tile control
  holds 190 of 348.
* Scan links (13%). The chains by arrival run through each clock group in
  turn, and 282 of the 289 buffers sit on links from one group to the next
  behind a different gate (or between a gate and the free tree).
* Macro pins (2%). Only bank 0 of the reorder buffer, on ``wd_in`` against the
  SRAM's 50 ps hold. The other four SRAMs need none. Of the four changes only
  the margin acts here.

The lower margin acts on every class. How much of the drop from 4,485 to about
2,200 each change gave was not measured, since the second run has no split.

What is left
------------

* A final database. Pass A's routed layout stands in for it here, and
  pass B has none.
* The port class is the largest and is set by the budgets and the pin registers'
  leaves. ``DONT_USE_CELLS`` excludes every ``*xp*`` cell and with them the
  platform's ``HB`` hold buffers, so the resizer builds each delay from ``BUFx2``
  cells of about 12 ps. Neither a hold cell nor an earlier leaf for the pin
  registers was tried.
* Late gate branches of the tile control.
* The check of the classes used the fast corner and placement parasitics, while
  the flow repairs at both corners and with global-route parasitics after
  routing, so slacks from that check are not the flow's. The engine's top-link
  class has not been run.
