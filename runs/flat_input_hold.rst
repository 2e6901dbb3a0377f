Hold at the tiles' NoC inputs in the flat timing
================================================

The flat timing of ``clean_signoff_fifth`` (``make flat-timing-all`` on that
run's sign-off netlists and parasitics) missed hold at FF in ``func`` and
``shift`` at one NoC input of six tiles, and passed everything else::

    hold  u_tile_0    0.001 ns  PASS  u_tile_0/u_datapath/u_stream_if/noc_data[70]$_DFF_P_/D
    hold  u_tile_4   -0.003 ns  FAIL  u_tile_4/u_datapath/u_stream_if/noc_data[70]$_DFF_P_/D
    hold  u_tile_5   -0.004 ns  FAIL  u_tile_5/u_datapath/u_stream_if/noc_data[70]$_DFF_P_/D

The same path had +6.3 ps at the tile's own sign-off and +5.9 ps at the engine's
(``noc5_in_data[70]`` to ``u_tile_5/noc_in_data[70]``). The offset of about
10 ps is the one already known between the two frames: the engine's
constraints count input budgets from the mean arrival of the top's registers,
and the flat timing from the mean of every register, the tiles' included, which
is earlier at FF. The engine's flow gave its inputs 10 ps more hold in repair
for exactly this reason, but only those that reach a top register, because the
inputs that end at tile pins had passed flat in ``flat_timing_fifth``. In
``clean_signoff_fourth`` and ``clean_signoff_fifth`` they did not.

Two fixes were judged on global routes
--------------------------------------

**In the tile.** The tile's second input repair (``tile_input_hold``) with 20 ps
in place of 10, from the clock tree of the ``command_handoff`` trial:

.. list-table::
   :header-rows: 1

   * - global routing, tile
     - 10 ps
     - 20 ps
   * - hold buffers at the inputs in the second repair
     - 338
     - 759
   * - all hold buffers (``make hold-classes``)
     - 3,012
     - 3,433
   * - utilization
     - 55.4%
     - 55.6%
   * - ``noc_in_data[37]``, setup at SS and hold at FF
     - +88.5 ps, +8.7 ps
     - +11.3 ps, +39.2 ps
   * - ``noc_in_data[11]``, setup at SS and hold at FF
     - +78.1 ps, +5.6 ps
     - +22.0 ps, +35.4 ps

The repair overshot by about 30 ps on the inputs it touched and took their
setup to 11 ps, while the NoC inputs of ``clean_signoff_fifth`` moved by up to
-17 ps of setup from global to extracted routes. It was not adopted.

**In the engine.** Every input but ``clk`` and ``rst_n`` gets the 10 ps in the
engine's hold repair after global routing and in its ECO step. A probe on the
global routes of ``clean_signoff_fifth`` ran that repair with the NoC and host
inputs added (2,486 inputs in all): 129 endpoints were under the margin, the
worst ``u_tile_0/noc_in_data[70]`` at -8.5 ps, and after it
``noc5_in_data[70]`` read +55.8 ps of hold at FF on the platform's values
(+18.2 ps before). These wires end at tile pins, whose flat setup at SS kept
about 180 ps against the tile's budget in the same flat timing, so the setup
cost lands where there is room. The probe neither legalized nor routed its
buffers, and the change has not yet had a whole run.
