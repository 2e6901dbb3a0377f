Engine hold on global routes, and the column's clock leaves
==========================================================

Two trials of the engine from its placed database of ``tile_port_buffers`` (the
tile with its port buffers at the pins, and that tile's views) through clock
tree synthesis and global routing with repairs, at 6 and 4 threads, beside the
tile build of ``clean_signoff_third``. They answer the hold miss of
``tile_port_buffers`` at global routing and the clock slew miss of
``clean_signoff_second``.

Hold at the end of global routing
---------------------------------

The hook repairs hold at FF with the lowest capacitance per um that extraction
gave on the top's long wires, so that data wires are not taken as slower than
they are. The same values also shorten the clock wires. The worst path of
``tile_port_buffers`` shows what that does to a capture clock with a long wire
(``-format full_clock_expanded``, FF, platform values, read on the trial's
``5_1_grt.odb``)::

    u_station_3/shared_fetch_req_addr[38]$_DFF_P_/CLK    345.7   (station 3 tap)
    u_fetch_arb/entry_addr[394]$_DFFE_PN_/CLK             431.4   (gated u_fetch_arb tap)
    clkdelay_gates_u_fetch_arb_0_156/A  slew 133.0  wire 44.3
    slack (VIOLATED)                                      -8.9

The tap of ``u_fetch_arb``'s gated registers stands at the south edge of the
shared column, about 150 um below the feed's repeater, and that wire alone takes
44 ps.
The repair met hold by 5 ps on the low values and left -8.9 ps on the platform
values. The hook now repairs a second time on the platform values, with the
inputs' and tiles' margins but only to zero, since these values are already the
pessimistic side for a path whose capture clock has the long wire.

.. list-table::
   :header-rows: 1

   * - figure at the end of global routing
     - one repair (``tile_port_buffers``)
     - second repair to 5 ps (trial, 6 threads)
     - second repair to 5 ps and wide column leaves (trial, 4 threads)
   * - hold at FF, platform values
     - -8.9 ps (TNS -303.5)
     - +4.8 ps
     - +4.9 ps
   * - hold buffers, first and second repair
     - 769
     - 769 and 666
     - 758 and 654
   * - setup at SS
     - -6.2 ps (TNS -33.9)
     - -6.2 ps (TNS -33.9)
     - -6.2 ps (TNS -33.9)
   * - overflow, wire length
     - 0, 905,294 um
     - not read
     - 0, 905,350 um

The second repair to 5 ps started from 752 endpoints below that margin, 474 of
them met. Run alone on the database of ``tile_port_buffers`` (repair only, no
routing), a second repair to zero found 278 endpoints, the worst -13.2 ps with
the inputs' margin, and fixed them with 227 buffers. The flow takes that form.
In ``clean_signoff_third`` it found 153 endpoints and fixed them with 148
buffers, leaving +0.1 ps at FF on global routes; that run stopped in detailed
routing, so the repair has not been seen through extraction.

The setup miss is the one of ``tile_port_buffers``: ``host7_wreq_ready`` to
``u_tile_7``, a port, its port buffer and the tile pin, with nothing the repair
can change. The hook's figure keeps the port reference that it chose before the
clock trim. Read again on the final tree of that database, against the reference
that sign-off would choose, the same path has +1.3 ps (SS, platform values).

Clock leaves
------------

In ``clean_signoff_second`` four pins of one leaf of ``u_cmd_decode``'s gated
tree read 61.8 ps at TT (limit 60). We compared every register clock pin of the
top in that run, estimated after the tree (placement parasitics, M3, as the
balance reads them) and extracted at SS on the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - pins compared
     - 7,828 on 567 leaves
   * - extracted over estimated, median and 95th percentile
     - 0.99 and 1.10
   * - worst leaf, estimated and extracted
     - 25.3 ps and 63.2 ps (``clknet_2_1__leaf_u_cmd_decode/_3080_``)
   * - that leaf's sinks, box and routed wire
     - 13 sinks, 13.6 x 31.6 um, 49 um of M3, 20 um of M2, 11 um of M4, 57 vias
   * - worst station leaf, extracted
     - 38.7 ps (20 sinks, 81 um half-perimeter)

The leaf's slew is its wire's (20 ps of wire delay to the far pin at SS, 16 ps
of slew at the driver), and the estimate cannot see the route it got; with 1.5
times the resistance and capacitance per um the estimate moved only from 25.3
to 25.7 ps, so a lower split threshold in the balance would not have caught it.
A tree built with ``-sink_clustering_max_diameter 25`` in place of 40 came out
identical to the one before (same taps, same figures), so the tree builder's
clusters were already within it; that change was dropped.

The balance then gave every leaf of the shared column (389 nets, the stations'
excluded) a rule of twice the width on M2 to M5, which halves its resistance.
At global routing that left overflow at 0 and the wire length within 0.01%, but
in ``clean_signoff_third`` the detailed router could not draw the wide leaves
on ASAP7's rect-only layers (7,496 ``Rect Only`` markers after its third pass),
and the rule was taken out again. The leaves' slew has no fix in the flow.

Also read
---------

The abstract check found the tile's outputs about 9 ps later in the abstract
than flat at SS (``tile_port_buffers``). We checked whether the timing views
carry the tile's derates twice: ``write_timing_model`` on the routed tile of
``tile_port_buffers`` gave byte-identical libraries with and without the SDC's
derates, so the view is nominal and the top's derate applies once. That cause is
ruled out; the difference is still not explained.

The gated taps of the shared column come out 13 to 33 ps after the tiles at FF
on global routes, against +1 to +18 ps in the balance on placement estimates
(``gates_u_fetch_arb_0``: +17.7 ps at the balance, +32.8 ps after global
routing). Their feed is one net from the north margin down the column, and its
long wire is what the estimate misses. This was not changed.

Not run: detailed routing of either trial, and sign-off.
