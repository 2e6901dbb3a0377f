Fifth make signoff from a clean checkout
========================================

A fresh clone of commit 050776c, with an empty build folder, ran ``make signoff``
at 8 threads from 03:50. At 09:45 it was in its last step, the flat timing in
``shift``; its ``func`` pair had repeated the figures below line for line, and
the ``shift`` figures are those of the same check run earlier on the same files.
It is the flow of ``clean_signoff_fourth`` with
the tile's second hold repair of its inputs (``tile_input_hold``) and the timing
views without the output load (``abstract_output_load``). A tile trial to global
routing, a CI run, ``make handoff``, the abstract check and an engine probe
shared the machine for part of the time. The RTL of the 35-cycle command
handoff (``command_handoff``) came later and is not in it.

**Both levels gave SIGNOFF PASS, and every own check passed but the flat
timing, which missed hold at FF by up to 4 ps at one NoC input of six tiles.**

Tile
----

The tree took 3 min 22 s and global routing with the hook's repairs 6 min 54 s
(205 hold buffers in the flow's repair, 313 in the second repair of the 605
inputs, setup +0.3 ps at SS and hold +10.0 ps at FF in the hook's figures, no
overflow). The detailed route reached 0 markers in 52 min 24 s with a peak of
18.7 GB, and the ECO step::

    ECO before swaps: setup 8.7 ps (TNS 0.0) at SS, hold -2.9 ps (TNS -2.9) at FF
    ECO after 8 swaps: setup 8.7 ps (TNS 0.0) at SS, hold 5.0 ps (TNS 0.0) at FF

Sign-off passed every check::

    slack output_setup/func/SS 0.01092 ns (at least 0), u_datapath/u_stream_if/host_select[0]$_SDFFE_PN0P_/QN to host_wdat_strb[6]
    slack hold/func/FF 0.005025 ns (at least 0), u_tile_ctrl/table_wdata[161]$_DFFE_PP_/QN to u_tile_ctrl/next_sgl_address[51]$_DFFE_PP_/D
    clocks slew/func/TT 55.798 ps (at most 60), u_datapath/u_shifter/stage6_end_block[3]$_DFFE_PP_/CLK; 0 of 8228 pins over
    SIGNOFF PASS sdm_tile

Setup +10.9 ps at SS, hold +5.0 ps at FF, port skew 28.3 ps at SS (limit
44.4 ps), 0.40% drop on VSS, 0 DRC markers, 46.1 mW on the workload at TT.

Engine
------

The tree took 17 min 5 s and global routing with the hook's repairs 40 min 44 s
(setup -7.4 ps at SS against the port reference chosen before the clock trim,
hold +0.9 ps at FF, no overflow). The detailed route reached 0 markers in
five passes (11,233, 977, 464, 11, 0) in 1 h 33 min with a peak of 23.6 GB, and
the ECO step::

    ECO before swaps: setup 3.3 ps (TNS 0.0) at SS, hold -5.4 ps (TNS -116.1) at FF
    ECO after 243 swaps: setup 9.7 ps (TNS 0.0) at SS, hold 4.0 ps (TNS 0.0) at FF

Sign-off passed every check, ``levels`` included::

    slack setup/func/SS 0.008681 ns (at least 0), host1_wreq_ready to u_tile_1/host_wreq_ready
    slack hold/func/FF 0.004034 ns (at least 0), u_station_3/shared_tcmd_credit$_SDFF_PN0_/QN to u_dispatch/credit_return[3]$_SDFF_PN0_/D
    clocks slew/func/TT 39.218 ps (at most 60), u_station_5/tile_fetch_rsp_data[105]$_DFF_P_/CLK; 0 of 7828 pins over
    SIGNOFF PASS sdm_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +8.7 ps at SS, hold +4.0 ps at FF, port skew 31.3 ps at SS (limit
44.4 ps), 1.47% drop on VSS and 1.21% on VDD, 0 DRC markers, 402.1 mW on the
workload at TT.

Hand-off and abstract check
---------------------------

``make handoff HANDOFF_LEVELS=sdm_tile`` (7 min, once the tile was closed) and
then ``make handoff`` (1 min, once the engine was) wrote the 29 files of the
folder from this run's databases. The manifest gives the commit as
050776c-dirty, because ``signoff run --record`` had written the tile's figures
into ``runs/signoff.csv`` of the checkout. ``make abstract-check`` passed at SS
and FF, and ``make abstract-check-rejects`` passed (the check failed the fast
Liberty read at SS, as it must). The largest difference of a class between the
abstract and the flat tile was 3.4 ps at SS (control hold) and 1.9 ps at FF.
At SS::

    class    check  pins      mean    largest  context  pin                            abstract       flat
    noc      hold   2144   +0.9 ps    +3.1 ps  u_tile_0 noc_in_data[113]                67.8 ps    64.7 ps  PASS
    control  hold   3520   +1.6 ps    +3.4 ps  u_tile_1 tcmd_data[31]                  138.6 ps   135.1 ps  PASS
    Abstract check: PASS

Flat timing
-----------

``make flat-timing-all`` was run on this run's sign-off netlists and parasitics
as soon as the engine's sign-off had written them, beside the rest of the run.
It passed at SS in both modes (setup +22 ps in the tiles and +18 ps at the top
in ``func``, latest insertion 549 ps, skew 76 ps) and failed at FF in both modes
by up to 4 ps of hold at ``noc_data[70]`` in six tiles (insertion 400 ps, skew
67 ps)::

    hold  u_tile_4   -0.003 ns  FAIL  u_tile_4/u_datapath/u_stream_if/noc_data[70]$_DFF_P_/D
    hold  u_tile_5   -0.004 ns  FAIL  u_tile_5/u_datapath/u_stream_if/noc_data[70]$_DFF_P_/D
    hold  top         0.004 ns  PASS  u_dispatch/credit_return[3]$_SDFF_PN0_/D

The NoC inputs that failed in ``clean_signoff_fourth`` (``noc_data[61]`` and
``[119]``) now pass, so the tile's second input repair did its part, but
``noc_data[70]`` kept only +6.3 ps alone at FF, and the flat frame takes about
10 ps from every input (run ``flat_input_hold``, which gives the fix that
followed).

The other own checks passed: four-state after reset at both levels, the scan
shift through every chain of both final netlists (4 chains of the tile, 34 of
the engine), the tile's floorplan and scan check on its final layout (55.5% of
the core), the SLVT share (18.3% tile, 9.6% engine, 17.5% assembled) and the
channels (12.024 um at most).

What this run shows
-------------------

Both levels pass sign-off on one build for the second time (after
``clean_signoff_first``), with the tile's hold at +5.0 ps where the fourth run
had +2.2 ps. The flat miss moved from ``noc_data[61]`` and ``[119]`` to
``noc_data[70]``, the input whose margin the tile's second repair left smallest.
Its cause is the frame offset between the engine and the flat timing, which the
engine's flow had covered for its own inputs only. The row ``flat_timing_hold``
of signoff/pending carries the new figures, and the row ``workload_seed_margin``
was closed by the RTL of ``command_handoff``, which this run does not contain.
