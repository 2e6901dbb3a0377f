Fifth engine run: on the signed-off tile
========================================

The engine rebuilt on the views of ``tile_signoff_fifth``: synthesis to
placement from an export of commit 017bb1b (4 threads, on the fourth tile's
views, whose abstract is the same file), clock tree to GDS from an export of
commit 1a980c9 (8 threads, engine run 16), then the threshold-swap ECO step of
commit 135dbfd and the final steps again. The changes answer the misses of
``engine_signoff_fourth``.

Hold at the descriptor port
---------------------------

``engine_signoff_fourth`` missed hold by 15.2 ps at FF on 31 ``desc_rsp``
endpoints, which global routing had shown met by 6 to 11 ps. The port buffers
sat 136 um south of their ports beside the ``u_fetch_arb`` registers, so the
outside driver drove an isolated M3 wire. The platform's layer values gave it
21.6 fF, extraction 11.5 fF (0.085 fF/um against 0.154), and the path came out
28 ps faster at sign-off. Over single-layer nets of that run the extraction's
5th percentile was 0.132, 0.085, 0.128, 0.097, 0.096 and 0.123 fF/um on M2 to
M7, against a least-squares fit close to the platform's values, so the
platform's values hold on average and overstate isolated wires.

* Each port buffer goes back to its port after global placement
  (``post_resize.tcl``, 6,567 buffers), so that the long wire is behind a buffer
  of ours.
* Hold after global routing is repaired with the 5th-percentile capacitances.
  In this run they were set at both corners, and the repair then judged setup on
  them too: it put 60 ps hold buffers on the ready inputs (``desc_req_ready``,
  ``cpl_ready``), which cost up to 24 ps of setup at SS once the platform's
  values were back. Commit fa2a295 keeps the low values to FF; this run does not
  have it.

Slew across the tiles
---------------------

The 27 slew pins of ``engine_signoff_fourth`` were 1.15 to 1.74 times their
global-route estimate (``place17971/A``: 217 ps estimated, 378 ps routed; the
route ran 201 um for 127 um between its pins, 72 um of it up and down on M5 in
the channels). Repair now aims 45% under the limit. On global routes the run
had no pin over the limit.

Clock: a delay buffer ahead of each tile pin
--------------------------------------------

