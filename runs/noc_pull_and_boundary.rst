NoC pull after an SGL error, and the NoC-to-host command boundary
=================================================================

Two faults of the tile's RTL, both NoC to host, were mended after release 1.0,
each with a test that fails on the RTL of commit 0db1297 and passes on the
mend. Both tests are phases at the end of existing runs of both benches, since
the engine bench already has the twelve runs that sign-off takes.

Hang after an SGL error
-----------------------

A strip or pass command of sixteen 520-byte blocks, whose first span of 100 bytes
crosses a 4 KB boundary and is followed by a descriptor in error, pulled its first
eight blocks, wrote the span's two requests and then stopped. The second pull
(264 beats) was loaded into the request unit's one record register as soon as the
first had left, found only 248 free slots and waited there. The end record, which
carries the SGL status and goes with the closing span, needs that register, and
only the closing span lets the datapath drop the unused data that holds the
slots. A pull is now loaded only once the reorder has its slots
(``sdm_host_req``, ``pull_fits``), and its size is registered so that the
compare starts from flops. An assertion checks that the registered size is
current at every load. It failed on a copy whose size register lags a load.
Host reads were read for the same pattern. A read record that waits for slots
lets the block tracker start blocks without the end record, so that path was
left as it was.

On 0db1297 the new phase of the ``errors`` run fails in both benches::

    BENCH FAIL: cycle 123043 [sgl error after the first pull] no progress for 3000 cycles: 0 reads, 0 NoC beats, 6 writes, 70 write beats, 2 commands open, oldest cmd#879 (tile 0 ctx 0 id dcf1 n2h  strip 16x520, expected status 6 first 0)

On the mend every form completes with its status and first block 0, and the
command behind it completes. The three-block 4104-byte form hangs only when its
first span crosses a 4 KB boundary and ``host_wreq_ready`` is held, so the test
starts that span 496 bytes below the boundary and holds the ready for 100
cycles.

Command boundary
----------------

Back-to-back NoC-to-host commands lost one or two cycles at every command end.
The block tracker loaded the next command's first span only in the cycle after
the end, a strip command's end (on its PI beat, which has no host bytes) waited
at stage 7 until both output buffers had drained, and the sequencer hid its span
head for a cycle after every take, which delayed a one-beat last span. The next
span now loads as soon as the command's last span finishes and waits unused
until the command ends, an end without a beat waits only for ``noc_out`` and
marks the host entry written last, and the span queue shows its next entry in
the cycle after a take.

The new phase of the ``noc_to_host`` run (tile bench on its tile, engine bench on
tile 5, the NoC returning each pull 60 cycles after it):

.. list-table::
   :header-rows: 1

   * - commands
     - 0db1297
     - beb6332
   * - strip, eight 520-byte blocks
     - 33.250
     - 33.000
   * - pass, eight 520-byte blocks
     - 33.125
     - 33.000
   * - strip, one 520-byte block
     - 35.000
     - 33.000
   * - strip, two 4104-byte blocks
     - 258.000
     - 257.000

Both benches pass every run at beb6332, with coverage and mutants as in CI
(the tile's mutants 29 of 30 and 20 of 20, the engine's 30 of 30 and 20 of 20),
and ``make workload-seeds`` gives 33.00 at seeds 1 to 5.

Weaknesses
----------

These were found in scratch simulations beside the mends and are not tested by
the benches:

* A command whose walk ends on a zero-length closing record (after an SGL error,
  or on a zero-length last descriptor) still takes one cycle at its boundary.
* Pass commands of one 520-byte block on 512-byte descriptors need an 8-byte
  span, which does not end on a 16-byte boundary. They take about 34.3 cycles a
  block, as before the mend. The full-rate rule does not cover such spans.
* With the NoC returning pulls more than about 240 cycles after them, beyond the
  200-cycle envelope of full rate, a pull that waits for its slots now costs one
  or two cycles (40 blocks of 4104 bytes took 11,085 cycles instead of 11,008 at
  260 cycles).
* The boundary after a host-to-NoC command whose end has no beat, which only
  follows an SGL error, was not measured.
