Tile clock tree and scan enable buffers, for utilization
=======================================================

Tile run 13 (``tile_signoff_fifth``) filled 56.7% of its core at the final
placement, outside the 53 +- 3% that the floorplan check allows. We counted the
instances that each stage added, by name, in the databases of that run
(``3_place``, ``4_cts``, ``5_1_grt``). The placement held 52.4%, and the clock
tree stage alone added 783 um2 (3.7 points of the 21,231 um2 core)::

    place->cts new 4217 783.0 um2
        clock tree buffers        BUFx24      821   359.1 um2
        hold                      BUFx2      2312   168.5 um2
        load_slew (all scan_en)   BUFx16f     348   111.6 um2
        clkload (dummy loads)     inverters   ...    ~55 um2

Every one of the 942 tree buffers at global routing was a BUFx24 (411 um2,
1.9% of the core), on every level of the 97 gated trees, although the buffer
list also offered BUFx12f and BUFx16f. The slew repair after the tree gave the
one net ``scan_en`` 348 BUFx16f, a net that switches at 100 MHz.

Trials
------

Each trial took the placement of run 13 through the clock tree stage and global
routing, in its own snapshot of commit fe7469f with the change below, at 4
threads. In all four, ``scan_en`` was repaired with the x10, x12, x16 and x24
buffers barred (``REPAIR_DESIGN_DONT_USE``).

* T2: ``-buf_list {BUFx12f}`` with the BUFx24 root.
* T3: BUFx12f as the root as well.
* T4a: as T2, and ``-dont_use_dummy_load``.
* T4b: as T4a, and ``-tree_buf BUFx16f``.

Areas are instances by name at global routing (um2). The latest register is
the clock balance's last line at SS, whose budget in the tile is 260 ps
(specification, Clock). Slack is the flow's setup slack after global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - T2
     - T3
     - T4a
     - T4b
   * - utilization, final placement
     - 56.7%
     - 55.9%
     - 55.1%
     - 55.6%
     - 55.6%
   * - tree buffers
     - 942, 411.2
     - 948, 345.5
     - 948, 248.8
     - 943, 344.2
     - 943, 360.4
   * - dummy loads
     - 476, 63.8
     - 476, 63.4
     - 476, 63.4
     - 0
     - 0
   * - slew and wire repair
     - 539, 162.7
     - 542, 97.7
     - 472, 74.8
     - 530, 93.3
     - 549, 97.3
   * - hold buffers
     - 2,385, 173.9
     - 1,900, 138.5
     - 1,685, 122.8
     - 1,874, 136.6
     - 1,842, 134.3
   * - registers after the gate balance (SS)
     - 212.5 to 261.7 ps
     - 205.2 to 259.9 ps
     - 213.2 to 277.0 ps
     - 202.2 to 257.5 ps
     - 200.6 to 253.0 ps
   * - setup slack after global routing
     - -0.4 ps
     - +0.2 ps
     - +0.03 ps
     - +1.9 ps
     - +0.8 ps

With a BUFx12f root (T3) the upper levels of the large gated trees became slow.
Their branches reached 273 ps after the balance, the latest register 277 ps,
beyond the 260 ps budget, and the balance found only 7 gates to delay. The BUFx16f
trunk of T4b saved no area over T4a. We kept T4a (commit f73fac7), and tile run 14
repeats it at the flow's 8 threads and takes it to GDS.

Reproduction of run 13
----------------------

A ``make signoff`` from a clean clone of commit fe7469f, at the flow's 8
threads, was stopped once this change was made, in the tile's sign-off. Up to
global routing it repeated run 13 line for line (224 buffers at placement, 2,312
hold buffers at the tree, 144 buffers and 4 hold buffers at global routing). The
detailed route did not: it ended at 0 markers as run 13 did, but through other
counts (6 before the last pass against 11), and the threshold swaps then gave::

    ECO before swaps: setup -10.5 ps (TNS -10.5) at SS, hold -4.9 ps (TNS -8.9) at FF
    ECO after 29 swaps: setup 9.4 ps (TNS 0.0) at SS, hold 5.5 ps (TNS 0.0) at FF

against -8.4 and -5.6 ps before and 22 swaps in run 13. The seventeen sign-off
checks that ended before the stop passed (design, bench, size, structure,
placement, crossings, coverage, grid, equiv, lvs, electrical, parasitics,
corners, slack, power, routing, macros). The two databases at global routing held the same instances at the same places
and gave the same route guides, byte for byte. Only the order of the instances in
the database differed (the tap cells come in another order), and we have not
shown whether that, or the router's threads, makes the difference.
