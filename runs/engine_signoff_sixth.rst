Sixth engine run: hold of scan_en and of the tile outputs
=========================================================

Engine run 17 took the clock tree of engine run 16 (``engine_signoff_fifth``) and
ran global routing to GDS again from an export of commit 3f439d6, at 8 threads,
on the views of ``tile_signoff_fifth``. The stages before global routing are the
same in that commit as in run 16. Then came the threshold-swap ECO step and the
final steps again. The changes answer two misses of ``flat_timing_fourth``.

What changed
------------

* ``scan_en`` takes ``scan_in``'s minimum budget (0 from the mean clock arrival)
  in the hold repair after global routing and in the ECO step
  (``SCAN_ENABLE_HOLD``). The flow frees the port's case so that the chains are
  timed, but a port without an input delay starts no path, so no hold repair had
  seen its paths to the ``SE`` pins (-91 ps at SS in ``shift`` in the flat
  timing).
* In the same repair, the tile's arcs take an early derate of 0.85 instead of
  0.95 (``TILE_EARLY_DERATE``). The tile's view gives each output one
  clock-to-output arc, and at FF the flat timing found the stations' hold on
  ``fetch_req_addr`` 15 ps worse than the view did. On the routed engine of run
  16 the derate gave -13.5 ps at worst at FF on those paths, against -10 ps flat,
  and no negative hold slack at SS.
* Hold repair at the low capacitance of sparse wires now applies at FF only
  (commit fa2a295), which run 16 did not have.

Global routing
--------------

::

    [INFO RSZ-0046] Found 1409 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -71.489 | -6638.789 | u_fetch_arb/entry_addr[250]$_DFFE_PN_/SE
    [INFO RSZ-0032] Inserted 427 hold buffers.
    Slack slow: setup 7.8 ps (TNS 0.0), hold 26.0 ps (TNS 0.0)
    Slack fast: setup 173.8 ps (TNS 0.0), hold 1.1 ps (TNS 0.0)
    Electrical: 0 slew and 0 capacitance violations

The repair began at the ``SE`` pins that the flat timing had found. With the low
capacitances kept to FF, the ready inputs no longer took 60 ps hold buffers, and
setup stayed positive at SS (-24.4 ps in run 16, with 760 hold buffers). Global
routing had no overflow.

Detailed routing and the ECO step
---------------------------------

The router reached 0 markers in 65 minutes (10,927 after the first iteration).
The ECO step, which reads hold with the same tile derate::

    ECO before swaps: setup 21.8 ps (TNS 0.0) at SS, hold -4.4 ps (TNS -70.8) at FF
    ECO after 250 swaps: setup 21.8 ps (TNS 0.0) at SS, hold 0.4 ps (TNS 0.0) at FF
    ECO: 0 pins over their slew limit

Thirty-two hold endpoints stayed between 0.4 and 4.9 ps under the step's 5 ps
target, 27 of them station registers (25 on ``fetch_req_addr``), read under the
derate.

Sign-off
--------

``signoff run signoff/sdm_engine.toml -j 8 --record`` in an export of commit
2a0f074 with the layout above and the tile's sign-off run beside it:
**SIGNOFF PASS**, 28 checks passed. The lock check read N/A in the export and
passed in the checkout (``--only lock``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``engine_signoff_fifth``
     - this run
   * - setup, SS
     - +12.7 ps
     - +19.9 ps
   * - hold, FF
     - +4.6 ps
     - +3.6 ps
   * - pins over the slew limit
     - 0
     - 0
   * - clock pin slew, TT (limit 60 ps)
     - 38.6 ps
     - 47.4 ps (``u_station_5/shared_tcpl_data[6]``)
   * - port skew, SS (limit 44.4 ps)
     - 23.8 ps
     - 24.1 ps
   * - static drop, VSS (limit 2%)
     - 1.56%
     - 1.56%
   * - power, workload at TT, tiles included
     - 426.4 mW
     - 426.4 mW
   * - cell area, own cells
     - 5,941 um2
     - 5,985 um2
   * - levels, mutants
     - passed, 30 of 30
     - passed, 30 of 30

The flat timing of this pair is ``flat_timing_fifth``. It passes at SS in both
modes and at FF everywhere but one top scan link (-3.5 ps), whose budget the
flat timing counts from an earlier reference than the engine does: after global
routing the top's taps sat 10 to 26 ps after the tiles at FF
(``Clock report: tap shared 899 registers, +35.1 ps at SS, +26.0 ps at FF from
its tiles``), so the top's own mean arrival lies later than the mean of all
registers. The abstract check on this pair failed every class as before (largest
difference +172.9 ps, hold at ``u_tile_1/host_rreq_key[15]`` at SS), because the
engine's ports and the tile are unchanged.

Our own checks on this layout passed: SLVT 9.3% of the engine's own cells and
17.7% assembled, channels at most 12.024 um, and the scan shift through all 34
chains of the engine's sign-off netlist with the tile's. Not run here: the
four-state check (the RTL is unchanged) and the tile's own checks (the tile is
unchanged).
