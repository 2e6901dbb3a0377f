Eleventh make signoff from a clean checkout
===========================================

A fresh clone of commit c4b2ce4 (NoC pulls that grow while the reorder cannot
take them, and a pull queue of eight) ran ``make signoff`` at 8 threads from
01:14 UTC. It was stopped while the tile's timing views were written, because
the tile's RTL changed again (commits 0fed071 and dc8377c), so only the tile
was laid out. Its global routing gave::

    Hold: 605 inputs repaired with 10 ps more hold
    Slack slow: setup 1.1 ps (TNS 0.0), hold 22.4 ps (TNS 0.0)
    Slack fast: setup 117.2 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)

Detailed routing ended with no violation, and the ECO step gave::

    ECO before swaps: setup 16.6 ps (TNS 0.0) at SS, hold 1.4 ps (TNS 0.0) at FF
    ECO after 9 swaps: setup 16.6 ps (TNS 0.0) at SS, hold 5.0 ps (TNS 0.0) at FF

The floorplan check on the final tile (run by hand on the clone's database,
``check_floorplan.tcl``) passed with::

    utilization 55.9%, core 115.13 x 184.41 um

against 55.8% in ``clean_signoff_ninth`` and 55.4% in ``clean_signoff_sixth``,
0.1% under the edge of 53 +- 3.

The slow timing view gave ``host_wdat_ready`` a setup of 164 to 183 ps over
the input slew range (rise and fall), against 171 ps in
``clean_signoff_ninth``, whose engine missed setup on that pin by 9.9 ps at
global routing. A report of the routed tile (OpenROAD ``report_checks -from``
on the final database with its SPEF, slow libraries and the tile's SDC) showed
the pin reaching ``requests_open`` through an input buffer and seven gates,
323 ps from the pin to the flop's D, at +17.7 ps against the tile's 450 ps
budget::

    680.1 v host_wdat_ready (in)
    714.8 v input454/Y (BUFx2_ASAP7_75t_L)
    771.7 ^ u_datapath/u_stream_if/_2838_/Y (NAND2x1_ASAP7_75t_SL)
    ...
    973.5 ^ u_datapath/u_stream_if/_2874_/Y (XNOR2x2_ASAP7_75t_R)
   1003.0 ^ u_datapath/u_stream_if/_2875_/Y (AND2x2_ASAP7_75t_R)
   1003.0 ^ u_datapath/u_stream_if/requests_open[1]$_SDFFE_PN0P_/D

The XNOR shows that synthesis had put the count's increment behind the select
that the pin drives. Commit dc8377c keeps the count plus one and minus one in
registers, so the pins only select. ``host_wreq_ready`` met at +17.5 ps on the
same count, and ``noc_out_ready`` at +23.1 ps on ``noc_held``.

Both fixes, with the larger core of commit 898b718, go into
``clean_signoff_twelfth``. Neither the engine, the tile's sign-off nor our own
checks ran in this run.
