Sixth whole sign-off run of the tile: the smaller clock tree
============================================================

Tile run 14 took the placement of run 13 (``tile_signoff_fifth``), whose stages
are unchanged, and ran the clock tree to GDS at 8 threads in a snapshot of
commit f73fac7: BUFx12f below a BUFx24 root, no dummy loads, and ``scan_en``
repaired with buffers of at most x8 (``tile_cts_buffers``, trial T4a, which this
run repeated line for line at the tree). The first detailed route was killed by
the kernel for memory (19 GB, beside the engine's route of 20 GB and its
sign-off) and was run again from global routing. The killed run had stood at the same
8 markers in the same pass. It reached 0 markers in 54 minutes, through 8 markers
in the guide and stubborn passes.

The threshold-swap ECO step had little to do::

    ECO before swaps: setup 14.4 ps (TNS 0.0) at SS, hold 1.7 ps (TNS 0.0) at FF
    ECO after 1 swaps: setup 14.4 ps (TNS 0.0) at SS, hold 5.0 ps (TNS 0.0) at FF

Sign-off
--------

``signoff run signoff/sdm_tile.toml -j 8 --record`` in the snapshot:
**SIGNOFF PASS**, 27 checks passed. The lock check read N/A there and passed in
the checkout (``--only lock``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile_signoff_fifth``
     - this run
   * - setup, SS
     - +5.6 ps
     - +13.1 ps (``noc_in_data[25]`` to its pin register)
   * - hold, FF
     - +5.5 ps
     - +5.3 ps (``fetch_rsp_data[85]`` to its pin register)
   * - pins over the slew limit
     - 0 (worst 291 ps)
     - 0 (worst 282 ps)
   * - clock pin slew, TT (limit 60 ps)
     - 38.0 ps
     - 39.0 ps
   * - port skew, SS (limit 44.4 ps)
     - 33.8 ps
     - 26.9 ps
   * - static drop, VSS and VDD (limit 1%)
     - 0.40%, 0.39%
     - 0.41%, 0.38%
   * - power, workload at TT
     - 48.8 mW
     - 45.8 mW
   * - cell area (SRAMs aside)
     - 6,868 um2
     - 6,642 um2
   * - hold buffers in the final layout
     - 2,385
     - 1,874
   * - mean clock latency, SS / TT / FF (views)
     - 194.6 / 162.2 / 146.3 ps
     - 186.8 / 154.0 / 137.9 ps
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Own checks on this layout
-------------------------

* ``tile-final-floorplan-check``: utilization 55.6% of the core at the final
  layout, inside 53 +- 3% (56.7% in run 13); chains of 2,057 flops; pass.
* SLVT share 18.2% of the tile's cells (limit 28%): pass.
* Scan shift through the four chains of this run's sign-off netlist: pass.

Not run here: the four-state check (the RTL is unchanged), the flat timing and
the abstract check, because no engine has been built on this tile's views yet.
The engine and the flat timing that pass (``engine_signoff_seventh``,
``flat_timing_sixth``) hold the tile of run 13, and ``runs/signoff.csv`` keeps
that pair's figures. The tile's mean latency fell by 8 ps, so the engine's taps
must be balanced again: an engine built on these views from synthesis (run 20)
was started and had not reached global routing when this record was written.
