Sixth make signoff from a clean checkout
========================================

A fresh clone of commit 4129e02, with an empty build folder, ran ``make signoff``
at 8 threads from 10:06 and ended at 15:44 with status 0 (5 h 38 min). It is the first whole run of the RTL of the 35-cycle
command handoff (``command_handoff``) and of the engine's hold repair of every
input with 10 ps more (``flat_input_hold``). Beside it ran ``signoff run
--release`` of both levels on the same build (``release_1_0``), ``make handoff``,
the abstract check and an early start of the flat timing, as listed below.

**Both levels gave SIGNOFF PASS, and every own check passed, the flat timing
included, so the design is signed off on this build.**

Tile
----

The tree took 3 min 25 s and global routing with the hook's repairs 8 min 9 s
(433 hold buffers in the flow's repair, 338 in the second repair of the 605
inputs, setup +0.3 ps at SS and hold +5.6 ps at FF in the hook's figures, no
overflow). The detailed route reached 0 markers in 49 min 34 s with a peak of
18.9 GB, and the ECO step::

    ECO before swaps: setup 6.9 ps (TNS 0.0) at SS, hold 2.7 ps (TNS 0.0) at FF
    ECO after 6 swaps: setup 6.9 ps (TNS 0.0) at SS, hold 5.3 ps (TNS 0.0) at FF

Sign-off passed every check::

    slack output_setup/func/SS 0.005145 ns (at least 0), u_datapath/u_stream_if/host_select[0]$_SDFFE_PN0P_/QN to host_wdat_strb[0]
    slack hold/func/FF 0.005299 ns (at least 0), u_datapath/u_stream_if/noc_data[50]$_DFF_P_/QN to g_walker[0].u_walker/buffer_data[104]$_DFFE_PP_/SI
    clocks slew/func/TT 43.431 ps (at most 60), u_datapath/u_stream_if/noc_data[98]$_DFF_P_/CLK; 0 of 8207 pins over
    SIGNOFF PASS sdm_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +5.1 ps at SS (an output, +24.7 ps inside), hold +5.3 ps at FF, port skew
32.2 ps at SS (limit 44.4 ps), 0.37% drop on VSS and 0.34% on VDD, 0 DRC
markers, 46.2 mW on the workload at TT, 40,839 cells synthesized.

Engine
------

The tree took 15 min 13 s. Global routing with the hook's repairs took 62 min
11 s, 21 min more than in ``clean_signoff_fifth``, because 2,486 inputs now get
the 10 ps of extra hold where 242 did (825 hold buffers in the first repair and
236 in the second, against 705 and 196). The hook's figures were setup +0.3 ps
at SS and hold +0.1 ps at FF, with no overflow. The detailed route reached 0
markers in seven passes (10,647, 1,147, 581, 7, 1, 1, 0) in 1 h 16 min with a
peak of 23.9 GB, and the ECO step::

    ECO before swaps: setup 11.1 ps (TNS 0.0) at SS, hold -4.8 ps (TNS -105.4) at FF
    ECO after 247 swaps: setup 11.1 ps (TNS 0.0) at SS, hold 2.0 ps (TNS 0.0) at FF

Sign-off passed every check, ``levels`` included::

    slack setup/func/SS 0.011071 ns (at least 0), u_cmd_decode/template_mask[135]$_DFFE_PP_/QN to u_station_1/shared_fetch_req_addr[29]$_DFF_P_/SI
    slack hold/func/FF 0.004776 ns (at least 0), u_fetch_arb/entry_count[31]$_DFFE_PN_/QN to u_fetch_arb/entry_count[37]$_DFFE_PN_/SI
    clocks slew/func/TT 39.197 ps (at most 60), u_station_7/tile_tcmd_valid$_SDFF_PN0_/CLK; 0 of 7827 pins over
    SIGNOFF PASS sdm_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +11.1 ps at SS, hold +4.8 ps at FF, port skew 35.5 ps at SS (limit
44.4 ps), 1.48% drop on VSS and 1.21% on VDD, 0 DRC markers, 403.4 mW on the
workload at TT.

Flat timing
-----------