With the tile's mean latency 70 ps lower since its fourth run, clock tree
synthesis on the fourth tile's views left the shared column's taps 56 ps (SS)
and 31 ps (FF) after the tile registers with no delay buffer to take out. Two
delay buffers ahead of every tile pin moved the pins by 58 ps and 35 ps, and the
shared tap then took a buffer of its own, so one buffer was kept
(``TILE_PIN_DELAY``). From the flow's log on the fifth tile's views::

    Clock report slow: tile pins 288.4 to 291.4 ps, tiles' mean 484.5 ps (pins plus 194.6 ps)
    Clock report slow: 7828 top registers at 489.1 to 525.9 ps, mean 502.9 ps (+18.4 ps from the tiles' mean)
    Clock report fast: 7828 top registers at 341.7 to 369.0 ps, mean 352.5 ps (+3.3 ps from the tiles' mean)
    Clock report: latest top register 560.6 ps, latest tile pin 309.5 ps with the late derate

On global routes the top's mean moved to +29.9 ps (SS) and +16.2 ps (FF) from the
tiles', and the trim after global routing made one delay buffer of seven taps
the fastest.

Two crashes of the router
-------------------------

The first two global-routing runs of the previews stopped with signal 11 in
``grt::GlobalRouter::addDirtyNet`` during ``detailed_placement``: once after the
clock trim destroyed a delay buffer and its net inside the incremental route,
once after ``repair_design`` had made 13 buffers outside it. The trim now swaps
a delay buffer for the fastest trim buffer, and every repair after global
routing runs inside the incremental route (commit 1a980c9).

Global routing
--------------

::

    Slack slow: setup -24.4 ps (TNS -269.3), hold 16.6 ps (TNS 0.0)
    Slack fast: setup 160.5 ps (TNS 0.0), hold -2.9 ps (TNS -13.5)
    Electrical: 0 slew and 0 capacitance violations

The setup misses are the ready and credit inputs of the shared ports into
``u_fetch_arb`` and ``u_cpl_merge`` (``desc_req_ready`` to
``fetch_req_credit[5]``, ``cpl_ready`` to ``g_queue[5].full[0]``), each behind a
60 ps hold buffer of the repair at low capacitance and, where the port buffer
now stands at the port, two wire buffers. The run went on to detailed routing,
since the threshold-swap ECO could take the worst of it and no other fix fitted
in the session.

Detailed routing and the ECO step
---------------------------------

The router reached 0 markers in 84 minutes at 8 threads (11,108 after the first
iteration). The threshold-swap ECO step then read the routed engine with the
flow's extraction at both corners::

    ECO before swaps: setup -6.4 ps (TNS -12.1) at SS, hold -3.8 ps (TNS -67.8) at FF
    ECO after 227 swaps: setup 12.6 ps (TNS 0.0) at SS, hold 4.6 ps (TNS 0.0) at FF
    ECO: 0 pins over their slew limit

Of the 227 swaps, 222 slowed a cell from L to R (hold), and the rest sped up a
cell on a setup path. Five hold endpoints stayed between 4.6 and 5.0 ps, under
the step's 5 ps target. On the routed engine of ``engine_signoff_fourth`` the
same step had read the 27 slew pins at the figures that sign-off reported
(377.6 ps at ``place17971/A``) and its hold at -14.7 ps against sign-off's
-15.2 ps.

Sign-off
--------

``signoff run signoff/sdm_engine.toml -j 8 --record`` in an export of commit
1ff0230 with the layout above and the tile's sign-off run beside it:
**SIGNOFF PASS**, 28 checks passed. The lock check read N/A in the export and
passed in the checkout (``--only lock``). A first start of the same run was
stopped after 13 minutes, because its electrical and slack checks passed under
rows of ``signoff/pending`` that would have failed the verdict as stale; the rows
were removed and the run started again.

.. list-table::
   :header-rows: 1

   * - figure
     - ``engine_signoff_fourth``
     - this run
   * - setup, SS
     - +28.0 ps
     - +12.7 ps (``desc_req_ready`` to ``u_fetch_arb/g_queue[5].full[0]``)
   * - hold, FF
     - -15.2 ps, 31 endpoints
     - +4.6 ps
   * - pins over the slew limit
     - 27 (worst 389 ps)
     - 0 (worst 269 ps, SS)
   * - clock pin slew, TT (limit 60 ps)
     - passed
     - 38.6 ps
   * - port skew, SS (limit 44.4 ps)
     - passed
     - 23.8 ps
   * - static drop, VSS and VDD (limit 2%)
     - 0.84%, 0.80%
     - 1.56%, 1.28%
   * - power, workload at TT, tiles included
     - not comparable (the levels check was open)
     - 426.4 mW
   * - levels
     - open (third tile)
     - passed on ``tile_signoff_fifth``
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The drop rose by 0.7 points on both rails, with the worst points over tiles 1 and
5 at mid-height. It agrees with the estimate of the grid study (run
``engine_ir_grid``: about 1.5% on VSS and 1.3% on VDD for this grid), where a third
of the drop on VSS is the tile's own M5 pin between its mid-height and the wide
M6 pair. The fourth run's 0.84% lies below that estimate, and its sign-off folder
no longer exists, so we cannot say which tile currents it drew (this run's
``ir/VSS.log`` gives 426 mW in total, the tiles included). The tile's own 0.40% and this 1.56% add
to 1.96% against the 3% target. Our own checks on the final layouts passed: SLVT
9.5% of the engine's own cells and 17.7% assembled, channels at most 12.024 um,
the four-state check, and the scan shift through every chain of both final
netlists (tile 43 s, engine 173 s). The flat timing of this pair is
``flat_timing_fourth``.
