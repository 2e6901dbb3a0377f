Integration notes
=================

The engine is delivered as one hardened top (``sdm_engine``) that contains eight
copies of the hardened tile (``sdm_tile``). The chip sees only the engine.

Clock and reset
---------------

``clk`` is the only clock. It enters at the middle of the north edge and must
be synchronous with the host controller, the descriptor source and the NoC, whose
registers are clocked at the same insertion delay as ours (at most 595 ps from
the ``clk`` pin to the latest register at the slow corner). The port budgets
count from that mean arrival.

``rst_n`` is asynchronous and active low, and must be held for at least 8
cycles of a running ``clk``. The host controller, the descriptor source and the
NoC must reset their interface logic in the same period, because the engine
drops every transfer in flight.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay, from the mean clock arrival
   * - ``host*``
     - 400 ps
   * - ``cmd_*``, ``desc_*``, ``cpl_*``
     - 440 ps
   * - ``noc*``
     - 360 ps

The engine pins are driven by and drive buffers about the size of
``BUFx4_ASAP7_75t_L``, with 10 fF of load.

Placement and pins
------------------

The engine is a strip about five times as long as tall, placed between the host
interface controller on the north and the NoC on the south. The command,
descriptor and completion ports sit on the north edge above the centre, each
tile's host ports on the north edge above that tile, and each tile's NoC ports
and the scan ports on the south edge. Signals route on M1 to M7. M8 and M9
carry power only.

Power
-----

Power enters on M9 from the chip's bumps, each rail's bumps on a 50 um grid, each
bump a pad of about 16 um over one M9 strap of its rail. The engine's own static drop is held to 2.0% of the supply from those bumps and each
tile's to 1.0% from its M5 pins.

Scan
----

The engine has 34 scan chains: bits ``4N`` to ``4N+3`` of ``scan_in`` and
``scan_out`` belong to tile ``N`` and bits 32 and 33 to the shared logic. Shift
runs at 100 MHz with ``scan_en`` high. The chains invert, because the ASAP7 scan
flip-flop has only an inverted output.
