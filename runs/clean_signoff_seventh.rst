Seventh make signoff from a clean checkout
==========================================

A fresh clone of commit beb6332, with an empty build folder, ran ``make signoff``
at 8 threads from 00:18. It is the first whole run of the two mends of the
tile's RTL (the NoC pull that waits for its reorder slots, and the NoC-to-host
command boundary without a lost cycle) and of the engine floorplan that keeps
every channel at 12.000 um or less (``engine_channel_grid``). CI of the same
commit ran beside it from 01:48 to 02:19, which slowed the tile's detailed
route.

**The tile gave SIGNOFF PASS on the present RTL. The engine had not finished
when this record was written, so the present RTL and floorplan are not signed
off at the engine, and the flat timing was not run.**

Tile
----

Synthesis gave 40,940 cells (40,839 in ``clean_signoff_sixth``). The tree's
repair ended at setup +0.6 ps and inserted 1,970 hold buffers at a margin of
10 ps. Global routing with the hook's repairs inserted 381 and then 298 hold
buffers, and repaired the 605 inputs with 10 ps more hold::

    Slack slow: setup 2.3 ps (TNS 0.0), hold 20.3 ps (TNS 0.0)
    Slack fast: setup 109.7 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)

The detailed route needed seven passes (14,792, 2,020, 1,425, 39, 4, 4, 0
markers) and 1 h 36 min with a peak of 19.0 GB, against 49 min in
``clean_signoff_sixth``. Its first pass left 40% more markers than usual, and
CI shared the machine during the second and third. The ECO step::

    ECO before swaps: setup 6.8 ps (TNS 0.0) at SS, hold 3.4 ps (TNS 0.0) at FF
    ECO after 2 swaps: setup 6.8 ps (TNS 0.0) at SS, hold 6.8 ps (TNS 0.0) at FF

Sign-off passed every check::

    slack setup/func/SS 0.006842 ns (at least 0), u_host_req/close_gen$_DFFE_PP_/QN to g_walker[0].u_walker/buffer_valid$_SDFFE_PP0P_/D
    slack output_setup/func/SS 0.020313 ns (at least 0), u_datapath/u_stream_if/host_select[0]$_SDFFE_PN0P_/QN to host_wdat_strb[12]
    slack hold/func/FF 0.00682 ns (at least 0), u_datapath/u_sequencer/records[4][6]$_DFFE_PP_/QN to u_datapath/u_sequencer/records[0][33]$_DFFE_PP_/SI
    clocks slew/func/TT 45.665 ps (at most 60), g_walker[0].u_walker/buffer_valid$_SDFFE_PP0P_/CLK; 0 of 8217 pins over
    SIGNOFF PASS sdm_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Port skew was 29.7 ps at SS (limit 44.4 ps), the drop 0.40% on VSS and 0.36% on
VDD, DRC 0 markers, 46.35 mW on the workload at TT. The worst setup path is now
inside the tile (+6.8 ps, from the request unit's close register to the
walker), and the outputs have +20.3 ps, where ``clean_signoff_sixth`` had +5.1 ps
at ``host_wdat_strb``.

Our own checks of the tile, run on this build while the engine's flow went on,
all passed: ``make four-state`` (both levels), ``make scan-shift-tile`` (four
chains of 2,054 or 2,055 flops deliver the pattern) and ``make
tile-final-floorplan-check`` (utilization 55.4%, core 115.13 x 184.41 um).

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean_signoff_sixth`` (release 1.0)
     - ``clean_signoff_seventh``
   * - synthesized cells
     - 40,839
     - 40,940
   * - setup at SS (inside, outputs)
     - +24.7 ps, +5.1 ps
     - +6.8 ps, +20.3 ps
   * - hold at FF
     - +5.3 ps
     - +6.8 ps
   * - clock pin slew (TT)
     - 43.4 ps
     - 45.7 ps
   * - port skew (SS)
     - 32.2 ps
     - 29.7 ps
   * - IR drop VSS, VDD
     - 0.37%, 0.34%
     - 0.40%, 0.36%
   * - power (workload, TT)
     - 46.2 mW
     - 46.35 mW
   * - detailed route
     - 49 min
     - 1 h 36 min

Engine
------

The floorplan placed the tiles where ``engine_channel_grid`` had, and the
channel check on it passed with 11.976 um at most::

    widest channel between tiles 11.976 um
    Channel check: PASS

The tree took 23 min. Global routing with the hook's repairs took 69 min (the
2,486 inputs get 10 ps more hold, as in ``clean_signoff_sixth``; 800 hold
buffers in the first repair and 241 in the second) and ended with setup
missed at SS::

    Slack slow: setup -11.0 ps (TNS -86.7), hold 21.5 ps (TNS 0.0)
    Slack fast: setup 179.3 ps (TNS 0.0), hold 0.0 ps (TNS 0.0)

``clean_signoff_sixth`` had setup +0.3 ps there and +11.1 ps after detailed
routing. The setup repair stopped at -13.0 ps on ``u_tile_3/host_wreq_ready``,
the path from the top's ``host3_wreq_ready`` port to the mirrored tile's pin,
which the tile's new view constrains. Read on the global-routing database with
the tile's slow view (``report_checks -to u_tile_3/host_wreq_ready``)::

    400.0  965.9 ^ input external delay
     15.9  984.7 ^ input892/Y (BUFx6f_ASAP7_75t_SL)
      0.8  985.5 ^ u_tile_3/host_wreq_ready (sdm_tile)
    293.4 1181.4   clock network delay (propagated)
   -179.1  975.2   library setup time
            -10.2   slack (VIOLATED)

The port delay counts from the top's mean register arrival (565.9 ps), which the
tree put 17.8 ps after the tiles' mean at SS, as in ``clean_signoff_first``. The
top's part of the path is one buffer, so the 179 ps that the tile's view asks at
this pin decides it. We did not compare that figure with the view of
``clean_signoff_sixth``, whose build was no longer on the machine. Inside the
routed tile (``report_checks -from host_wreq_ready`` on its final database with
its parasitics, the flow's constraints), the pin's worst path runs through a hold
buffer and the input buffer into the 6-bit count of open write requests, whose
logic is the same as in release 1.0::

     24.8  703.9 ^ hold6819/Y (BUFx2_ASAP7_75t_R)
     34.6  738.5 ^ input451/Y (BUFx2_ASAP7_75t_L)
     46.0  784.5 ^ _05_/Y (AND2x2_ASAP7_75t_SL)
      0.0  991.7 ^ u_datapath/u_stream_if/requests_open[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
           1016.5   data required time

That is +24.8 ps against the 450 ps budget in the tile's own frame. Detailed
routing of the engine started at 04:49, and the run was stopped in it at 04:58,
at the end of the working period.

Not run or not finished
-----------------------

The engine's layout and sign-off, ``make slvt-check``, ``make channel-check`` on
the routed engine, ``make scan-shift-engine``, the flat timing of all eight
contexts, ``make handoff`` and the abstract check did not finish before this
record was written, so nothing here signs off the present RTL at the engine. The
pending row ``channel_width`` stays until a routed engine passes the channel
check. ``signoff run --record`` wrote the tile's figures to ``runs/signoff.csv``
of the clone. They are not copied here, because that file would then hold the
tile of this run beside the engine of ``clean_signoff_sixth``.
