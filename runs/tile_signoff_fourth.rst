Fourth whole sign-off run of the tile: a new clock tree
=======================================================

The RTL and placement of ``tile_signoff_third`` (commit 9822bda), rebuilt from
the clock tree on with the tree described in the specification's Clock section,
8 threads, then ``signoff run signoff/sdm_tile.toml -j 6 --record`` (15 minutes)
in an export of commit 1eeaba8, whose RTL and benches are those of 9822bda plus
one bench phase. The lock check reads N/A there, since an export has no locked
limits beside it.

A first build of this run left the five SRAM clock pins unconnected: the new
balance script no longer sourced the SRAM hookup, which the old one had done on
its first line. Every check but equivalence would have passed it, with the SRAM
paths untimed. Equivalence failed on the five ``clk`` inputs, the run was
rebuilt from the tree, and ``sram_clock.tcl`` now stops the flow if any SRAM
is left without a clock.

What changed in the tree
------------------------

The tree builder now runs without latency balancing (``-no_insertion_delay``)
and with clusters of 50 um instead of 80 um. After it, the clock gates leave the
leaves of the register tree for a feed of their own from the root (six regional
buffers, and one for the 18 gates whose subtrees are slowest), and gates that
still come early get delay buffers ahead of them. From the flow's log on
placement estimates, SS, with the SDC's driving cell::

    Clock: after the tree, free registers at a mean of 197.7 ps, gated branches 246.9 to 318.9 ps, registers 181.6 to 329.7 ps
    Clock: gates on a feed of 6 regions, 18 direct, free registers at a mean of 208.1 ps, gated branches 190.2 to 238.1 ps, registers 189.8 to 245.1 ps
    Clock: 1 delay buffers ahead of gates, free registers at a mean of 208.1 ps, gated branches 201.7 to 238.1 ps, registers 192.0 to 245.1 ps

The third run's tree, by the same measure, had its registers at up to 325 ps,
after the tree builder's 28 delay buffers and 87 more ahead of gates.

Flow
----

* Clock tree: 1,902 hold buffers after the tree at a margin of 10 ps.
* Global routing: 0 overflow, 436,800 um. Setup ended at +0.2 ps by the flow's
  figure, on a clock gate enable in ``u_pi_engine``; 357 hold buffers.
* Detailed routing: 0 markers after the last iteration, about 50 minutes.
* Tile views: mean clock latency from an ideal edge at the pin 179.3 ps at SS,
  150.1 ps at TT and 136.3 ps at FF (248.8, 202.8 and 179.3 ps in the third
  run).

Verdict
-------

::

    SIGNOFF OPEN sdm_tile (not signed off): 24 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - third run
     - fourth run
   * - setup, SS
     - +8.6 ps
     - +9.7 ps
   * - hold, FF
     - -4.0 ps, 84 endpoints
     - -0.06 ps, 1 endpoint (``noc_in_data[68]`` into its pin register)
   * - slew, SS
     - 1 pin at 320 ps
     - 7 pins over 320 ps, worst 340 ps at
       ``g_walker[0].u_walker/buffer_data[102]`` D
   * - clock pin slew, TT
     - 135 ps on 6 pins
     - 95.6 ps on 1 pin (``u_stream_if/host_even[34]``)
   * - port skew, SS (limit 44.4 ps)
     - pass
     - 46.8 ps on 4 of 1,796 port registers (``u_stream_if/host_odd[36]``)
   * - mean clock arrival, SS, with the driving cell
     - not recorded
     - 201.5 ps
   * - skew figure of the clocks check
     - not recorded
     - 72 ps
   * - hold buffers
     - 1,864
     - 1,818
   * - clock tree cells
     - 1,466
     - 1,421
   * - power
     - 48.2 mW
     - 47.6 mW (clock 9.3 mW)
   * - static drop, bench, coverage, mutants, equiv, gatesim, drc, lvs
     - pass
     - pass

The clock misses are two leaves below the gates of ``u_stream_if``. The placer
puts ``host_even[34]`` and ``host_odd[34..36]`` in the middle of the west edge,
77 um from the other registers of their gated branches near the north pins. One
leaf buffer was split at the tree with its copy at the centre of three sinks, so
the far register still hangs 70 um from it; the other leaf is three registers
next to its buffer and a dummy load that legalization left 86 um away. The
balance script now splits off every sink more than 25 um from its leaf buffer
and drops dummy loads that far from their net (tried on the placed tile, three
leaves split, no dummy load was far at that stage); neither has been routed.

Not run: flat timing with this tile, and the engine on its views. The ECO step
(``tile_eco_route_third``) was not run on this database.
