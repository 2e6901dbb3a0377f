Tile input hold: a second repair on global routes
=================================================

``clean_signoff_third`` left the tile 0.1 ps short of hold at FF on one input,
``fetch_rsp_data[27]`` to ``u_desc_buf/response_data[27]``. This record holds the
diagnosis on that run's databases, a trial of the fix (commit 113a9d2) from that
run's clock tree database through routing, the threshold swaps and the tile's
sign-off at 6 threads, and the tile of ``clean_signoff_fourth``, which the flow
before the fix built at the same time.

Cause
-----

An input's hold is timed against one reference register at the mean clock
arrival of the whole tile. The two registers of an internal path mostly share a
leaf or sit on neighbouring ones, so an error of the estimate moves both. We
compared the hold slack at FF of every endpoint below 25 ps on global routes
(``5_1_grt.odb``, estimated) with the same endpoint on the routed tile before
the swaps (its own extraction):

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - median change
     - 1st percentile
     - worst
   * - from an input port
     - 411
     - +0.1 ps
     - -10.8 ps
     - -12.8 ps
   * - from a register
     - 9,105
     - -0.3 ps
     - -3.1 ps
     - -10.2 ps

The whole tree came out earlier on extracted routes (mean register arrival at
FF 168.5 ps estimated, 146.0 ps extracted), mostly in the root net and the long
feed nets of the gated branches. The failing register's leaf did not follow::

    estimated: clk (in) 39.6   clkbuf_leaf_1_clk/Y 47.3   wire to CLK  2.9   at CLK 183.6
    extracted: clk (in) 28.6   clkbuf_leaf_1_clk/Y 44.4   wire to CLK  8.3   at CLK 171.6

Its 30-sink leaf got 5.4 ps more wire delay than estimated, so against the mean
the register went from +4.1 ps to +12.6 ps late. The flow repaired every
endpoint to the same 10 ps margin, which the register endpoints keep and the
input endpoints do not.

Fix
---

A hook after global routing (``flow/sdm_tile/post_grt.tcl``) repairs hold once
more with every input's minimum delay lowered by ``INPUT_HOLD_MARGIN`` (10 ps),
then puts the delays back. A first version counted from the reference register
that the constraints had chosen on the placement estimate. It added 161 buffers,
but against the mean on global routes the inputs then had only 12.2 ps, so the
repair now counts from the mean on global routes. A global margin of 15 ps had
been tried on the same database before and stopped at 12 buffers on
``u_datapath/u_stream_if/noc_waiting``, a NoC input whose setup leaves no room.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean_signoff_third`` tile
     - trial with the hook
     - ``clean_signoff_fourth`` tile (flow without the hook)
   * - worst input hold at FF on global routes
     - 4.7 ps (178 inputs below 15 ps)
     - 6.5 ps (``noc_data[70]``), then 19.5 ps
     - not read
   * - buffers of the second repair
     - none
     - 313 on 299 endpoints
     - none
   * - hold at FF before the swaps
     - -1.6 ps (the step's own timing)
     - -2.9 ps (``noc_data[70]``)
     - -4.0 ps (``noc_data[66]``)
   * - swaps, hold after them (the step's own timing)
     - not read
     - 9, +4.9 ps
     - 48, +1.5 ps
   * - sign-off hold at FF
     - -0.1 ps
     - +4.9 ps (``func`` and ``shift``)
     - +2.2 ps
   * - sign-off setup at SS
     - +8.7 ps
     - +10.4 ps
     - +8.8 ps
   * - utilization, cells and SRAMs over the core
     - not read
     - 55.47%
     - 55.36%

Both new tiles passed every sign-off item but one, and that one only because the
pending row ``sdm_tile:slack:hold/*`` no longer had a miss under it::

    fail pending/hold/*: nothing fails under the pending row sdm_tile:slack:hold/*: remove the row
    SIGNOFF FAIL sdm_tile (not signed off): 27 passed; failed: slack

The row was removed. The one input that the hook could not repair,
``noc_data[70]``, is limited by setup, and the swaps fixed it. Over three builds
of the flow without the hook the tile's hold came out at -0.1, +1.5 (step) and
+2.2 ps, so the spread between builds, not the flow, decided those runs.

Not run: the trial's tile under the engine, and a whole ``make signoff`` with the
hook; ``clean_signoff_fourth`` builds the engine on the tile without it.
