Commands of both directions on one tile
=======================================

Back-to-back commands of one 520-byte block each, host-to-NoC insert and
NoC-to-host strip in turn, ran at about 42 cycles a block on the RTL of commit
585b506, against 33. Each direction alone ran at 33.00. The bench test
``mixed_rate`` (commit d84f731) measures sixty such commands on one tile, with
host reads and NoC returns in order 60 cycles after their requests and
descriptors 30 cycles after the fetch, from the first output beat of the
command on context 4 to that of the command on context 58.

Causes
------

A cycle trace of the alternating one-block commands showed four causes.

* The sequencer took an input record only while it held fewer than four command
  ends, so the request unit ran at most four commands (about 130 cycles) ahead
  of the block tracker. A pull reached the stream interface just after a
  host-to-NoC block had started, and waited the 33 beats of that block.
* Host read data and NoC data then came back together. The reorder gave the
  two ports the single ready in turn, so the data that the datapath needed next
  came at half rate, and its 32 ``host_wdat`` beats took 62 cycles.
* A stage 7 beat waited until the other port's output buffer had no data beat
  left, which cost a cycle at every change of direction (33.125 on eight-block
  commands).
* On eight-block commands a pull waited until the reorder had slots for all
  eight blocks. That happened only after the next host-to-NoC block had started
  on ``noc_out``, so the pull took a cycle between two of its blocks.

Mend (commit e19b073)
---------------------

* The sequencer holds eight command ends (six from commit 1b4755e, below).
* A pull waits behind a host-to-NoC block at stage 7 while the reorder holds
  more than 128 beats plus that block ahead of its first slot, and otherwise
  goes at the next block boundary as before.
* The reorder takes the beat whose slot the datapath reads first, and gives the
  other port every sixteenth turn with room.
* A stage 7 beat needs only room in its own buffer. A command end still waits
  for the previous end.
* A pull takes the blocks that the free slots hold, up to eight.

A first version counted the sixteenth turn also in cycles without room. Random
seed 1 of the tile bench then failed with ``noc_in_ready low for 33 cycles with
a beat waiting``, and the count now moves only in cycles with room. Holding 16
command ends, 32 records, 16 spans and 16 pulls gave the same figures as 8 ends
with the present depths of the rest, so the rest stayed. Four command ends with
all other changes gave 34.574 on alternating one-block commands.

A reading of the change (design review D6) held host returns of even tags in
bank 0, so that half the cycles had no room, and the arbitration of 1b4755e,
which counted a passed-over port's wait only in cycles with room, held
``noc_in_ready`` low for 34 cycles. Commit aa6c3a2 counts every cycle in which
both ports wait and serves the port at the next cycle with room: 19 cycles in
``make reorder-ready``. The tile bench gives the same rates on aa6c3a2 as on
1b4755e.

Results
-------

Seed 1, tile bench on its tile and engine bench on tile 5. The figures of
585b506 come from the test of commit d84f731 on that RTL. Commit 1b4755e holds
six command ends instead of eight, because the mend added about 110 um2 of cells
to a tile whose final utilization was 55.4% against 53 +- 3. Five ends also gave
33.000 on the first four rows, four gave 34.574.

.. list-table::
   :header-rows: 1

   * - commands
     - 585b506, tile
     - 1b4755e, tile
     - 1b4755e, engine
   * - one block, alternating
     - 42.296
     - 33.000
     - 33.000
   * - eight blocks, alternating
     - 33.125
     - 33.000
     - 33.000
   * - eight blocks, alternating, NoC at 20 and host at 100 cycles
     - 34.000
     - 33.000
     - 33.000
   * - each direction alone, one and eight blocks
     - 33.000
     - 33.000
     - 33.000
   * - one block, two of each direction in turn
     - 41.704
     - 33.019
     - 33.056
   * - one block, directions at random
     - 37.519
     - 33.093
     - 33.130
   * - one to eight blocks, directions at random
     - 33.244
     - 33.034
     - 33.034

