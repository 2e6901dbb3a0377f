Second routed tile and its whole sign-off run
=============================================

The tile rebuilt from synthesis with the fixes that the first whole run asked
for, then ``signoff run signoff/sdm_tile.toml -j 6 --record``, 15 minutes, both
modes at SS, TT and FF. Flow changes since ``tile_signoff_first``:

* synthesis maps register arrays to flops before the memory passes (de27b5e)
* the prefetch buffers stand 1.08 um apart, with the outline and the pins held
  (287dc31)
* the repairs keep 15 ps of hold margin instead of 10
* the restitch removes its dangling buffers through the resizer (1b4f91e)

Two runs on the way failed. Smaller clock leaves (20 sinks within 50 um) raised
the estimated latest clock arrival from 331 to 358 ps and were dropped, since
the hierarchy's insertion had only 7 ps left (``flat_timing_first``). With the
prefetch gap, the repair after the tree crashed::

    Signal 11 received
     2# odb::dbModITerm::getParent() const
     5# rsz::RepairDesign::repairDriver(...)

twice, at the same driver, with either leaf size. The restitch had destroyed two
unloaded buffers through odb, which left them in the resizer's own list of
drivers; removed by the resizer instead, the stage completed. The flow then ran
to GDS: 3,888 hold buffers after the tree and 597 after global routing, no
overflow, no router marker::

    SIGNOFF FAIL sdm_tile (not signed off): 18 passed; failed: structure, routing, clocks, record;
    open: gatesim, equiv, rtl, power, ir, slack, electrical

Routing, clocks and record failed only for their stale pending rows.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - setup, SS
     - -29 ps, clock gate enable
     - -6 ps, one endpoint (``close_gen`` to the walker's gate)
   * - hold, TT and FF
     - -17 and -20 ps on ``tcmd_data[167]``
     - -1 and -5 ps on ``tcmd_data[164]``
   * - slew over 320 ps, SS and FF
     - 32 to 51 pins, worst 390 ps
     - 12 and 25 pins, worst 360 ps
   * - clock pin slew, TT
     - 84 ps on 3 pins
     - 47 ps, passes
   * - router markers
     - 1 (abutting prefetch buffers)
     - 0
   * - rtl, registers that differ
     - 1,433 of 7,808
     - 4 of 8,172
   * - equiv, registers that differ
     - 1
     - 3

The new misses come from one fault. The restitch moves each ``scan_out`` port to
a new net behind a new buffer, and the old net of ``scan_out[0]`` and ``[1]``
kept the port's name and three and two functional loads. Written to the netlist
under that name it became the port bit, so the bit had two drivers (structure),
three registers no longer matched synthesis (equiv, rtl), and every bench run on
the final netlist failed (gatesim, and with it power and ir). The restitch now
renames that net (5a61290). The tile is not yet rebuilt with the fix, so a
copy of this routed tile got only that rename (a one-line odb edit, no cell or
wire changed) and a whole run of its own, with its own configuration pointing at
the copy::

    SIGNOFF FAIL sdm_tile (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir,
    record; open: slack, electrical

Every check under "failed" there failed only for its pending row: structure,
equiv, rtl (every register and SRAM input proved), the final-netlist benches and
drc pass, power is 49.4 mW (9.96 mW in the clock) and the static drop 0.39% on
VSS and 0.34% on VDD from the M5 pins, against 1.0%. Slack and electrical are
as in the table.

Figures of the run: 40,716 synthesized cells, 45,539 placed, cell area
6,756 um2 plus 5,087 um2 of SRAMs, utilization 56.2%, wire 370 mm, mean clock
latency 249 ps from the port with its driving cell, skew 67 ps, coverage 99.5%
of lines and 98.7% of branches, mutants 26 of 30 and 19 of 20.