``make flat-timing-all`` was first run on this run's sign-off netlists and
parasitics as soon as the engine's sign-off had written them, and again by
``make signoff`` at its end. All four runs passed. No loaded net was without
parasitics or only partly annotated.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup, tiles
     - setup, top
     - hold, tiles
     - hold, top
     - insertion
     - skew
   * - SS, ``func``
     - +27 ps
     - +11 ps
     - +22 ps
     - +23 ps
     - 554 ps
     - 86 ps
   * - FF, ``func``
     - +218 ps
     - +189 ps
     - +4 ps
     - +4 ps
     - 400 ps
     - 74 ps
   * - SS, ``shift``
     - +1,705 ps
     - +334 ps
     - +22 ps
     - +23 ps
     - 554 ps
     - 86 ps
   * - FF, ``shift``
     - +3,405 ps
     - +502 ps
     - +4 ps
     - +4 ps
     - 400 ps
     - 74 ps

At FF::

    hold  u_tile_4    0.004 ns  PASS  u_tile_4/u_datapath/u_stream_if/noc_data[47]$_DFF_P_/D
    hold  u_tile_5    0.005 ns  PASS  u_tile_5/g_walker[0].u_walker/buffer_data[104]$_DFFE_PP_/SI
    hold  top         0.004 ns  PASS  u_cmd_decode/beat_word[0][54]$_DFFE_PN_/D
    clock insertion    0.400 ns  PASS  u_cpl_merge/release_context[3]$_DFF_P_/CLK (at most 0.595 ns)
    clock skew         0.074 ns  PASS  u_tile_1/u_datapath/u_sequencer/scan_pointer[2]$_SDFFE_PN0P_/CLK to u_cpl_merge/release_context[3]$_DFF_P_/CLK (at most 0.100 ns)
    Flat timing: PASS

The NoC input that missed by 4 ps in ``clean_signoff_fifth`` (``noc_data[70]``)
no longer shows among the worst, and the worst NoC input of any tile now has
+4 ps at FF in the flat frame, where the engine's own sign-off counts more. The
worst hold path inside the tiles is the same scan link as in the tile's own
sign-off (+5.3 ps there, +5 ps flat).

Hand-off and abstract check
---------------------------

``make handoff HANDOFF_LEVELS=sdm_tile`` (once the tile was closed) and then
``make handoff`` (once the engine's sign-off had started) wrote the 29 files
of the folder from this run's databases. The manifest names the commit as
4129e02-dirty, because ``signoff run --record`` had written the tile's figures
into ``runs/signoff.csv`` of the checkout; from the next commit on, the manifest
does not count that file. ``make abstract-check`` passed at SS and FF, and
``make abstract-check-rejects`` passed (the check failed the fast Liberty read
at SS, as it must). The largest difference of a class between the abstract and
the flat tile was 3.5 ps at SS (control hold) and 2.0 ps at FF::

    class    check  pins      mean    largest  context  pin                            abstract       flat
    noc      hold   2144   +1.0 ps    +3.1 ps  u_tile_0 noc_in_data[109]                86.1 ps    82.9 ps  PASS
    control  hold   3520   +1.6 ps    +3.5 ps  u_tile_7 fetch_rsp_valid                191.2 ps   187.6 ps  PASS
    Abstract check: PASS

The other own checks passed: four-state after reset at both levels, the scan
shift through every chain of both final netlists (4 chains of the tile, 34 of
the engine), the tile's floorplan and scan check on its final layout (55.4% of
the core), the SLVT share (17.5% tile, 9.6% engine, 16.7% assembled) and the
channels (12.024 um at most). ``make hold-classes`` on the final tile counts
3,012 hold buffers (1,438 at ports, 859 at clock-gate leaves, 458 on scan
links, 257 at SRAM pins), 1.0% of the core.

What this run shows
-------------------

Both levels pass sign-off on one build for the third time, and for the first
time every own check passes on the same build, so the row ``flat_timing_hold``
of signoff/pending is closed and the list is empty. The engine's repair of
every input with 10 ps more hold did what the probe in ``flat_input_hold``
predicted, at the cost of 160 more hold buffers and 21 minutes of global
routing. The RTL of the 35-cycle command handoff went through both flows with
no new timing class. The tile's setup margin is smaller than in the fifth run
(+5.1 ps at an output against +10.9 ps), and its hold larger (+5.3 ps against
+5.0 ps); as before, margins of a few ps move between detailed routes of the
same flow.