The first four rows run in ``noc_to_host`` of both benches under sign-off. The
last three miss 33 and run in ``mixed_rate_open`` (``make mixed-rate-open``),
which fails and stands in ``signoff/pending``. Their figures come from that
target, where the three shapes run alone, so the random directions
differ from those of the first test. In them a pull still goes between two
host-to-NoC blocks when the reorder cannot take it before a run of such blocks
starts, or when the walk is not far enough ahead, and a command soon after the
start loses a cycle when the returns of the first commands meet at the
reorder's one write port (specification, Performance). Pull margins of 64 to
176 beats were tried on these shapes, and none brought them to 33.000.

Both benches passed every run under ``signoff run --only lock,design,bench``,
and the mutants and coverage under ``signoff run --only``, on e19b073 (eight
ends). On 1b4755e the tile bench passed ``noc_to_host``, ``workload``,
``errors`` and random seeds 1, 2, 3, 7 and 8, and the engine bench
``noc_to_host``. The full benches of 1b4755e run in the sign-off of the next
layout.

Trials on c4b2ce4
-----------------

The pull changes of commit c4b2ce4 (run record ``slow_noc``) leave the three
open shapes as they were: 33.019, 33.093 and 33.034 on the tile bench at seed 1.
A copy of the RTL with display statements (not committed) showed that on random
one-block commands the request unit stayed exactly six command ends ahead of the
block tracker, the sequencer's limit, and that every pull left at a distance of
125 to 156 beats from the datapath, under the 161 at which a pull may wait for
an idle ``noc_out``. Three uncommitted copies then took 32 records and 14
command ends in the sequencer, with pull margins of 64, 96 and 128 beats. The
request unit then ran up to eleven commands ahead at times, but fell back to
five to seven, and all three copies gave 33.019, 33.111 and 33.034, so the
larger queues did not help and were not kept. Seeds 2 to 4 of the committed RTL
give 33.019 to 33.056 for two of each direction in turn, 33.074 to 33.148 at
random on one-block commands and 33.058 to 33.083 at random on one to eight
blocks. On one-block commands most of the lost cycles fall at handoffs between
commands of one direction, on one to eight blocks at handoffs from host to NoC
into NoC to host.

Trial of joined pulls and a reorder turn rule
---------------------------------------------

We tried two changes on the RTL of 85fc0c5, on a branch that was not merged.
In the stream interface, a later pull of the same context joins the pull that
still waits for ``noc_out``, up to eight blocks, so one request beat goes where
two would. In the reorder, when the last beat of a host read or a pull is
written and the other input holds a beat needed within 64 slots, the other
input goes next. ``make mixed-rate-open`` at seed 1, cycles per block:

.. list-table::
   :header-rows: 1

   * - order
     - 85fc0c5, tile / engine
     - trial, tile / engine
   * - two of each direction in turn
     - 33.019 / 33.056
     - 33.000 / 33.000
   * - random one-block, draws 1 to 4
     - 33.093, 33.167, 33.074, 33.037 / 33.130, 33.167, 33.056, 33.037
     - 33.056, 33.185, 33.056, 33.037 / 33.093, 33.185, 33.056, 33.037
   * - random, one to eight blocks
     - 33.034 / 33.034
     - 33.015 / 33.015

At seeds 2 to 4 the pairs held 33.000 and three draw figures rose by one
cycle. Both benches, coverage, mutants, ``make reorder-ready`` and ``make
four-state`` passed on the trial. Copies with the sequencer holding 12 or 16
command ends (about 490 more flops) brought the mean of the one-block draws
over seeds 1 to 8 from 33.146 to about 33.055, but made the pairs 33.019 again.
With the request unit that far ahead, the cycles still lost are bubbles in
runs of NoC-to-host blocks: the write port is busy from the first commands on,
the host data of the next host-to-NoC command, which came early, is taken once
in 16 cycles by the ready bound, and NoC-to-host blocks have no spare beat to
win the cycle back.

The trial was not merged. It leaves the random orders off full rate, some of
them worse, its join makes ``pull_ready`` combinational on ``pull_valid``, and
it came after the layout of commit a62e008 had started. The orders stay in
``signoff/pending`` under ``mixed_rate_open``.
