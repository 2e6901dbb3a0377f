Ninth make signoff from a clean checkout
========================================

The first layout of the mixed-direction mend. A fresh clone of commit aa6c3a2,
with an empty build folder, ran ``make signoff`` at 8 threads from 18:58 UTC. The
tile signed off. The engine missed setup at global routing on a tile pin whose
path inside the tile the mend had lengthened, and the run was stopped in the
engine's detailed routing, after the RTL had been changed (below).

First attempt, at e19b073
-------------------------

A clone of e19b073 (eight command ends in the sequencer) ran into a crash of
OpenROAD in the tile's global routing stage, in the setup repair after global
routing::

    Signal 11 received
     2# drt::FlexPA::instancesAreAbuting(drt::frInst*, drt::frInst*) const
     7# est::EstimateParasitics::updateParasitics()
     8# rsz::Resizer::journalRestore()
     9# rsz::RepairSetup::repairSetup_Legacy(...)

The repair had stopped at -22.5 ps on ``host_wdat_data[33]``. The RTL changed
twice before the next attempt (six command ends, the reorder's ready bound), so
the crash was not repeated on the same netlist, and whether it comes back on a
given netlist is not known.

Tile
----

The tile synthesized to 41,858 cells at e19b073 (40,945 in
``clean_signoff_eighth``), and its placement reported 11,284 um2 against 11,165.
At aa6c3a2 global routing gave::

    Hold: 605 inputs repaired with 10 ps more hold
    Slack slow: setup 0.9 ps (TNS 0.0), hold 15.6 ps (TNS 0.0)
    Slack fast: setup 118.7 ps (TNS 0.0), hold 7.4 ps (TNS 0.0)

The detailed route took 42 min 37 s at a peak of 19.0 GB, in seven passes
(14,667, 2,064, 1,339, 41, 13, 13, 0 markers), and the ECO step::

    ECO before swaps: setup -3.7 ps (TNS -13.3) at SS, hold 4.3 ps (TNS 0.0) at FF
    ECO after 11 swaps: setup 8.8 ps (TNS 0.0) at SS, hold 5.6 ps (TNS 0.0) at FF

The final design area is 11,831 um2 of cells and SRAMs (11,755 um2 in
``clean_signoff_eighth``). The tile's views give ``host_wreq_ready`` a setup of
128.5 ps rising and 165.8 ps falling at the smallest input transition at SS,
against 176.5 and 155.4 ps in ``clean_signoff_eighth``. The write-request count
now takes the pin as a select, so the worst of the two is 10.7 ps smaller. This
is the port whose engine path missed setup by 11.0 ps at global routing in
``clean_signoff_seventh``, with the port buffer that sign-off requires.

The tile's sign-off and the engine's flow started side by side at 20:08. The
tile's sign-off passed every check, the benches with the mixed-direction rates
included::

    slack setup/func/SS: 0.008757 ns (at least 0), u_datapath/u_shifter/stage6_dir$_DFFE_PP_/QN to u_datapath/u_pi_engine/_2970_/ENA
    slack output_setup/func/SS: 0.025112 ns (at least 0), u_host_req/u_read_skid/read_pointer[4]$_SDFFE_PP0P_/QN to host_rreq_addr[23]
    slack hold/func/FF: 0.005642 ns (at least 0), u_datapath/u_stream_if/host_last$_DFF_P_/QN to u_datapath/u_reorder/queue[0][265]$_DFFE_PP_/SI
    clocks slew/func/TT: 43.301 ps (at most 60), u_datapath/u_shifter/stage6_raw_data[48]$_DFFE_PP_/CLK; 0 of 8302 pins over
    clocks port_skew/func/SS/clk: 0.025616 ns (at most 0.0444)
    ir drop/VSS: 0.41714 % (at most 1)
    ir drop/VDD: 0.32257 % (at most 1)
    power total: 46.38 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS sdm_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Engine
------

Global routing of the engine on that tile ended at 21:39::

    Slack slow: setup -9.9 ps (TNS -88.8), hold 22.3 ps (TNS 0.0)
    Slack fast: setup 167.8 ps (TNS 0.0), hold 0.3 ps (TNS 0.0)
    Clock report slow: top mean +30.9 ps from the earliest tile's registers and +28.2 ps from the latest
    Clock report slow: worst setup slack into a tile from a port -9.9 ps (host3_wdat_ready to u_tile_3/host_wdat_ready)
    Clock report fast: worst hold slack into a tile from a port 25.0 ps (noc4_in_data[114] to u_tile_4/noc_in_data[114])
    Clock report: latest top register 604.0 ps, latest tile pin 335.4 ps with the late derate

In ``clean_signoff_eighth`` the same line gave +11.0 ps on ``host3_wreq_ready``.
The tile view of this run gives ``host_wdat_ready`` a falling setup of 171.1 ps at
the smallest input transition, against 136.1 ps in ``clean_signoff_eighth``. The
mend had put the accepted last beat through a subtractor and a zero compare
before ``host_wdat_valid``. Commit 54a2422 makes the count move by one from
finished sums and takes whether a request stays open from two compares of the
registered count, so that the pin passes only an AND, a select, an OR and an AND.
This run was stopped, and the next one lays out 54a2422.
