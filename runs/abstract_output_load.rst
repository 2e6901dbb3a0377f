Abstract check: the outputs' load, and the pin slack of the abstract
====================================================================

The abstract check on the tile of ``tile_port_buffers`` failed at SS: every
output of every tile was about 12 ps later in the abstract than flat (setup),
and ``u_tile_3/rst_n`` 17 ps more optimistic for setup. We took the paths of
both views apart with the check's own data (the hand-off folder of that run, the
engine's netlist and SPEF and the stitched flat SPEF), at 1 and 2 threads,
outside the checkout, and then ran the check at SS and FF with the views of the
fixed scripts. ``make handoff`` itself was not run again.

The outputs' load
-----------------

The path from ``u_tile_1/noc_out_valid`` to its top port, at SS::

    abstract  clkpin_1_0/A 244.91 -> u_tile_1/clk 289.50 -> u_tile_1/noc_out_valid 692.14 (arc 402.63)
    flat      clkpin_1_0/A 244.91 -> u_tile_1/clkbuf_0_clk/A 302.15 -> u_tile_1/output1366/Y 679.38
    arrival at noc1_out_valid: abstract 743.21, flat 730.81

Timed alone with the tile's own constraints, the same register reached
``noc_out_valid`` at 377.1 ps nominal with 4.15 fF on the port buffer, while the
view's table gave 381.3 ps at 1.44 fF, the table's first point. The tile's
constraints hold ``set_load 4 [all_outputs]`` for its own sign-off, and
``write_timing_model`` adds that load to every point of an output's load table,
as it adds a driving cell to every arc. The port buffers (BUFx2) take about
3.2 ps per fF at SS, so every output came out about 12.8 ps late at SS and 6.5
ps at FF. ``flow/tile_views.tcl`` now reads the constraints without
``set_load``, as it already did without ``set_driving_cell``. The same arc is
now 368.8 ps at 1.44 fF.

The pin slack of the abstract
-----------------------------

With the new views, ``u_tile_4/fetch_req_valid`` showed +27.2 ps for setup at
SS, while the same pin in the seven other contexts moved by the 12 ps of the
load. The path through the pin, reported in the abstract session, has 652.68 ps
of slack with 25.91 ps of clock reconvergence pessimism removed, and 651.78 ps
flat. The pin's ``slack_max_rise`` property in the same session read 678.96 ps,
the credit counted twice. With the removal switched off, path and property both
read 626.77 ps. The launch and capture clocks of a path through a tile pin part
at the top's tree in both views, so the credit is the same in both, and the
check now runs with it off (``sta::set_crpr_enabled 0``). The reset pin's -17.0
ps went the same way.

Results
-------

Largest difference for each class, abstract minus flat (positive is slack that
the abstract shows and flat does not), limit 10 ps:

.. list-table::
   :header-rows: 1

   * - class, check
     - SS before
     - SS after
     - FF before
     - FF after
   * - host setup, hold
     - -12.8, +11.4
     - +1.1, +2.2
     - -7.2, +7.4
     - +1.8, +1.8
   * - NoC setup, hold
     - -12.4, +11.5
     - +1.1, +3.1
     - -6.9, +7.1
     - +1.9, +1.8
   * - control setup, hold
     - -12.1, +10.5
     - -1.5, +4.5
     - -7.2, +7.1
     - +1.8, +1.8
   * - scan setup, hold
     - -8.6, +8.1
     - +2.4, +2.0
     - -4.8, +5.4
     - +1.9, +1.4
   * - reset setup, hold
     - -17.0, +1.3
     - +0.6, +1.3
     - -10.1, -0.7
     - +1.8, -0.7
   * - verdict
     - FAIL
     - PASS
     - FAIL
     - PASS

The means of every class are now within 1.6 ps at both corners. The engine's
flow reads the same views, so its tiles' outputs now reach the top about 12 ps
earlier at SS and 6.5 ps earlier at FF than in the engines built so far. Its
early derate of the tile's arcs in hold repair (``TILE_EARLY_DERATE``, 0.85) was
set against the differences before this fix and has not been revisited.

Engine on the new views
-----------------------

The engine was then built at commit b9710e5, at 6 threads, from synthesis
through global routing with its repairs, on the views of the trial tile of
``tile_input_hold`` written by the fixed scripts, beside the engine of
``clean_signoff_fourth`` (commit 84ab2f7, old views):

.. list-table::
   :header-rows: 1

   * - figure at the end of global routing
     - ``clean_signoff_fourth``
     - new views
   * - hold at FF (the hook's figure)
     - +0.4 ps
     - +0.3 ps
   * - hold buffers, first and second repair
     - 951 and 163
     - 762 and 230
   * - setup at SS, the hook's figure
     - +1.3 ps
     - -9.4 ps (TNS -67.1)
   * - setup at SS against a reference chosen on that database
     - not read
     - +1.2 ps (``desc_rsp_valid`` to ``u_fetch_arb``)
   * - overflow, wire length
     - 0, not read
     - 0, 907,662 um

The hook's setup figure still counts the port delays from the reference that the
constraints chose before the clock trim; read again with the reference chosen on
the same database, the worst paths are ``desc_rsp_valid`` and the
``hostN_wreq_ready`` ports at +1.2 to +4.1 ps.

Not run: ``make handoff`` and ``make abstract-check`` on a build with the fixed
scripts, ``make abstract-check-rejects`` since the change, and detailed routing
and sign-off of an engine on the new views.
