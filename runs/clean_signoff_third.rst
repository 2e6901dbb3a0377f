Third make signoff from a clean checkout
========================================

A fresh clone of commit 67b3911, with an empty build folder, built the tile with
``make tile-closed`` and ``make tile-views`` at 8 threads (15:33 to 17:04; the
views target ran the threshold swaps and the final steps a second time, with the
same result). The clone was then brought to commit c5825c0, whose changes touch
only the engine's flow and the threshold-swap step (``engine_grt_hold_two_passes``:
a second hold repair after global routing, wide clock leaves in the shared
column; the swap step runs once for each route), and ``make signoff`` was started
there at 17:04. The tile's stages were up to date, and the tile's sign-off ran
beside the engine's flow, which began from synthesis. The flow's finish step of
the tile, called again through the engine's targets, wrote the tile's GDS anew
in the first minutes of that sign-off, before its GDS checks; commit 81bd8eb
stops that. This is the first whole run of the tile with its port buffers at the
pins and of the views with input tables. Part of the time trials of the engine
(``engine_grt_hold_two_passes``) and a CI run shared the machine.

**The tile failed sign-off by 0.1 ps of hold at FF on one input. The engine's
detailed route did not converge, because of its wide clock leaves, and the run
was stopped there after 3 h 4 min; the engine has no sign-off from this run,
and our own checks did not run.**

Tile
----

Global routing repeated the trial tile of ``tile_port_buffers`` line for line
(621 hold buffers after the tree, 205 at global routing, 433,523 um of wire, no
overflow); the detailed route (0 markers, 39 min) did not, and the ECO step
started from other figures::

    ECO before swaps: setup 6.5 ps (TNS 0.0) at SS, hold -1.6 ps (TNS -8.3) at FF
    ECO after 51 swaps: setup 6.5 ps (TNS 0.0) at SS, hold 0.6 ps (TNS 0.0) at FF

Sign-off failed ``slack`` by 0.1 ps of hold at FF, in both modes, at one
endpoint::

    SIGNOFF FAIL sdm_tile (not signed off): 26 passed; failed: slack
    hold/func/FF -0.000109 ns (at least 0), fetch_rsp_data[27] to u_desc_buf/response_data[27]$_DFF_P_/D; 1 of 17174 endpoints miss

Every cell of that path was already the slowest twin (four BUFx2 of RVT), and
the swap of the register itself to RVT, which the step had tried and undone,
takes another 1.3 ps of hold away, since that flop needs more hold time. The
same path read +10.1 ps at global routing and +0.6 ps on the extracted routes
(FF, each read in a session of its own on this run's databases):

.. list-table::
   :header-rows: 1

   * - figure (FF)
     - global routes
     - extracted routes
   * - port reference register (``at_mean_arrival``)
     - 156.7 ps (``u_host_req/rec_length[0]``)
     - 135.0 ps (``u_reorder/pulls[2][13]``)
   * - capture clock at ``response_data[27]``
     - 183.6 ps
     - 171.6 ps
   * - data from the port
     - 46.8 ps
     - 47.5 ps
   * - slack
     - +10.1 ps
     - +0.6 ps

The data path hardly moved. The tree as a whole came 20 ps earlier on the
extracted wires, and the late leaf of this register (``clkbuf_leaf_1_clk``, 30
sinks, 44 ps) only 12 ps, so the register moved 9.7 ps further from the mean
that the input budget counts from. ``tile_signoff_third`` lost 9 ps on the same
inputs, which is why the flow repairs hold to 10 ps. A larger repair margin
is not enough alone: a repair to 15 ps on this run's global-routing database
stopped at +5.5 ps on ``u_stream_if/noc_waiting``, a NoC input whose setup
leaves no room for a buffer. The fix belongs to the tile's tree (the port registers' leaves against
the mean) and was not attempted in this run.

Every other check of the tile passed (26 of 27), among them ``clocks``, ``drc``,
``lvs``, ``ir`` and ``gatesim``: setup +8.7 ps, 356,460 um of wire, 45.99 mW.

Engine
------

The engine read the tile's views of this run. The balance split 4 leaves and
drew 389 leaves of the shared column twice as wide; global routing had no
overflow (904,409 um). The second hold repair, new in this run and repairing to
zero on the platform values, found 153 endpoints and fixed them with 148
buffers, after 774 from the first::

    Slack slow: setup -3.3 ps (TNS -12.9), hold 24.2 ps (TNS 0.0)
    Slack fast: setup 176.3 ps (TNS 0.0), hold 0.1 ps (TNS 0.0)

The setup figure is the port path of ``engine_grt_hold_two_passes``
(``host7_wreq_ready`` to ``u_tile_7``), against the port reference that the hook
chose before its clock trim.

Detailed routing fell behind ``clean_signoff_second`` from its first pass and
stopped improving in the third. The new kind of marker is ``Rect Only``:

.. list-table::
   :header-rows: 1

   * - markers after the pass
     - ``clean_signoff_second``
     - this run
     - of which ``Rect Only`` (this run)
   * - first (0th iteration)
     - 10,678 (33 min)
     - 31,209 (39 min)
     - 11,067 (7,993 on M2)
   * - second
     - 981 (35 min)
     - 11,052 (47 min)
     - 7,735 (6,383 on M2)
   * - third
     - 516
     - 10,249 (23 min)
     - 7,496 (6,334 on M2)

ASAP7 declares M2 to M5 rect-only (``LEF58_RECTONLY``), and a leaf drawn twice as
wide makes a non-rectangular shape wherever it turns or meets a narrower wire or
a pin, which the router cannot take apart. We stopped the run during the fourth
pass (20:08), since the rect-only count had fallen by 3% in the third, and took
the wide leaves out of the flow (commit 71fe3c5). The slew of the column's leaves stays as in
``clean_signoff_second``: one leaf over the limit in one of two runs, with a
cause that the estimate cannot see.

Engine route without the wide leaves
------------------------------------

After the run was stopped, the rule was taken off the 389 leaves of the run's
global-routing database (``setNonDefaultRule NULL``, nothing else changed) and
the flow's detailed routing ran on it at 8 threads, with the machine otherwise
idle. It converged as ``clean_signoff_second`` had, in 67.6 minutes (peak
23.6 GB)::

    Number of violations = 11330.
    Number of violations = 1102.
    Number of violations = 535.
    Number of violations = 11.
    Number of violations = 0.

The flow's finish step was still extracting when this record was written, so
this database has no timing, threshold swaps or sign-off yet, and it is not the
product of a committed flow (its tree and global routes carry the wide rule's
guides).

Not run
-------

The engine's detailed route, finish, ECO step and sign-off; our own checks (flat
timing, scan shift, four-state, floorplan, SLVT and channel checks); the tile's
utilization at the final placement, which the own checks measure. The second
hold repair has therefore not yet been seen through routing and extraction.
