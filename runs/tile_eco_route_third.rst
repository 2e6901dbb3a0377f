ECO on the routed tile: third attempt, stopped by DRT-1231
==========================================================

The routed tile of the third whole sign-off run (``tile_signoff_third``, RTL
9822bda) missed hold at FF by 4 ps on 84 ``fetch_rsp_data`` endpoints, the slew
limit at SS on one pin, and the clock-pin slew limit at TT on 6 register clock
pins. The scripted ECO step was run on a copy of that database in a work area
of its own, at four threads. The flow's final steps were to follow on its
result, but no run got that far::

    make -f flow/flow.mk -f flow/eco.mk tile-eco TILE_ECO_HOME=<copy> TILE_ECO_CORES=4
    make -C $FLOW_HOME NUM_CORES=4 ... WORK_HOME=<copy> do-finish

Why the router redid the whole tile
-----------------------------------

Both earlier attempts extracted parasitics in the session that then ran
``detailed_route``. Extraction reorders the wires in the database, and the
router no longer finds them joined to their pins. On the ORFS ``gcd`` example,
routed by the flow, ``extract_parasitics`` followed by ``detailed_route`` with
no other change gave 50 errors of the kind::

    Error: _194_ 4 pin not visited #guides = 53
    [ERROR DRT-0206] checkConnectivity error.

while the same route without the extraction ended clean after its fourth
iteration. We take the markers of the second attempt to have the same cause,
though the tile was not routed after an extraction with nothing else changed.
``detailed_route`` alone on the unchanged routed tile read::

    Completing 30% with 205 violations.

against 3,089 at the same point of the flow's own route and 646,061 in the second
attempt. The router has no incremental mode. On ``gcd`` it changed the wires of
431 of 443 nets after one added buffer, but from wires that it can read it
starts close to the end.

The step therefore extracts in a session of its own (``ECO_STEP=extract``), and
the repair session reads that SPEF for each corner. Nets that the repair leaves
alone also get back their own guides after the incremental global route. Whether
new guides alone slow the router on the tile was not tried.

Repair
------

On the routed tile's own extraction, with the SDC sourced on the routed tree,
the step read the figures of sign-off::

    worst slack max 8.61
    worst slack min -3.94
    u_tile_ctrl/arrival_data[1][35]$_DFFE_PP_/D  320.00  320.00   -0.00 (VIOLATED)
    u_datapath/u_stream_if/host_odd[34]$_DFFE_PP_/CLK             136.8

The slow clock pins sit on two leaves below the gates of ``u_stream_if``,
``clknet_4_9__leaf_u_datapath/u_stream_if/_2098_`` and
``clknet_4_8__leaf_u_datapath/u_stream_if/_2099_``. Each BUFx24 drives a few
registers next to itself and three more (``host_odd[34..36]``,
``host_even[34..36]``) 77 um away. The step splits a leaf where a pin reaches the
sign-off limit of 60 ps at SS, since a pin is never faster there than at TT. The
buffer gets a copy at the far registers, fed from the same net, so the split
adds no level to the tree, and the target for the moved pins is 45 ps at SS. The
free leaves between 45 and 50 ps at SS stay as they are, since they read 46 ps
at most at TT::

    ECO: clknet_4_9__leaf_u_datapath\/u_stream_if\/_2098_ split, 3 of 8 sinks moved ...
    ECO: clknet_4_8__leaf_u_datapath\/u_stream_if\/_2099_ split, 3 of 6 sinks moved ...
    [INFO RSZ-0038] Inserted 19 buffers in 16 nets.
    [INFO RSZ-0046] Found 197 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 242 hold buffers.
    ECO: 492 nets to route again, 229 wires removed
    ECO: guides of 43889 unchanged nets restored

``repair_design`` ran with 10% slew and load margins, hold repair with 5 ps,
which is the flow's margin and covers only the step from this extraction to
sign-off's. Setup stayed positive, so setup repair was skipped. Only the 263 new
cells moved in legalization (at most 19 um).

Routing
-------

The first run was killed by the kernel for want of memory 35 minutes in, during
the second iteration, while another tile route took 18 GB of the machine's 47 GB
beside it. The second ran with the same repair::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 560 violations.
        Completing 100% with 1458 violations.
    [INFO DRT-0199]   Number of violations = 1610.
    [INFO DRT-0267] cpu time = 01:15:35, elapsed time = 00:19:33, memory = 18333.77 (MB), peak = 19320.16 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 621 violations.
    [INFO DRT-0199]   Number of violations = 621.
    [INFO DRT-0267] cpu time = 01:24:16, elapsed time = 00:21:36, memory = 18205.13 (MB), peak = 19448.81 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 40% with 618 violations.
    [ERROR DRT-1231] Pin g_walker\[0\].u_walker/entry\[1\]\[92\]$_DFFE_PP_/SE does not have access point

