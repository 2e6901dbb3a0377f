Flat timing in shift with the port reference chosen before the case
====================================================================

The engine and tile of ``clean_signoff_first``, unchanged, timed once more in
``shift`` at FF and SS with the shift SDCs of commit 6faf83e changed in one way:
the port reference (``set outside [at_mean_arrival clk]``) is now chosen before
``set_case_analysis 1 [get_ports scan_en]``, in the engine's SDC and in both
versions of the tile's. ``make flat-timing`` at 4 threads, one corner a session,
on the sign-off netlists and SPEF of that run, logs outside the checkout. Each
run took about 10 minutes.

**Both runs pass. The flat timing's hold miss at FF in** ``shift`` **is closed.**

Cause and fix
-------------

In ``clean_signoff_first`` hold at FF in ``shift`` failed by up to 6.2 ps on
``nocN_in_valid`` of every tile and by 3 ps at a ``cmd_`` input, while the same
paths passed in ``func``. The SDC chose its reference register with ``scan_en``
already held at 1. OpenSTA then drops the rising arc of the ASAP7 clock gate, so
every register behind a gate had no rising arrival and dropped out of the mean,
and the register nearest that mean (``u_tile_4/u_tile_ctrl/queue_context[63][1]``)
was one that the whole tree does not put at its middle. In shift the gates pass
the clock to those registers as in ``func``, so the physical mean is that of
every register. With the reference chosen before the case, the flat timing
chose the register of ``func``::

    before  347.435 ^ u_tile_4/u_tile_ctrl/queue_context[63][1]$_DFFE_PP_/CLK
    after   354.575 ^ u_tile_5/u_datapath/u_shifter/stage6_raw_data[70]$_DFFE_PP_/CLK

The flat timing itself frees ``scan_en`` after reading the SDC (both of its values
are timed at 10 ns), so the case only ever decided the reference.

The sign-off of each level is not changed by this. ``signoff run --only timing``
of both levels with the new SDCs (own output folders, SIGNOFF PARTIAL, every
slack, electrical, parasitics and corners item passed) chose the same reference
registers as ``clean_signoff_first`` at every corner and mode, and the effective
SDCs of ``shift`` at FF are the same line for line (sorted) as that run's. At a
single level the registers nearest the two means happen to be the same.

Figures
-------

::

    hold  u_tile_4    0.001 ns  PASS  u_tile_4/u_datapath/u_stream_if/noc_waiting$_DFF_P_/D
    hold  top         0.002 ns  PASS  u_cpl_merge/entry_context[39]$_DFFE_PN_/D
    registers without a rising clock arrival: 0
    clock insertion    0.403 ns  PASS
    clock skew         0.075 ns  PASS
    Flat timing: PASS

.. list-table::
   :header-rows: 1

   * - run
     - setup, tiles and top
     - hold, tiles and top
     - insertion, skew
   * - FF ``shift``, ``clean_signoff_first``
     - +3,562 ps, +514 ps
     - -6.2 ps, -3 ps (FAIL)
     - 403 ps, 75 ps
   * - FF ``shift``, this run
     - +3,554 ps, +507 ps
     - +1 ps (``u_tile_4``), +2 ps (PASS)
     - 403 ps, 75 ps
   * - SS ``shift``, ``clean_signoff_first``
     - +1,932 ps, +347 ps
     - +19 ps, +26 ps
     - 547 ps, 85 ps
   * - SS ``shift``, this run
     - +1,927 ps, +342 ps
     - +23 ps, +26 ps
     - 547 ps, 85 ps

``func`` was not run again, because its SDC did not change; its figures stay
those of ``clean_signoff_first`` (hold +1 ps in the tiles and +2 ps at the top
at FF). Every loaded net was annotated and no endpoint was unconstrained.

What was not run
----------------

No layout was rebuilt and no whole ``make signoff`` ran with the new SDCs. The
hold margin at FF stays thin in both modes (+1 ps at ``u_tile_4``). A first
attempt of the FF run gave the path of the stitched SPEF relative to the
checkout, and OpenSTA stopped after reading the SDC with ``Error 341:
flat_timing.tcl line 1, incomplete command at end of file``; the target failed,
and with the absolute path that ``make`` gives by default the run passed.
