Seventh engine run: hold margin on the inputs of the top's own registers
========================================================================

Engine run 19 took the clock tree of engine run 16 again and ran global routing
to GDS from a snapshot of commit fe7469f, at 8 threads, on the views of
``tile_signoff_fifth``, then the threshold-swap ECO step and the final steps.
The stages before global routing are the same in that commit as in runs 16 and
17. The change answers the one miss of ``flat_timing_fifth``: hold at FF on
``scan_in[33]``, -3.5 ps.

What changed
------------

The flat timing counts the engine's input budgets from the mean clock arrival of
every register, the tiles' included, while the engine's flow and its sign-off
count them from the mean of the top's own registers, about 10 ps later at FF. The
hold repair after global routing now finds, by tracing each input's fanout, the
inputs that reach a top register (242: command, descriptor and completion
inputs, ``scan_en`` and ``scan_in[33:32]``), lowers their minimum input delay
by 10 ps for the repair, and sets it back before the stage writes its SDC. The
ECO step holds the same inputs to the same margin (``flow/sdm_engine/input_hold.tcl``,
``INPUT_HOLD_MARGIN``). Inputs that end at tile pins keep their budget.

Without ``-add_delay`` a second ``set_input_delay -min`` replaces the first, and
the same call with 0 restores it. We checked that in OpenSTA on a two-register
netlist before the run (slack -11.16, -21.16, then -11.16 ps). With
``-add_delay`` the smaller value stays, as ``engine_eco_hold_ports`` had found.

Global routing
--------------

::

    Hold: 242 inputs reach top registers and get 10 ps more hold in repair
    [INFO RSZ-0046] Found 1537 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1006 hold buffers.
    Slack slow: setup 10.0 ps (TNS 0.0), hold 26.0 ps (TNS 0.0)
    Slack fast: setup 176.7 ps (TNS 0.0), hold 1.1 ps (TNS 0.0)
    Electrical: 0 slew and 0 capacitance violations

The margin cost 579 hold buffers more than run 17 (427), and setup at SS came
out 2.2 ps better. Global routing had no overflow.

Detailed routing and the ECO step
---------------------------------

The router reached 0 markers in 70 minutes (11,294 after the first iteration),
while a tile route ran beside it. The ECO step::

    ECO before swaps: setup 22.2 ps (TNS 0.0) at SS, hold -4.6 ps (TNS -68.5) at FF
    ECO after 272 swaps: setup 22.2 ps (TNS 0.0) at SS, hold 0.4 ps (TNS 0.0) at FF
    ECO: 0 pins over their slew limit

Thirty-two hold endpoints stayed under the step's 5 ps target, read with the
tile derate and the input margin.

Sign-off
--------

``signoff run signoff/sdm_engine.toml -j 8 --record`` in an export of commit
411ea9c with the layout above and the tile's sign-off run beside it:
**SIGNOFF PASS**, 28 checks passed. The lock check read N/A in the export and
passed in the checkout (``--only lock``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``engine_signoff_sixth``
     - this run
   * - setup, SS
     - +19.9 ps
     - +19.7 ps (``cpl_ready`` to ``u_cpl_merge``)
   * - hold, FF
     - +3.6 ps
     - +3.6 ps (``u_station_3`` to a scan input of ``u_cmd_decode``)
   * - pins over the slew limit
     - 0
     - 0
   * - clock pin slew, TT (limit 60 ps)
     - 47.4 ps
     - 47.4 ps
   * - port skew, SS (limit 44.4 ps)
     - 24.1 ps
     - 23.7 ps
   * - static drop, VSS and VDD (limit 2%)
     - 1.56%, 1.28%
     - 1.56%, 1.28%
   * - power, workload at TT, tiles included
     - 426.4 mW
     - 426.4 mW
   * - cell area, own cells
     - 5,985 um2
     - 5,999 um2
   * - levels, mutants
     - passed, 30 of 30
     - passed, 100%

The flat timing of this pair, ``flat_timing_sixth``, passes in every context,
mode and corner. Our own checks on this layout passed: SLVT 9.3% of the engine's
own cells and 17.7% assembled, channels at most 12.024 um, and the scan shift
through all 34 chains of the engine's sign-off netlist with the tile's. Not run
here: the four-state check (the RTL is unchanged), the tile's own checks (the
tile is unchanged) and the abstract check.
