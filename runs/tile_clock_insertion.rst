Tile clock insertion, read on the routed tile
=============================================

The engine's latest register must arrive within 595 ps of its ``clk`` port at SS
with the late derate, and the specification gives the tile 255 ps from its pin
to its latest register. We read the clock of the routed tile of commit 4befabe
(run ``tile_grt_output_select``) with its extracted parasitics at SS, one thread,
without running any flow stage.

* Latest register 301.0 ps from an ideal edge at the pin (325.2 ps with the
  SDC's driving cell), 46 ps over its share. Earliest 260.2 ps, mean 252.3 ps
  from an ideal edge, which is the figure of the tile's slow view.
* Spread, taken midway between early and late, 59.8 ps against 50 ps.
* The latest 5% (408 registers, at 316 ps or later) are in ``u_stream_if``
  (281), ``u_shifter`` (96), ``u_host_req`` (25) and ``u_tile_ctrl`` (6), behind
  six clock gates, five of which carry three gate delay buffers.

The free registers alone would arrive at 178 to 231 ps, and the slowest gated
branches at 246 to 263 ps. The tree builder therefore delays the whole register
tree by three buffers (82 ps) at its root, to the slowest gates. The gate
balancing after the tree then counts 12 ps for each delay buffer it adds, where
one costs 24.5 ps routed and 23.8 ps on the placement estimate that the script
itself reads, so 34 gated branches (2,495 registers) end 10 to 34 ps after the
free registers' mean. The register tree's own spread is 49 ps, from uneven fanout
at its third level and 80 um clusters.

Estimated from the measured stage delays:

.. list-table::
   :header-rows: 1

   * - change
     - latest (ps)
     - spread (ps)
   * - none
     - 325.2
     - 59.8
   * - gate balancing that times each buffer it adds
     - 313.3
     - 49.0
   * - no latency balancing in the tree builder, the balancing script pads the
       register tree's root as well
     - 280.1
     - 49.0
   * - as above, with clusters of about 40 um
     - 276.1
     - 44.4
   * - as above, with the slowest gates one level higher in the tree
     - 255.6
     - 49.0

None of these has been built. They need a new tree and global routing, and the
engine's taps follow the tile's mean latency, so both levels move together. FF
was not read.

Built
-----

The tree was rebuilt along these lines in run ``tile_signoff_fourth``, with a
different answer to the slow gates than the table's last row: every gate takes
its clock from a feed of its own near the root instead of from a higher level
of the register tree, which had loaded the upper levels. On the placed tile the
latest register came down from 325 ps to 245 ps (SS, with the driving cell), and
the routed tile's views give a mean latency of 179.3 ps at SS against 248.8 ps.
