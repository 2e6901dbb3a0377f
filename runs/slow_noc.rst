NoC-to-host rate on a slow NoC
==============================

Since commit e19b073 a NoC pull took the blocks that the free reorder slots
held at the moment it was loaded. The datapath frees 33 slots for each block
that it reads, so a long NoC-to-host command settled on pulls of one block.
The reorder queued at most four pulls whose data had not all come in, and the
sequencer takes no record while that queue is full, so only about five blocks
(165 beats) were in flight. A NoC that returns a pull later than about 130
cycles then starved the datapath, although the 512 slots cover about 500
cycles.

The bench phase ``noc_to_host``, slow NoC (also ``+test=noc_latency_rate``),
measures one strip command of 200 blocks of 520 bytes on 512-byte spans, with
descriptors returned at 30 cycles and each pull's first beat at a fixed
latency, from the last ``noc_in`` beat of the seventh block to that of the third
from the end. It also runs 30 blocks of 4104 bytes at 200 cycles, eight-block
commands of alternating direction with host and NoC at 150 cycles, and on the
engine every tile at once with host and NoC at 20 to 150 cycles.

Trace
-----

A copy of the RTL with display statements (not committed), holding the first
change below and the early first pull that was tried and left out, printed the
alternating commands at 150 cycles. One NoC-to-host command pulled 3, 1, 1, 1
and 1 blocks. The fifth pull filled
the queue, and the command's last block then waited about 350 cycles for a free
entry while its pulls' data came in behind the host reads of the command
ahead. The host reads of the next command wait for that last pull in the
request unit, so the datapath went idle at every host-to-NoC command:

::

  DBG 3419 pull_go count=1 slot=502 read=48
  DBG 3431 pull_wait ... ready=0 blocks=1 free=37
  DBG 3761 pull_wait ... ready=0 blocks=1 free=351
  DBG 3776 end_accept ctx=13

Mend (commit c4b2ce4)
---------------------

* The request unit loads a pull only while the sequencer and the pull queue can
  take its record. Until then the pull has no size, and it takes the blocks that
  the slots hold when it can go, so a slow NoC gets fewer and larger pulls.
* The reorder queues eight pulls instead of four.

Results
-------

Seed 1, both benches the same except where the engine's tile 5 is named. The
middle column is the first change below without the deeper queue, on the tile
bench only.

.. list-table::
   :header-rows: 1

   * - shape
     - commit 8c29ea0
     - size at loading only
     - commit c4b2ce4
   * - 200 x 520 bytes, NoC at 140 cycles
     - 33.817
     - 33.000
     - 33.000
   * - the same at 160, 180, 200 cycles
     - 35.073, 36.330, 37.586
     - 33.000
     - 33.000
   * - 30 x 4104 bytes, NoC at 200 cycles
     - 257.000
     - 257.000
     - 257.000
   * - alternating, 8 blocks, host and NoC at 150 cycles
     - 34.167
     - 34.044
     - 33.000
   * - every tile, 160 x 520 bytes, 20 to 150 cycles (engine)
     - 33.39
     - not run
     - 33.00
   * - eight-block and one-block commands back to back, NoC at 150 cycles
     - not run
     - not run
     - 33.000, 33.000

Every other run of both benches passes on c4b2ce4, ``mixed_rate`` included at
33.000 in all seven shapes. ``mixed_rate_open`` is unchanged (33.019, 33.093,
33.034 on the tile bench; 33.056, 33.130, 33.034 on tile 5 of the engine).

A third change was tried and left out. Letting a command's first pull go as
soon as the walk had given its first span, instead of once that span is in the
request unit's output register, brought eight-block commands at 200 cycles
from 38.625 to 35.000 cycles a block, but two commands of each direction in
turn went from 33.019 to 33.056.

What is still open
------------------

Back-to-back NoC-to-host commands lose cycles at each boundary when the NoC is
slower than 150 cycles (``make slow-noc-open``): 33.625, 34.125 and 262.000 at
160 cycles on eight-block, one-block and two 4104-byte-block commands, 38.625,
41.625 and 282.000 at 200. The next command's first pull waits for its first
span, which enters the block tracker's span queue of four only as the command
ahead drains, so that pull leaves about five blocks ahead of its data's turn.
In an uncommitted copy of the bench with sixteen such commands, the RTL of
commit 585b506 also gave 38.625 on eight-block commands at 200 cycles.

Pulls of at least two blocks (commit 0fed071)
---------------------------------------------

A later bench reading found that the RTL of c4b2ce4 still lost rate on a NoC
slower than about 250 cycles. An uncommitted copy of the bench with the
200-block command at 280, 350 and 420 cycles gave 34.382, 38.780 and 43.178
cycles a block. The copy with display statements showed the cause: after a
pull of seven blocks, eight one-block pulls filled the queue, and the queue
frees an entry only when the data of the pull ahead has all come in, so the
next pull waited about 250 cycles and only about 300 beats were in flight.

A pull now takes at least two blocks unless one is left. Two other rules were
tried in copies and not kept: pulls of all the blocks left or eight while half
the queue waits (34.445 at 280 cycles, no better), and the two-block minimum
only while half the queue waits (the same figures as the rule kept, with a
signal more between the reorder and the request unit).

.. list-table::
   :header-rows: 1

   * - shape
     - commit c4b2ce4
     - commit 0fed071
   * - 200 x 520 bytes, NoC at 280, 350, 420 cycles (uncommitted copy)
     - 34.382, 38.780, 43.178
     - 33.000, 33.000, 33.000
   * - 200 x 520 bytes, NoC at 300 and 420 cycles (``noc_latency_rate``)
     - not run
     - 33.000, 33.000
   * - 30 x 4104 bytes, NoC at 240 cycles (``noc_latency_rate``)
     - not run
     - 257.000
   * - 30 x 4104 bytes, NoC at 420 cycles (uncommitted copy)
     - 430.000
     - 430.000

Two 4104-byte blocks need 514 of the 512 slots, so the next block is requested
only after the datapath has read two beats of the one before, and that limit
stays. Every run of both benches passes on 0fed071, and ``mixed_rate_open`` and
``slow_noc_open`` give the figures above.
