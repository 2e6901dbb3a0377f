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

Request lead and write port turns (commits 33e874d and 6b1e55d)
---------------------------------------------------------------

A copy of the RTL with one display statement in the datapath (not committed)
printed, for every cycle of one shape, the stage 5 step, the stage 7 stall, the
pull register, the records taken, the reorder's read slot, the beat written and
how far ahead of the read slot each port's waiting beat lay. On the RTL of
84e1260 each lost cycle had one of two causes.

* Every record waited for room among the sequencer's six command ends, so on
  one-block commands the request unit loaded a pull only when the block tracker
  ended a command. The pull reached the stream interface a cycle or two after the
  next host-to-NoC block had started at stage 7, lay 155 beats ahead of the
  datapath (not enough to wait past that block) and went between two blocks of
  the run. At seed 1 these made 7 of the 9 cycles lost in random draw 2 and every
  cycle lost on one to eight blocks, in ``mixed_rate_open`` as it was then. Draw
  2, the pull of context 15::

    cycle  stage 7        pull            record taken
    14498  command end                    end, context 14
    14499  host to NoC                    pull, context 15, 33 beats, slot 146
    14500  host to NoC    taken
    14532  host to NoC    goes, stall

* The reorder's write port was busy in every cycle with beats of both ports
  waiting, and the datapath read each beat about two cycles after it was written.
  A host-to-NoC block leaves the port one spare cycle, a NoC-to-host block none.
  Two things then cost cycles: the port whose read or pull had just ended kept
  its ready for one or two cycles with nothing to send, because the ready reaches
  the pins a cycle late, and the turn that the ready bound gives the other port
  every 16 cycles took the beat that the datapath needed next. The second stays
  on 6b1e55d, here in random draw 1 of that test during a run of eight
  NoC-to-host commands, with the read of the host-to-NoC command after the run
  waiting::

    cycle  read slot  beat written          host beat waits   turns passed over
    2617   294        NoC, 2 slots ahead    71 slots ahead    15
    2619   296        host, 69 slots ahead                    0
    2620   298        NoC, 0 slots ahead                      1
    2624   301        NoC, 1 slot ahead                       5, no step

The first cause also held back one-block strip commands on a slow NoC, which
``slow_noc_open`` measures.

Mend:

* The sequencer keeps host byte totals for host-to-NoC commands only, since only
  the block gate of host-to-NoC blocks reads them, and the block tracker pops an
  entry at a host-to-NoC end. Records get three registered readies: room among
  the 16 records for every record, a free total for a host-to-NoC end, and fewer
  than eight queued command ends of either direction for a host read. Pulls and
  NoC-to-host ends wait for neither, so the request unit runs ahead through
  NoC-to-host commands (commit 33e874d).
* A reorder port whose read or pull ends with the beat in its pin register, or
  with the one its ready takes in that cycle, gives way when the other port's
  beat is needed within 16 slots (commit 6b1e55d).
* A pull that meets a host-to-NoC block at stage 7 waits behind it while more
  than 96 beats plus that block lie ahead of its data, instead of 128. On two
  commands of each direction in turn the first pull of a pair then lies 158 beats
  ahead at the block boundary, waits one block and goes while the NoC-to-host
  blocks leave ``noc_out`` idle (commit 6b1e55d).

The mend adds nine flops, counted from the RTL: two readies and a five-bit count
of queued ends in the sequencer, a flag of the block tracker, and a copy of the
NoC ready in the reorder.

Copies tried on the way, none committed, tile bench, cycles lost over full rate
in two of each in turn and in the five random shapes together, seeds 1 to 6,
with ``mixed_rate_open`` as it was before two of each in turn left it:

.. list-table::
   :header-rows: 1

   * - RTL
     - two of each in turn
     - random shapes
   * - 84e1260
     - 14
     - 275
   * - NoC-to-host ends take no total, host reads without a limit
     - 14
     - 214
   * - the same, host reads wait on eight command ends (33e874d)
     - 14
     - 199
   * - 33e874d with the reads at six ends, the port rule and the lead of 128
     - 78
     - 225
   * - 33e874d with the lead of 96 and a port rule that took a pull as ending
       two beats early, whether or not the NoC ready was on the pins
     - 0
     - 167
   * - 6b1e55d
     - 0
     - 161

The early port rule took the NoC beat that the datapath needed next at the end
of a pull and made alternating one-block commands 33.037, so the rule now counts
the second last beat only while the NoC ready is on the pins. With the reads at
six ends and a lead of 128 the first pull of each pair stayed inside the
host-to-NoC run (33.241). On the present benches, 6b1e55d with the reads at six
ends gave 33.037 on two of each in turn, and 6b1e55d without the port rule gave
33.019.

Results, seed 1, tile bench on its tile and engine bench on tile 5, all with the
benches of commit f6ac6a3. The RTL of ab4351d is that of 84e1260, built in a
scratch folder. The figures of 6b1e55d come from the sign-off runs, ``make
mixed-rate-open`` and ``make slow-noc-open`` on f6ac6a3.

.. list-table::
   :header-rows: 1

   * - shape
     - ab4351d, tile
     - 6b1e55d, tile
     - ab4351d, engine
     - 6b1e55d, engine
   * - two of each in turn, one block (``mixed_rate``)
     - 33.019
     - 33.000
     - 33.056
     - 33.000
   * - the same inside ``noc_to_host``
     - 33.056
     - 33.000
     - 33.056
     - 33.000
   * - random directions, one block, draws 1 to 4 (``mixed_rate_open``)
     - 33.111, 33.148, 33.148, 33.056
     - 33.074, 33.056, 33.056, 33.000
     - 33.148, 33.222, 33.148, 33.074
     - 33.037, 33.074, 33.056, 33.019
   * - random directions, one to eight blocks (``mixed_rate_open``)
     - 33.038
     - 33.031
     - 33.038
     - 33.031
   * - one-block strip commands, NoC at 160 and 200 cycles
       (``noc_latency_rate`` and ``slow_noc_open``)
     - 34.125, 41.625
     - 33.000, 33.000
     - 34.125, 41.625
     - 33.000, 33.000
   * - every other rate shape of ``noc_to_host``, ``workload``, ``host_reads``
       and ``latency``
     - as before
     - as before
     - as before
     - as before

