Fifth whole sign-off run of the tile: SIGNOFF PASS
===================================================

The tile rebuilt on the RTL of commit 00bc2f9 (a block that an SGL error cuts
is completed with zero bytes, review item D5), from synthesis, 8 threads, with
the scripts of commit 8adae59. The first build was stopped at clock tree
synthesis to add a slew margin (below) and restarted from the resize step of
its own placement. The far-sink leaf split (``LEAF_REACH`` 25 um) ran on a
routed tile for the first time and split 3 leaves. The views were written one
corner a session.

Slew margin
-----------

The 7 slew pins of ``tile_signoff_fourth`` were 1.15 to 1.2 times their
global-route estimate (read on that run's ``5_1_grt.odb``)::

    g_walker[0].u_walker/buffer_data[102]$_DFFE_PP_/D  routed 339.9  global route 287.2
    u_desc_buf/_2979_/Y                               routed 331.5  global route 283.2

Repair now aims 20% under the 320 ps limit (``SLEW_MARGIN``). The electrical
check passed with no pin over, the worst at 291 ps (``input563/A``, SS).

First sign-off, before the ECO
------------------------------

``signoff run signoff/sdm_tile.toml -j 6 --record`` (output
``build/signoff-t13``) passed every check but two, which stood open::

    fail setup/func/SS: -0.009734 ns, noc_in_data[108] to u_datapath/u_stream_if/noc_data[108]$_DFF_P_/D
    fail hold/func/FF: -0.00562 ns, u_tile_ctrl/table_wdata[13]$_DFFE_PP_/QN to g_walker[0].u_walker/token_out_remaining[22]$_DFFE_PP_/SI; 4 of 17174 endpoints miss

The setup path carries four hold buffers (200 ps at SS) that the repair at
clock tree synthesis put there, and had 44.9 ps of hold slack at FF in an
OpenSTA session of our own on the same SPEF. The clocks and electrical rows of
``signoff/pending`` failed the run as stale, since both checks passed.

ECO: threshold-voltage swaps
----------------------------

ASAP7 has every cell in three threshold voltages (R, L, SL) with one footprint
and the same pins, so a swap keeps the routes. The ECO step
(``flow/eco_swap.tcl``, ``make -f flow/flow.mk -f flow/eco.mk tile-eco-swap``,
which ``tile-closed`` runs after ``tile-finish``) reads the routed database and
the final SPEF at both corners, gives slower twins to cells on paths whose hold
slack at FF is under 5 ps and faster twins on paths whose setup slack at SS is
under 5 ps, keeps a swap only where the other side loses neither worst nor
total slack, and runs the final steps again. Its timing came within 1.3 ps of
sign-off's::

    ECO before swaps: setup -8.4 ps (TNS -8.4) at SS, hold -5.6 ps (TNS -10.4) at FF
    ECO: u_tile_ctrl/table_wdata\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, ... min -5.6 -> 6.8 ps
    ECO: hold8485 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, u_datapath/u_stream_if/noc_data[108]$_DFF_P_/D max -8.4 -> 3.2 ps
    ECO after 22 swaps: setup 7.0 ps (TNS 0.0) at SS, hold 5.5 ps (TNS 0.0) at FF

Of the 22 swaps, 15 slowed a flop (L to R), 4 slowed a gate or buffer (SL or L
to the next slower) and 3 sped up hold buffers (R to L). The step and the final
steps took 5 minutes.

Final sign-off
--------------

``signoff run signoff/sdm_tile.toml -j 6 --record`` in the checkout, output
``build/signoff/sdm_tile``: **SIGNOFF PASS**, 28 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile_signoff_fourth``
     - this run
   * - setup, SS
     - +9.7 ps
     - +5.6 ps (``noc_out_ready`` to ``noc_read``)
   * - hold, FF
     - -0.06 ps, 1 endpoint
     - +5.5 ps
   * - pins over the slew limit
     - 7 (worst 340 ps)
     - 0 (worst 291 ps)
   * - clock pin slew, TT (limit 60 ps)
     - 95.6 ps
     - 38.0 ps
   * - port skew, SS (limit 44.4 ps)
     - 46.8 ps
     - 33.8 ps
   * - static drop, VSS and VDD (limit 1%)
     - 0.35%, 0.35%
     - 0.40%, 0.39%
   * - power, workload at TT
     - 47.6 mW
     - 48.8 mW
   * - cell area (SRAMs aside)
     - 6,693 um2
     - 6,868 um2
   * - hold buffers in the final layout
     - 1,818
     - 2,385
   * - mean clock latency, SS / TT / FF (views)
     - 179.3 / 150.1 / 136.3 ps
     - 194.6 / 162.2 / 146.3 ps
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

Cells and SRAMs cover (6,868 + 5,088) / 21,231 = 56.3% of the core at the final
layout. The hold buffers rose by 567 against the fourth run, and the four on
``noc_in_data[108]`` show that the repair at clock tree synthesis still works on
clock arrivals that later change; we have not classified them again.

Not run here: flat timing with this tile (run with the engine of the same
session, recorded in its own file) and the scan shift and four-state checks of
our own on this netlist.
