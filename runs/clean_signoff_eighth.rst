Eighth make signoff from a clean checkout
=========================================

A fresh clone of commit 31de653, whose design and flow equal those of beb6332,
with an empty build folder, ran ``make signoff`` at 8 threads from 06:15 on a
machine of its own. At 07:17, while the tile was in detailed routing and before
any stage of the engine had started, the clone was moved to commit b3e66a8,
which differs only in the engine's script before global routing (the port
buffers into the tiles, below). The tile's stages read nothing of that script,
so the run is that of b3e66a8 from a clean checkout.

Tile
----

The tile took the same way as in ``clean_signoff_seventh`` up to global
routing, with the same figures there::

    Hold: 605 inputs repaired with 10 ps more hold
    Slack slow: setup 2.3 ps (TNS 0.0), hold 20.3 ps (TNS 0.0)
    Slack fast: setup 109.7 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)

The detailed route, alone on the machine this time, needed seven passes (14,653,
1,922, 1,377, 34, 11, 11, 0 markers) and 51 min with a peak of 19.1 GB. Its
routes differ from those of ``clean_signoff_seventh``, and so do the ECO's
figures::

    ECO before swaps: setup 12.1 ps (TNS 0.0) at SS, hold 3.0 ps (TNS 0.0) at FF
    ECO after 1 swaps: setup 12.1 ps (TNS 0.0) at SS, hold 7.7 ps (TNS 0.0) at FF

Sign-off passed every check::

    slack setup/func/SS: 0.012124 ns (at least 0), u_host_req/close_gen$_DFFE_PP_/QN to g_walker[0].u_walker/buffer_valid$_SDFFE_PP0P_/D
    slack output_setup/func/SS: 0.021283 ns (at least 0), u_datapath/u_stream_if/host_select[0]$_SDFFE_PN0P_/QN to host_wdat_strb[13]
    slack hold/func/FF: 0.007689 ns (at least 0), g_walker[0].u_walker/page_room[6]$_SDFFCE_PP0P_/QN to g_walker[0].u_walker/chunk_length[6]$_DFFE_PP_/D
    clocks slew/func/TT: 45.224 ps (at most 60), g_walker[0].u_walker/buffer_valid$_SDFFE_PP0P_/CLK; 0 of 8217 pins over
    clocks port_skew/func/SS/clk: 0.029907 ns (at most 0.0444)
    ir drop/VSS: 0.40457 % (at most 1)
    ir drop/VDD: 0.36386 % (at most 1)
    power total: 46.35 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS sdm_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Our own checks of the tile ran on this build while the engine's flow went on,
and all passed: ``make four-state`` (both levels), ``make scan-shift-tile``
(chains of 2,054, 2,054, 2,054 and 2,055 flops deliver the pattern) and ``make
tile-final-floorplan-check`` (utilization 55.4%, core 115.13 x 184.41 um).

Engine
------

Port buffers into the tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``clean_signoff_seventh`` the engine missed setup at SS by 11.0 ps on global
routes, at ``u_tile_3/host_wreq_ready``, a path of one port buffer (15.9 ps) from
a port that stands right above the tile pin. The step before global routing now
removes the port buffer of a host or NoC input that ends only at tile pins where
setup at SS is below 30 ps and hold at FF leaves 10 ps for it. In this run it
removed 56 buffers, on ``host*_wreq_ready``, ``host*_wdat_ready``,
``host*_rreq_ready`` and 32 bits of ``host*_rdat_data``, and kept none for hold::

    Ports: input892 of host3_wreq_ready removed, setup -90.2 ps, hold 64.5 ps
    Ports: 56 of 56 port buffers into the tiles removed, 0 kept for hold

These slacks are taken on the tree's placement estimate, in which the reference
register of the port budgets (``u_cmd_decode/decoded_tcmd[22]``) arrives at
747.8 ps at SS and the top's registers at 716.6 ps on average, against 402.3 ps at
the tile's clock pin. Global routes put the top about 30 ps after the tiles (see
below), so the step judged setup some 100 ps too low and hold as much too high,
and it took more buffers than the 30 ps rule names. The hold repair after global
routing sees every input in the routed frame and adds its margins.

Global routing
~~~~~~~~~~~~~~

Global routing with the hook's repairs took 78 min and met setup, where
``clean_signoff_seventh`` had missed by 11.0 ps. Hold at FF was 0.1 ps short on
one endpoint, which the threshold swaps after detailed routing are there for::

    Slack slow: setup 1.5 ps (TNS 0.0), hold 25.3 ps (TNS 0.0)
    Slack fast: setup 185.7 ps (TNS 0.0), hold -0.1 ps (TNS -0.1)
    Clock report slow: 7827 top registers at 509.8 to 564.7 ps, mean 529.9 ps (+30.8 ps from the tiles' mean)
    Clock report slow: worst setup slack into a tile from a port 11.0 ps (host3_wreq_ready to u_tile_3/host_wreq_ready)
    Clock report fast: worst hold slack into a tile from a port 23.3 ps (noc5_in_data[126] to u_tile_5/noc_in_data[126])

The path that failed in ``clean_signoff_seventh`` now has +11.0 ps, 21 ps more,
and the worst hold into a tile from a port is +23.3 ps, so the removed buffers
cost no hold at the tile pins.

Detailed routing, ECO and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing took 1 h 38 min (11,542, 1,033, 515, 14, 1, 1, 0 markers, peak
23.8 GB). The threshold swaps ended at setup +7.6 ps at SS and hold +4.9 ps at
FF after 67 swaps. Sign-off met timing at every corner (setup +9.8 ps at SS,
hold +4.9 ps at FF) but failed one electrical item::

    fail electrical port_buffers: 56 ports meet logic with no buffer or pad between: host0_rreq_ready, host0_wdat_ready, host0_wreq_ready, host1_rreq_ready, host1_wdat_ready and 51 more
    SIGNOFF FAIL sdm_engine (not signed off): 27 passed; failed: electrical

Sign-off asks for a buffer on every port, so removing the 56 port buffers is
not an allowed fix, and the step is taken out of the flow again (the engine's
script before global routing is that of beb6332 once more). All our own checks
passed on this build: ``four-state``, ``scan-shift-tile``,
``scan-shift-engine`` (34 chains), ``tile-final-floorplan-check``,
``slvt-check``, ``channel-check`` (widest channel 11.976 um, limit 12.000 um) and
``flat-timing-all`` (all four runs). These rest on a layout that sign-off
rejects, so they sign nothing off, and the pending row ``channel_width`` stays.

The setup miss of ``clean_signoff_seventh`` at the tile pins fed straight from
ports (host3_wreq_ready, -11.0 ps on global routes) is therefore open again. It
has to be fixed with the port buffer in place: on the tile's side, by closing
the host inputs that run through logic with the margin that the engine's OCV on
the clock trunk takes (about 35 ps), or on the engine's side by the clock offset
between the top and the tiles.