The flow's own route of the tile had 14,540 markers after its first iteration
and 1,831 after its second, so the route was converging, but at four threads on
a shared machine each iteration took 20 minutes. It had not finished at 40
minutes, the bound we had set, and we let it run on. The whole step took 52:47
(pin access 3:44), with 19.9 GB at most.

The pin belongs to ``net5533``, a scan-enable net of 25 pins that the repair
never touched. The error carries no pin name to the script, so a retry inside
the same run is not possible. ``ECO_CLEAR_NETS`` now names such nets for the
next run, which removes their wires with the changed ones. A third run with
``ECO_CLEAR_NETS=net5533`` (493 nets to route again) was killed for want of
memory too, 11 minutes in and early in the first iteration, beside another
8-thread route of 20 GB. No run has therefore written a routed result, and the
router's final DRC count, ``do-finish`` and the timing after the ECO are not
part of this record. The step needs about 20 GB and a machine that has them for
an hour at four threads.

Figures
-------

Before, from an OpenSTA session of our own on the routed tile's ``6_final.odb``
and ``6_final.spef`` (SPEF read for each corner, SDC sourced on the routed tree,
scan enable free), next to sign-off's figures. The last column stays empty
because no run has reached ``do-finish`` yet.

.. list-table::
   :header-rows: 1

   * - check
     - sign-off, third run
     - own session, before
     - after the ECO
   * - setup, SS
     - +8.6 ps
     - +8.61 ps
     - not measured
   * - hold, FF
     - -4.0 ps, 84 endpoints
     - -3.94 ps, TNS -137.5 ps
     - not measured
   * - slew, SS
     - 1 pin at 320 ps
     - ``arrival_data[1][35]`` at 320.00 ps
     - not measured
   * - clock-pin slew, TT
     - 135 ps on 6 pins
     - 135.5 ps on 6 pins
     - not measured
   * - clock-pin slew, SS
     - not judged
     - 136.8 ps, 25 pins above 45 ps
     - not measured
   * - router markers
     - 0
     - 0 (the flow's route)
     - 618 in the second iteration, when stopped

The far registers arrive 31 ps after the mean at SS (303.8 ps against
272.9 ps), so the split should also bring them nearer the mean.

Not checked
-----------

* The routed result: DRC, antennas, timing after extraction, ``do-finish``.
* ``signoff`` was not run on any ECO database.
* Whether the restored guides matter on the tile, or the extraction alone
  explains the second attempt.
* Whether clearing ``net5533`` clears DRT-1231, or only moves it to another pin.
* The hold repair took every endpoint below 5 ps, 197 of them against
  sign-off's 84 misses, scan shift paths included since the scan enable is free
  in the repair. Setup after the 242 buffers was not read.

On the routed tile of ``tile_signoff_fourth``
---------------------------------------------

The step ran twice more, 8 threads, on a copy of that tile's routed database
(``make -f flow/flow.mk -f flow/eco.mk tile-eco TILE_ECO_CORES=8``). Its own
extraction read the sign-off figures closely (setup +9.55 ps, hold +0.10 ps
against sign-off's -0.06 ps)::

    ECO before repair: 9 register clock pins above 45 ps at the slowest corner
    ECO: 1 clock leaves split
    [INFO RSZ-0038] Inserted 16 buffers in 13 nets.
    [INFO RSZ-0032] Inserted 27 hold buffers.
    ECO: 82 nets to route again, 38 wires removed

Detailed routing stopped in its third iteration on DRT-1231 at
``u_host_req/u_write_skid/odd[112]`` SI, a scan link the repair had not touched.
A second run also routed the nets of every cell within 2 um of a new or moved
cell (2,368 cells, 3,306 nets): its iterations read 7,059 and 845 markers, and it
stopped on the same pin. That change was not kept. Three runs have now ended on
DRT-1231 at an untouched scan pin (SE once, SI twice), so the next attempt
should look at what blocks that pin's access (the new cells placed beside it,
padding around new cells in the legalization) rather than at which nets are
rerouted.