Over seeds 1 to 6 the five random shapes lose 261 cycles on the RTL of ab4351d
and 130 on that of 6b1e55d, tile bench.

The engine's first mutant run on f6ac6a3 passed its bars with three survivors,
two of them in the new logic, both on tile 6: the reorder's copy of the NoC
ready inverted, and the end kind inverted in the datapath's record take. Neither
showed in the engine's runs, whose rate tests use tile 5 and whose traffic never
queued seven host-to-NoC commands ahead of the block tracker. Commit 2161c44 adds
a phase of eight one-block insert commands on a held ``noc_out`` on every tile,
which must issue exactly seven host reads, and runs the alternating one-block
commands on each tile of the engine in turn. Copies with each mutant fail the
new phases (Scan shift and reset checks, Mutant survivors). The alternating
commands on all eight tiles at once did not show the second mutant (33.000 on
every tile), so they run one tile at a time, about 2 s more.

Runs on 2161c44 unless the row names another commit, seed 1 where a run takes
one, at most three threads beside a layout flow of eight threads on the same
machine:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``signoff run signoff/sdm_tile.toml --only lock,design,bench -j 1``
     - PASS, bench 14 of 14 items
     - 1 min 44 s
   * - ``signoff run signoff/sdm_engine.toml --only lock,design,bench -j 2``
     - PASS, bench 15 of 15 items, ``note: the runs took 61 s in all``
     - 2 min 40 s
   * - ``--only mutants``, tile
     - PASS, 29 of 30 and 20 of 20 caught, the survivor the walker's
       ``token_valid[1]`` stuck at 1 as before (Scan shift and reset checks,
       Mutant survivors); the new ``record_take`` term stuck at 1 is caught in
       ``errors``
     - 8 min 5 s at one thread
   * - ``--only mutants``, engine, on f6ac6a3
     - PASS, 28 of 30 and 19 of 20 caught, two proved equivalent; survivors the
       reorder's ``noc_granted`` inverted and the end kind inverted in
       ``record_take``, both on tile 6, and ``cover_final[2]`` stuck at 0 on
       tile 7 as before
     - 30 min 35 s
   * - ``--only mutants``, engine
     - PASS, 30 of 30 and 19 of 20 caught, two proved equivalent; the reorder's
       ``noc_granted`` inverted is caught in ``noc_to_host`` and the end kind
       inverted in ``record_take`` in ``errors``, and ``cover_final[2]`` stuck at
       0 survives as before
     - 22 min 42 s
   * - ``--only coverage``, tile
     - PASS, 99.6% of lines and 99.3% of branches, none of the new lines or
       arms left uncovered
     - 2 min 4 s at one thread
   * - ``--only coverage``, engine
     - PASS, 99.7% of lines and 99.4% of branches, none of the new lines or
       arms left uncovered
     - 3 min 59 s at one thread
   * - ``make reorder-ready``
     - PASS, ``noc_in_ready low for at most 19 cycles with a beat waiting`` as
       before
     - 13 s
   * - ``make walkers-two``
     - PASS, all eleven runs, 33.00 cycles per block in ``workload``
     - 4 min 58 s with the build at one thread
   * - ``make four-state``, on f6ac6a3 (the RTL of 6b1e55d)
     - PASS at both levels
     - 9 s
   * - ``make mixed-rate-open``, on f6ac6a3 (the same RTL and open shapes)
     - FAIL at both levels, the figures above
     - about 15 min with the builds at one thread
   * - ``make slow-noc-open``, on f6ac6a3
     - PASS at both levels, every shape at 33.000 or 257.000
     - 3 s on the builds above
   * - engine bench ``+test=workload`` at seeds 1 to 5 on the binary of ``make
       mixed-rate-open`` (``make workload-seeds`` builds with four threads)
     - 33.00 at every seed
     - 4 s

The engine's bench runs took 43 to 61 s in all under that load, against 42 s in
the CI of 2e3b8a3. The new shapes add about 4,000 cycles on tile 5 to
``noc_to_host``, a run of about 250,000, and the alternating commands on the
other tiles about 2 s to ``mixed_rate``.

Still open and not checked:

* The random orders miss full rate and stay in ``mixed_rate_open``. The pull
  behind a run of 15 host-to-NoC blocks or more cannot go ahead of it (the
  seed 1 draw of one to eight blocks has three such runs, of 17, 15 and 17
  blocks, and loses 8 cycles), and host data that comes back during a long
  NoC-to-host run costs a cycle at every turn that the ready bound gives it once
  the beats written ahead are used up. Host reads held back further gave the
  pairs 33.037, and a host read lead that follows the host's latency was not
  tried.
* The lead of 96 beats was checked only on the rate shapes of the benches. A
  pull that waits past a host-to-NoC block on a NoC slower than about 60 cycles
  may now come later than before.
* The reorder's turn logic gains two 9-bit compares ahead of the ``ready``
  flops, and the tile was neither synthesized nor timed. The flop count comes
  from the RTL.
* Host reads of one-block commands now leave about 220 cycles ahead of their
  data's turn, against about 160 before.
