Command handoff in 35 cycles
============================

``make workload-seeds`` on the RTL of commit 9822bda gave 33.08 cycles per block
at seed 2, from one pause of 6 cycles on tile 7::

    tile 7 handoff to command 3 (ctx 3): noc_out paused 6 cycles; H 5 D 38 R 186, H + D + R 229 against 223; engine 9 + 16 + 9 + 8 cycles
    FAIL seed 2: 33.08 cycles per block

The workload sends a context's next command only after that context's
completion, so the other context's command of 264 beats must cover the engine's
own cycles of the handoff and the host's and descriptor source's (H + D + R).
The engine took 42 cycles, which left 223 for H + D + R.

Cause
-----

A cycle trace of that handoff (a copy of the engine bench with prints on tile 7,
not committed) gave these registers. Three groups existed only for the order of
work, not for timing:

* The tile wrote a new command into the context table and read it back before
  the walk and the first segment fetch started, and the fetch state loaded a cycle
  after the next-command register.
* The tile's done record waited for the flop of the accepted end before the
  context table read for the completion's identifier began.
* The dispatch held a command one cycle in its register so that the busy lookup
  belonged to it, and sent it in the cycle after the take.

.. list-table::
   :header-rows: 1

   * - path
     - commit 9822bda
     - commit ebbbbeb
   * - last beat accepted on ``noc_out`` to ``cpl_``
     - 9 (tile 5, station 1, merge 3)
     - 7 (tile 3, station 1, merge 3)
   * - ``cmd_`` to ``desc_req``
     - 16 (decoder 2, dispatch 2, station 1, tile 6, station 1, arbiter 3, one
       cycle waiting for the lookup)
     - 11 (decoder 2, dispatch 1, station 1, tile 3, station 1, arbiter 3)
   * - first descriptor to ``host_rreq``
     - 9
     - 9
   * - first read beat to ``noc_out``
     - 8
     - 8
   * - engine's share of a handoff
     - 42
     - 35

Fix
---

The tile starts a command's walk and its first segment fetch from the ``tcmd_``
pin register when no unstarted command is queued and the next-command register
is free, and raises the command done when the end leaves stage 7, with a second
pulse when the last beat is accepted (commit 00ccbeb). The dispatch looks up the
busy bit from the decoder's context register, and takes and sends a command in
its first cycle in the decoder's output register (commit ebbbbeb). The stations,
the pin registers, the flops on every tile output, the merge's and arbiter's
queues and the datapath are unchanged.

Synthesis with OpenSTA at SS and ideal clocks put the new tile paths at 326 ps
of slack or more (the tile's worst stayed 90.4 ps) and the dispatch's busy lookup
at 454 ps (468 ps before). These figures are from synthesis only.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - commit 9822bda
     - commit a9cc6aa
   * - ``make workload-seeds``
     - 33.00 at seeds 1, 3, 4, 5, 33.08 at seed 2
     - 33.00 at seeds 1 to 5, largest H + D + R after warm-up 225 against 230
   * - tile mutants (CI)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - engine mutants (CI)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches (CI)
     - tile 99.6% and 99.3%, engine 99.7% and 99.4%
     - tile 99.608% and 99.274%, engine 99.679% and 99.393%

CI passed all nine steps on commit a9cc6aa in a fresh clone with an empty HOME
(21 min). The one handoff over 230 cycles, at seed 2 on tile 7 (236), falls in
the warm-up that the figure leaves out.

A tile from synthesis to global routing at commit a9cc6aa (8 threads, beside
``clean_signoff_fifth``) came out like that run's tile on the earlier RTL:

.. list-table::
   :header-rows: 1

   * - global routing
     - ``clean_signoff_fifth`` (050776c)
     - trial (a9cc6aa)
   * - setup at SS, hook's figure
     - +0.3 ps
     - +0.3 ps
   * - hold at FF, hook's figure
     - +10.0 ps
     - +5.6 ps (``noc_in_data[11]``, against the reference chosen at the tree)
   * - hold buffers (``make hold-classes``)
     - 2,916
     - 3,012
   * - utilization (cells and SRAMs over the core)
     - 55.5%
     - 55.4%
   * - wire, overflow
     - 433,523 um, 0
     - 431,147 um, 0

The hook repairs every input with 10 ps more hold against the mean on global
routes and then reports against the reference chosen at the tree, so the two
NoC inputs under 10 ps (5.6 and 8.7 ps) are read against a reference that sign-off
does not use. The trial was not routed in detail, and neither level has been
signed off on this RTL. The engine was not built on it.
