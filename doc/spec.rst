Alappuzha-SDM specification
===========================

Alappuzha-SDM moves NVMe data between the host and the NoC for the DPU's
storage-emulation engine. For each command it walks the scatter-gather list
(SGL) in host memory, cuts the byte stream into logical blocks, and inserts,
strips or checks the 8 bytes of protection information (PI) that follow every
block. The engine is eight identical hardened tiles (``sdm_tile``,
``u_tile_0`` at the west end to ``u_tile_7`` at the east end) in one row under a
top (``sdm_engine``) that holds the shared logic. Everything runs on one clock,
``clk``, at 1.125 GHz (888 ps).

The ports, packet formats and status codes are given in the interface
specification (Alappuzha-SDM interface). This document gives the behaviour behind
them, the structure that implements it, and the floorplan, clock and power plan.

Operation
---------

A command is one NVMe data transfer of 1 to 65,535 logical blocks on one context.
The shared logic decodes it from the command stream, expands it with its context
template and the format table, and sends it to the tile that the context number
names. The tile queues up to 64 commands, one for each of its contexts, and
walks them in arrival order.

All SGL walkers of a tile work on the command at the head of its queue. Walker
``k`` takes every ``NUM_WALKERS``-th descriptor of the current segment. Each
walker checks its descriptors and splits data spans into host requests of at most
4096 bytes that never cross a 4 KB boundary, and a merge issues the requests of
all walkers in SGL order. When the head command's walk ends, the walkers move to
the next command while the data of the earlier one is still in flight, so several
commands can be in the datapath at once, in queue order.

One 16-byte datapath carries both directions, one chunk at a time:

* Host to NoC (an NVMe write). The tile reads each span from the host. Read data
  returns in any order of requests into reorder slots reserved at issue. The
  datapath takes the slots in request order, packs the bytes of the spans into
  one stream, and sends the NoC each logical block on whole beats with its PI
  inserted (insert) or checked (pass).
* NoC to host (an NVMe read). The tile pulls blocks from the NoC with read
  requests, for the command being walked and, once that command has requested
  all its blocks, for the next NoC-to-host command, and only into reorder slots
  that it has reserved for the whole request. The datapath checks each block's PI,
  removes it (strip) or keeps it (pass), and writes the stream to the host spans.
  Bit-bucket spans are checked and then dropped.

A command's completion leaves the tile after its last data beat has been accepted
at the tile's output port, and commands of one tile complete in their order.

Logical blocks and PI
---------------------

A format is a data size of 512 or 4096 bytes with 8 bytes of PI after the data.
The PI is big endian:

.. list-table::
   :header-rows: 1

   * - PI bytes
     - field
   * - 0 to 1
     - guard, the CRC of the block's data bytes
   * - 2 to 3
     - application tag
   * - 4 to 7
     - reference tag

The guard is the T10-DIF CRC-16: polynomial 8BB7h, initial value 0, no reflection
and no final inversion, taken over the data bytes in stream order. Its check value
over the ASCII string ``123456789`` is D0DBh.

Block ``i`` of a command (``i`` counts from 0) has the reference tag
``(initial reference tag + i) mod 2**32``. The application tag and its mask come
from the template.

.. list-table::
   :header-rows: 1

   * - action
     - direction
     - host side
     - NoC side
     - PI
   * - insert
     - host to NoC
     - data only
     - data and PI
     - generated: guard, template application tag, reference tag
   * - strip
     - NoC to host
     - data only
     - data and PI
     - checked, then removed
   * - pass
     - either
     - data and PI
     - data and PI
     - checked and kept

Checks. Each check is enabled by its template bit. The guard check compares the
received guard with the CRC of the received data. The application tag check
compares the bits that the mask selects with the template's tag. The reference
tag check compares the received tag with the block's expected tag. A block whose
application tag is FFFFh is not checked at all, as for NVMe type 1 protection. A
failed check does not stop the transfer. Insert checks nothing. The completion reports the first block
in error and the first failed check of that block, in the order guard,
application tag, reference tag. An SGL error takes precedence over a PI error in
the status, and its block index is the number of host bytes moved before the error,
bit-bucket bytes included, divided by the host-side block size (512, 4096, 520 or 4104).

SGL walk
--------

The descriptor format, the error rules and the host request rules are in the
interface specification. The walk works as follows.

* A segment is fetched in parts of at most 32 descriptors into one of four
  prefetch slots of 32 descriptors each (the two 128x64 prefetch SRAMs, bank 0
  holding descriptor bytes 0 to 7 and bank 1 bytes 8 to 15).
* Slots are taken in ring order. The current command may use every slot. A
  prefetch of the next command's first part takes a slot only while at least two
  slots are free, so it can never hold the last slot that the current command
  needs, and the current command's walk never waits on the next one.
* When the part that ends a segment arrives, its last descriptor is decoded at
  once. If it is a link, the first part of the next segment is requested next,
  ahead of any prefetch for the next command, so the walk does not stop at each
  link.
* A walker takes at most 30 cycles for a data, bit-bucket or keyed descriptor and
  at most 4 for a link.

An SGL that never reaches its length (a segment that links to itself, say) is
walked until reset. Building a finite SGL is the host's part.

A command moves exactly its host-side length (block count times 512, 4096, 520
or 4104 bytes, as the interface specification states). A span that runs past that
length is an error, not a truncation.

When the walk stops on an SGL error, requests already issued complete. In a
host-to-NoC command the NoC only sees whole blocks. A block waits at its first
beat until the records of all its bytes are known, and is dropped if the error
leaves it incomplete. The datapath queues 16 records and 2 items, so a block that
needs more records than that could never start this way. It starts instead as
soon as the request unit has to wait for the datapath, and if the error then cuts
it, the tile completes it with zero bytes as the interface specification
describes under SGL errors. In a NoC-to-host command, no further blocks are
pulled, and pulled data that no span takes is dropped.

NoC pull
--------

For a NoC-to-host command the tile requests blocks in order, at most 8 blocks of
520 bytes or one of 4104 bytes in one request, and only after it has reserved the
reorder slots for every beat of the request (33 or 257 beats a block). A request
takes as many of the command's next blocks as the free slots hold, and at least
two of 520 bytes unless only one is left, so part of a long command is requested
while the reorder still holds the data ahead of it. The
reorder queues up to eight requests whose data has not all come in, and the
sequencer up to 16 records. While either is full the next request waits in the
request unit without a size, and it takes the blocks that the slots hold once
it can go. On a slow NoC the requests therefore grow to several blocks, and the
512 slots stay reserved ahead of the datapath. A request never asks for more
blocks than its command has.

A NoC-to-host command's first request goes as soon as the NoC-to-host command
ahead of it has requested its last block, whether or not the walk of the new
command has started. It takes its slots and goes to the NoC at once, and its
record enters the sequencer after the end record of the command ahead, so the
slots and the records keep one order. The command ahead moves to the head of
the request unit only once the last span of the command before it has entered
the sequencer's span queue of eight spans. The first request therefore leads
the datapath by the command ahead and up to eight spans before it, which on
spans of 256 bytes or more come to five blocks of 520 bytes or more. The
sequencer keeps the host byte totals of at most six host-to-NoC commands that the
block tracker has not ended, and the end record of a host-to-NoC command waits
for a free total. A host read record waits while the sequencer holds eight
command ends of either direction. Requests and the end records of NoC-to-host
commands wait for neither, so across NoC-to-host commands the requests run
ahead as far as the 16 records, the eight queued requests and the span queue
allow. Behind a host-to-NoC command, or on an idle tile, the first request waits until the command's first
host write span has gone to the datapath. The later requests of a command
always wait for that span. After
an SGL error the tile pulls until the spans already sent are covered, and drops
pulled data that follows the last span.
A read request is one beat on ``noc_out`` and goes only between two blocks. When
a host-to-NoC block is waiting to start, the request lets it go first while the
reorder holds more than 96 beats plus that block (33 or 257 beats) ahead of the
request's first slot. It then goes in a later cycle in which ``noc_out`` is idle,
usually while a NoC-to-host block is on ``host_wdat``. Closer than that, it goes
before the block and costs it one cycle. The 96 beats cover a NoC that returns
the request's blocks within about 60 cycles, because the datapath reads a pulled
block only once all of its beats are in. The rate runs of the Test plan hold
full rate with this margin on every shape, the alternating eight-block commands
with host and NoC at 150 cycles included.

The NoC returns the blocks of each request in order, and requests in order, so
the tile writes ``noc_in`` beats to the reserved slots as they come, whatever the
datapath is doing. NoC read data therefore never waits behind ``noc_out``, and a
NoC that serves reads and writes in one order cannot deadlock the tile.

Reset
-----

``rst_n`` resets the whole synchronous domain. It is asserted together with the
interface logic of the host controller, the descriptor source and the NoC, so no
request, burst, descriptor return or NoC request stays open across a reset, and
every transfer in flight is dropped. SRAM contents are not reset: the valid state
of every entry lives in flip-flops.

The design has one clock domain and one reset, so a reset of one domain alone,
resets of several domains together and transfers between clocks do not arise.

``rst_n`` passes a two-flop synchronizer and a fan-out register in the shared
logic, a register in each tile's station and the tile's ``rst_n`` pin register.
Every register has a synchronous reset or none.

* Engine: ``rst_n`` must be held low for at least 8 cycles of ``clk``. The
  internal reset reaches the tile pins 4 cycles after ``rst_n`` falls, or 5 when
  the first synchronizer stage goes metastable (two synchronizer stages, the
  fan-out register, the station), and then holds every register in reset for
  at least 3 cycles, which clears every pipeline, because each register is reset
  directly. Reset ends inside the engine 4 to 5 cycles after ``rst_n`` rises.
* Tile: ``rst_n`` must be low for at least 2 cycles (the pin register and one
  cycle of reset on every register). A ``tcmd_valid`` in the first cycle with
  ``rst_n`` high at the pin is taken.

Every register starts unknown, so the assertions of the RTL judge nothing until
the registered reset of their unit has been high once. There are two. The tile
control's checks that the command queue never overflows, which holds while
``tcmd_valid`` is high in at most every other cycle. The request unit's checks
that the registered size of the next NoC pull is current whenever a pull is
loaded. Both are simulation only, and synthesis removes them together with the
flags that they wait on.

While the logic behind a port is in reset, the port's ``ready`` and every output
``valid`` and credit pulse are low. A ``valid`` that the neighbour holds in the
first cycle after reset ends is taken as soon as ``ready`` rises, so no transfer
is lost. The first ``ready`` of the engine is ``cmd_ready``, which rises at
most 6 cycles after ``rst_n`` rises. After reset the format table and every template are invalid and
every context is idle.

Counters and ranges
-------------------

.. list-table::
   :header-rows: 1

   * - counter
     - range
     - at the end of the range
   * - block index within a command
     - 0 to 65,534
     - the command ends
   * - reference tag
     - 32 bits
     - wraps modulo 2**32
   * - host bytes of a command
     - up to 65,535 x 4,104 bytes (29 bits)
     - the command ends
   * - offset within a block
     - 0 to 4,103 (13 bits)
     - wraps to 0 at the block end
   * - segment length
     - 16 to 65,536 bytes (4,096 descriptors)
     - larger is an SGL error
   * - command credits at the top
     - 0 to 64 a tile
     - no command is sent at 0
   * - fetch and completion credits
     - 0 to 2
     - no request or completion is sent at 0

Performance
-----------

A tile moves 16 bytes a cycle. A 520-byte block takes 33 beats on the NoC side,
so full rate is one block per 33 cycles, and 4104 bytes take 257. Full rate holds
for spans that start and end on 16-byte boundaries, on one command as on many.
Two walkers hold it on descriptors of 256 bytes or more, one walker on 512 bytes
or more. Full rate assumes that the host returns reads at one beat a cycle and never
overtakes a read that has waited 200 cycles, that the descriptor source does the
same for fetches, and that the NoC returns block requests likewise, since 512
reorder slots cover about 500 cycles of data in flight. Spans that are not 16-byte aligned are moved correctly, at the rate that
the host stream allows.

Within one NoC-to-host command of 520-byte blocks, full rate holds with the NoC
returning each request's first beat up to 420 cycles after it. Two 4104-byte
blocks need 514 slots, so the next one is requested only once the datapath has
read the first two beats of the one before, and full rate on 4104-byte blocks
holds with the NoC at up to 240 cycles. Commands of both directions
alternating on eight blocks hold it with host and NoC at 150 cycles. Across the
boundary between two NoC-to-host commands it holds with the NoC at up to 150
cycles on 520-byte blocks, in strip and in pass and on spans of 256 bytes or
more, because a command's first request leaves about five blocks ahead of the
datapath there (see NoC pull). The benches' ``short_boundary_rate`` phase gives
33.000 cycles per block on every shape at seed 1 on commit 80434cb.
On 512-byte spans, commands of one block, of eight 520-byte blocks and of two
4104-byte blocks hold it at 200 cycles too. The requests of one-block commands
run ahead across NoC-to-host commands, because their end records take none of
the sequencer's six host byte totals (see NoC pull). Before commit 33e874d those
end records filled the six entries, and one-block commands took 34.125 cycles
per block with the NoC at 160 cycles and 41.625 at 200.

Commands of both directions on one tile share ``noc_out``, which carries the
read requests of NoC-to-host commands between host-to-NoC blocks, and the
reorder's write port, which takes at most one beat a cycle from ``host_rdat`` and
``noc_in`` together, as much as the datapath reads. Full rate holds when the
directions alternate, on commands of one block and of eight, with host reads and
NoC returns at 60 cycles, on eight blocks also with the NoC at 20 and the host at
100 cycles, and on one-block commands two of each direction in turn. Orders at
random lose a few cycles:

* A read request that the reorder cannot take before a run of host-to-NoC blocks
  starts goes between two of its blocks and costs one cycle. The data of 15 such
  blocks of 520 bytes (480 slots) and one pulled block do not fit in 512 slots,
  so a NoC-to-host command behind such a run always pays this, once for each of
  its requests that goes inside the run. Behind a shorter run it pays when the
  request is loaded too late, because the host reads of the run wait while eight
  command ends are queued, or because the walk is not far enough ahead, as soon
  after the tile starts: with descriptors returned at 30 cycles the walk gains
  only a few cycles on each one-block command.
* The write port has one spare beat in each host-to-NoC block and none in a
  NoC-to-host block. A host read that returns during a run of NoC-to-host blocks
  waits, and the reorder takes one of its beats in every 16 cycles (see Reorder
  buffer), each in place of the NoC beat that the datapath reads next. Once the
  beats written ahead in earlier host-to-NoC blocks are used up, each such turn
  costs a cycle. The host reads of one-block commands leave about 220 cycles
  ahead of their data's turn, so with the host at 60 cycles their data waits
  through most of a NoC-to-host run of five blocks or more.

``make mixed-rate-open`` measures the orders at random, from the command on
context 4 to the one on context 58, at seed 1 on commit f6ac6a3: four draws of
directions on one-block commands 33.074, 33.056, 33.056 and 33.000 cycles per
block on the tile bench (33.037, 33.074, 33.056 and 33.019 on tile 5 of the
engine bench), and directions and one to eight blocks at random 33.031
(33.031). On the RTL of ab4351d the same shapes gave 33.111, 33.148, 33.148,
33.056 and 33.038 (33.148, 33.222, 33.148, 33.074 and 33.038).

Full rate from one command to the next also needs each command in time. Its
first beat leaves on ``noc_out`` at most 28 + D + R cycles after its last beat is
accepted on ``cmd_``, where D is the descriptor source's time from the
``desc_req`` transfer to the first descriptor and R the host's time from the
``host_rreq`` transfer to the first read beat. The engine takes 11 cycles from
``cmd_`` to ``desc_req``, 9 from the first descriptor to ``host_rreq`` and 7 (8 a
phase late) from the first read beat to ``noc_out``, when nothing ahead of the command holds it
back. The commands queued ahead of it on its tile must fill those cycles.

A host that sends a context's next command only after that context's completion
(see Shared logic) sees the completion on ``cpl_`` 7 cycles after the command's
last beat leaves the tile. With H the host's time from that completion to the
new command's last beat on ``cmd_``, the new command's first beat leaves
at most 35 + H + D + R cycles after the last beat of the old one, and the commands of the
tile's other contexts must fill that time. With two contexts and commands of
eight 520-byte blocks (264 beats), full rate needs H + D + R of at most 230
cycles. Reads near the 200-cycle bound leave about 30 cycles for the host and
the descriptor source together, which a descriptor port shared by eight tiles
does not always give. Such a host needs more contexts in use, longer commands or
faster returns.

These are the registers of that handoff when nothing holds it back. Each path
counts from the cycle of its first transfer.

.. list-table::
   :header-rows: 1

   * - path
     - unit
     - registers
     - cycles
   * - last beat accepted on ``noc_out`` to ``cpl_``
     - tile
     - context table request, table read, ``tcpl_valid``
     - 3
   * -
     - station
     - completion
     - 1
   * -
     - ``sdm_cpl_merge``
     - queue, selection, ``cpl_`` port register
     - 3
   * - ``cmd_`` to ``desc_req``
     - ``sdm_cmd_decode``
     - input queue, output register
     - 2
   * -
     - ``sdm_dispatch``
     - command register and ``tcmd_valid``
     - 1
   * -
     - station
     - command
     - 1
   * -
     - tile
     - ``tcmd_`` pin register, segment fetch state, ``fetch_req_valid``
     - 3
   * -
     - station
     - fetch request
     - 1
   * -
     - ``sdm_fetch_arb``
     - queue, selection, ``desc_req`` port register
     - 3
   * - ``desc_rsp`` to ``host_rreq``
     - ``sdm_fetch_arb``, station
     - return register, station
     - 2
   * -
     - tile
     - ``fetch_rsp`` pin register, walker buffer, working registers, length
       check, item queue, input record, ``host_rreq`` buffer
     - 7
   * - ``host_rdat`` to ``noc_out``
     - tile
     - datapath pipeline (see Tile)
     - 7 (8 a phase late)

The done register that starts the completion's context table read loads when
the command's end leaves stage 7 of the datapath, a cycle before its last beat
can leave the tile.

The bound from a tile's input data port to its output data port is 9 cycles: a
beat accepted on ``host_rdat`` appears on ``noc_out`` within 9 cycles on an idle
datapath, and a beat on ``noc_in`` on ``host_wdat`` likewise. A transfer from the
shared logic to any tile takes 2 cycles (a station, then the tile's pin register),
against a bound of 4, and the same back.

Test plan
---------

Two benches test the RTL. ``sdm_tile_tb`` drives one tile from models of its
station, host and NoC, and ``sdm_engine_tb`` drives the engine with a host and a
NoC model for each of the eight tiles. Both use the same command builder, the
same prediction of every port and the same tests, so a test does the same work at
both levels. Each run is one test (``+test=NAME``, with ``+seed=N`` where a seed
is given).

Every run compares each request, data beat and completion with the prediction
made from the command's SGL and data. Every run also checks that:

* a held ``valid`` keeps its payload until it is taken, and write data never goes
  ahead of its write request,
* every byte of a write beat whose ``host_wdat_strb`` bit is low is zero,
* no input ``ready`` stays low for more than 32 cycles with a beat waiting,
* credits are never overdrawn, and all are back at the end of the run,
* a completion follows its command's last output beat, in the tile's command
  order,
* no command fetches descriptors once a later command has fetched past its first
  part, and no first part of a command that waits behind the walked one is
  fetched while three fetches are still returning,
* ``noc_out`` carries whole blocks only, of 33 or 257 beats with ``noc_out_last``
  on the last, and a block that an SGL error cuts is either missing or whole,
  with zero bytes after those that arrived and PI as under SGL errors in the
  interface specification (the bench takes it as started when its first beat
  goes out before the command's completion),
* every output ``valid`` and input ``ready`` is low while the logic behind it is
  in reset.

A run that makes no progress for 3,000 cycles fails on its watchdog.

.. list-table::
   :header-rows: 1

   * - test
     - bench
     - exercises
     - checks
   * - ``workload``
     - both
     - on every tile, one insert command of 96 blocks on 256-byte spans, then two
       contexts that alternate twelve commands of eight 520-byte blocks, each
       context sending its next command when its last one completes; host reads
       return shuffled within 200 cycles
     - ``cycles_per_block`` at most 33.0, taken over the blocks after the first
       16; the engine run lists each pause on ``noc_out`` between two commands
       with the H, D and R of the command after it
   * - ``workload``, seeds 1 to 5
     - engine, ``make workload-seeds``
     - the two-context workload under other host and descriptor timing
     - as ``workload``, and whether each miss is the host's (see below)
   * - ``noc_to_host``
     - both (engine tile 5)
     - strip and pass of 4096- and 512-byte blocks with unaligned spans, page
       crossings, a bit bucket and an application tag mask, on stressed
       neighbours
     - data and status
   * - ``noc_to_host``, rate across commands
     - both (engine tile 5)
     - back-to-back commands on contexts of their own, the NoC returning each
       pull 60 cycles after it: strip and pass of eight 520-byte blocks, strip
       of one 520-byte block and strip of two 4104-byte blocks
     - exactly 33 or 257 cycles per block from each command's first
       ``host_wdat`` beat to the next, after the first three commands
   * - ``noc_to_host``, boundary rate (also ``boundary_rate`` alone)
     - both (engine tile 5)
     - 24 back-to-back commands of eight 520-byte blocks on contexts of their
       own, descriptors returned 30 cycles after the fetch: pass on 512-byte
       spans (the last one 576 bytes) with the NoC at 150 cycles, strip on
       256-byte spans at 80, 100 and 150 cycles
     - as the rate across commands
   * - ``noc_to_host``, short commands (also ``short_boundary_rate`` alone)
     - both (engine tile 5)
     - 60 back-to-back NoC-to-host commands on contexts 0 to 59, each on one
       segment, descriptors returned 30 cycles after the fetch, every ready
       high: strip of one 520-byte block on two 256-byte spans with the NoC at
       110 to 150 cycles in steps of 10, pass of two blocks on spans of 256,
       256, 256 and 272 bytes, strip of one to eight blocks at random on
       256-byte spans, and, as controls, strip of eight blocks on 256-byte
       spans and pass of eight blocks on 512-byte spans (the last 576 bytes),
       all with the NoC at 150 cycles
     - exactly 33 cycles per block from the first ``host_wdat`` beat of the
       command on context 4 to that of the command on context 58
   * - ``noc_to_host``, one-order NoC (review item S3)
     - both (engine tile 5)
     - eight commands of alternating direction on one tile, against a NoC that
       serves write beats and read requests from one queue of four in arrival
       order
     - at least one write beat waits behind a read, and every command drains
   * - ``noc_to_host``, mixed directions (also ``mixed_rate`` alone)
     - both (engine tile 5)
     - 60 back-to-back commands on contexts of their own, host-to-NoC insert and
       NoC-to-host strip of 520-byte blocks, each on one segment of 512-byte
       spans at 512-byte boundaries. Host reads and NoC pulls return in order 60
       cycles after their requests, and descriptors 30 cycles after the fetch.
       Each direction alone on one and on eight blocks, then the directions
       alternating on commands of one block and of eight blocks, the latter
       also with NoC returns at 20 and host returns at 100 cycles, and two
       one-block commands of each direction in turn. On the engine the
       alternating one-block commands then run on each of the other seven
       tiles in turn
     - exactly 33 cycles per block from the first output beat (``noc_out`` or
       ``host_wdat``) of the command on context 4 to that of the command on
       context 58, on every tile that runs the shape
   * - ``mixed_rate_open`` (``make mixed-rate-open``, outside sign-off)
     - both (engine tile 5)
     - as above, with the directions at random on commands of one block, and
       at random on 1 to 8 blocks
     - exactly 33 cycles per block, which these shapes miss (see Performance)
   * - ``noc_to_host``, slow NoC (also ``noc_latency_rate`` alone)
     - both (engine tile 5), the eight tiles at once on the engine only
     - one NoC-to-host strip command of 200 blocks of 520 bytes on one segment
       of 512-byte spans at 512-byte boundaries, with descriptors returned 30
       cycles after the fetch and the first beat of each pull 140, 160, 180,
       200, 300 and 420 cycles after its request, then 30 blocks of 4104 bytes
       at 200 and at 240 cycles.
       Commands of eight blocks then alternate in direction as in the mixed
       directions phase, with host reads and NoC pulls returning at 150 cycles,
       and back-to-back strip commands of eight blocks and of one block run as
       in the rate across commands with pulls returning at 150 cycles, then
       the one-block commands with pulls at 160 and at 200 cycles.
       On the engine, every tile at once then runs a strip command of 160
       blocks of 520 bytes, with host reads and NoC pulls returning 20 to 150
       cycles after the request, the NoC in order, and descriptors 10 to 100
       cycles after the fetch
     - exactly 33 or 257 cycles per block from the last ``noc_in`` beat of the
       seventh block to that of the third block from the end, on the slowest
       tile when all eight run, and as in the mixed directions phase and the
       rate across commands for the others
   * - ``slow_noc_open`` (``make slow-noc-open``, outside sign-off)
     - both (engine tile 5)
     - as the rate across commands, with pulls returning at 160 and at 200
       cycles
     - exactly 33 or 257 cycles per block
   * - ``host_reads``
     - both (engine tile 2)
     - one-beat, odd-beat and page-crossing spans, returns gathered six at a
       time in and out of order, then 48 blocks on 272-byte spans
     - data, and at most 33 cycles per block on the 272-byte spans
   * - ``reset``, at power-up
     - both
     - the first reset, exactly the minimum length (2 cycles at the tile, 8 at
       the engine)
     - ``rst_n`` low at exactly that many rising edges; at the engine, the
       first ``cmd_ready`` within 6 cycles of ``rst_n`` rising
   * - ``reset``, in traffic (review item R6)
     - both
     - a reset alone, of the minimum length plus 0 to 12 cycles, with commands
       open on every tile and a descriptor fetch still returning
     - the traffic issued after it completes
   * - ``reset``, transfer in the first cycle after reset
     - both
     - a reset that cuts traffic, and a command offered in the first cycle that
       ``rst_n`` is high (engine, ``cmd_``) or that the tile's reset has ended
       (tile, ``tcmd_``)
     - the bench offers the command in that cycle, and the command completes
   * - ``reset``, minimum length from a random state
     - both
     - four resets of exactly the minimum length in traffic, with random values
       on every input while in reset and a command offered in the first cycle
       after it
     - as above
   * - ``reset``, while idle and state after reset
     - both, state after reset at the engine
     - a reset with random inputs and nothing open, then traffic; at the
       engine, commands on templates written before the reset
     - the traffic completes; at the engine, those commands fail with
       ``BAD_TEMPLATE``
   * - ``reset``, in each cycle of a command
     - both (tile 0)
     - a host-to-NoC insert command of one 520-byte block on eight 64-byte
       spans in two segments, cut by a reset of the minimum length 0, 1, 2 and
       so on cycles after it is issued, until it completes first. Two commands
       follow each reset, a strip on 48, 112, 160 and three 64-byte spans and a
       pass on 200, 200 and three 40-byte spans, each on one segment. The
       neighbours have no random stalls and fixed latencies, so every trial
       repeats the one before up to its cut
     - the two commands after each reset complete with their data and status,
       and the cut falls in at least 40 cycles of the command
   * - every run at ``NUM_WALKERS`` = 2 (``make walkers-two``, outside sign-off)
     - tile
     - the runs of the tile bench on a copy of the RTL whose only change is
       ``NUM_WALKERS`` = 2
     - as each run
   * - ``chunks``
     - both (engine tile 6)
     - one context's chunks of 1, 2 and 4 beats in both directions, and a
       context reused as soon as its completion leaves, within and across
       directions
     - data and completion order
   * - ``errors``
     - both (engine tile 1, then every tile)
     - every descriptor type, descriptor, length, segment and PI errors, held
       outputs and completion credits, a full reorder buffer, long and chained
       segments; then on every tile queued pulls, prefetch slots, a prefetch
       behind three parts in flight, SGL errors with the next command
       prefetched, a completion behind a held last beat, a command start in the
       cycle of the pop of the command ahead, and a link arriving at the close
       of its command
     - status and first block in error, and at most 33 cycles per block on
       chained segments
   * - ``errors``, host reads on a held ``noc_out``
     - both (every tile at once)
     - eight one-block insert commands of 512-byte spans with ``noc_out`` held
       for 400 cycles
     - the host reads of exactly seven go out, because the sequencer keeps the
       totals of six host-to-NoC commands (see NoC pull)
   * - ``errors``, pull into the last free slots
     - both (every tile at once)
     - with ``host_wdat`` held, a NoC-to-host strip command of 14 blocks of 520
       bytes, which leaves 50 of the 512 reorder slots free, then a strip
       command of one block
     - the second command is pulled within 600 cycles, while ``host_wdat`` is
       still held
   * - ``errors``, link after the close
     - both (every tile in turn)
     - a command closed by an SGL error while the source holds back the link
       that ends its segment, first to find the longest hold at which the link
       is still followed, then with the next command sent so that its first
       fetch falls 0 to 10 cycles after a link held two or three cycles longer
     - the link is not followed, and the next command's first fetch takes as
       many cycles from its command as on an idle tile
   * - ``errors``, partial blocks after an SGL error
     - both (every tile at once)
     - host-to-NoC insert and pass and NoC-to-host strip and pass commands
       whose walk stops on each SGL error in turn, after 8 to 33 spans of 16
       bytes, 255 to 258 such spans or 4 to 17 larger ones at 4096 bytes, or
       spans of other sizes that end inside a block. A good command of the
       same kind follows each, and the 512-byte cases are repeated on
       stressed neighbours. Three span patterns also run with ``noc_out``
       held for 80 cycles after each beat from 16 to 31 of a block, the walk
       ending with the last span or one descriptor later.
     - a cut block is dropped, or completed with zero bytes if it had started,
       and on every tile each pass sees both, the completion gives the error
       with the cut block (host bytes moved over the block size) as the first
       block in error, and the next command's data and status are correct
   * - ``errors``, SGL error after the first pull
     - both (engine tile 1)
     - NoC-to-host strip and pass commands of sixteen 520-byte blocks whose
       first span of 100 bytes crosses a 4 KB boundary and is followed by a bad
       type, a key that is not allowed or a span past the length, and a strip
       command of three 4104-byte blocks with ``host_wreq_ready`` held low for
       100 cycles, each followed by a good command
     - status, first block in error 0, and the next command's data and status
   * - ``latency``
     - both
     - one command each way on an idle tile
     - 9 cycles from input to output data port; the fetch-to-read figure of the
       tile, and at most 4 cycles more at the engine, the same on every tile
   * - ``cases``
     - both
     - the directed cases of ``tests/cases``, checked also against the model
     - data, status and requests
   * - ``random``, seeds 1 to 3
     - both
     - 120 random commands at the tile, 100 over the engine's tiles, 20% of them
       with an SGL or PI error, on stressed neighbours
     - as every run
   * - ``config``
     - engine
     - template, format, count, SGL1 and packet length checks, malformed
       packets, a context busy until its completion leaves ``cpl_``, and a
       template rewritten while a command uses it
     - decode completions

The engine bench already has twelve runs, the most that sign-off takes, so the
workload at seeds 1 to 5 runs in a target of its own (``make workload-seeds``),
which fails where a seed needs more than 33 cycles per block. On the RTL of
commit ebbbbeb, all five seeds give 33.00 cycles per block. The only handoff with
H + D + R over 230 cycles is at seed 2 on tile 7 (236 cycles), in the warm-up that
the figure leaves out, and it pauses ``noc_out`` for 6 cycles. On the RTL of
commit 9822bda, whose handoff took 42 engine cycles (9 to ``cpl_`` and 16 to
``desc_req``), seed 2 gave 33.08 from one pause of 6 cycles on tile 7, where
H + D + R was 229 cycles (H 5, D 38, R 186).

The tile is built with one walker, and the benches may not set a parameter of
the design, so ``make walkers-two`` runs every run of the tile bench on a copy of
the RTL that differs only in ``NUM_WALKERS`` = 2. With one walker, a walker's
token output is its own token input, and a start of a command writes that
walker's token of the command's generation before any descriptor of the command
reaches it. A token left valid across a reset is therefore overwritten before
it is read, and only a second walker can take it. The reset in each cycle of a
command is known to catch that fault. A copy of the walker without the reset of
``token_out_valid`` (``tests/cases/walker_token_reset``) passes every run at one
walker, and at two walkers the reset run fails on the strip command after the
cut of cycle 16, with status 9 and block 1 in error instead of status 0
(``make walkers-two-broken``). At two walkers the random resets of the earlier
phases catch it too, but only at some seeds (3 and 8 of 1 to 8). On the RTL as
it stands, the reset run at two walkers fails at seed 5 of those eight, because
its phase of a reset in traffic finds no descriptor fetch open within 1,000
cycles and the bench then has nothing to cut. The sign-off runs and
``make walkers-two`` take seed 1.

On the RTL of commit dc8377c every slow NoC shape takes exactly 33 or 257
cycles per block on both benches at seed 1, the eight tiles at once included.
The slow NoC phase is known to catch small NoC pulls. On the RTL of commit
8c29ea0, whose pulls took their size when they were loaded and whose reorder
queued four of them, it gave 33.817 to 37.586 cycles per block at 140 to 200
cycles, 34.167 on the alternating commands and 33.39 on the slowest of the
eight tiles.

Two one-block commands of each direction in turn, in the mixed directions phase,
and the one-block commands with pulls at 160 and 200 cycles, in the slow NoC
phase, fail on the RTL of ab4351d. The tile bench gave 33.019 cycles per block on
the first in ``mixed_rate`` (33.056 in ``noc_to_host``), and 34.125 and 41.625 on
the others in ``noc_latency_rate``. On the RTL of 33e874d the first still gave
33.019 and the others 33.000.

The phase of host reads on a held ``noc_out`` fails on the RTL of ab4351d, whose
host reads waited on six command ends (six reads of eight), and on a copy of the
datapath that takes the end record and refuses the host read while six
host-to-NoC ends are queued (a completion ahead of its data). The alternating
one-block commands on every tile of the engine are known to catch a reorder that
takes a pull as ending while the NoC ready is off the pins: an engine copy with
that change gives 33.037 on every tile. Run on all eight tiles at once, the
shape gave 33.000 on that copy, so the engine runs it on one tile at a time.

The one-order NoC phase is known to catch the fault of review item S3. A copy of
the tile that refuses ``noc_in`` while ``noc_out`` waits passes every other run of
both benches and deadlocks in this phase. The 32-cycle ready limit fails it first,
and with that limit lifted the watchdog does.

Size
----

``NUM_WALKERS`` is 1. The first synthesis of the full tile gave 45,215 ASAP7
cells with two walkers, of which each walker took about 2,600, so one walker
comes nearest the planned 22,000. With one walker the tile came to 40,205
cells (run ``tile_place_met``). One walker holds full rate on 256-byte
descriptors on the engine when descriptor returns come in order, because it
turns such a descriptor into its requests in fewer than 16 cycles, well inside
the 30-cycle bound. With the eight tiles started together and their fetches
reordered, the first part's 16 blocks do not always cover the wait for the
second part. The tile stays about twice its
planned cell count at either setting: the reorder buffer (about 10,000 cells
against 2,100 planned) and the shifter (about 8,600 against 2,800) account for
most of the difference. The shared logic came to 22,359 cells against 14,000
planned, mostly the 512 context busy bits of the dispatch and the queues of the
arbiter and the merge. The planned sizes are corrected to these figures; nothing
was padded or cut to meet them.

Shared logic
------------

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - job
   * - ``sdm_cmd_decode``
     - ``u_cmd_decode``
     - decodes the command stream, holds the format table (8 entries) and the
       templates (16), checks and expands commands, completes failed ones
   * - ``sdm_dispatch``
     - ``u_dispatch``
     - sends each command to its tile, 64 command credits for each tile, and the
       busy bit of each of the 512 contexts
   * - ``sdm_fetch_arb``
     - ``u_fetch_arb``
     - round robin over the tiles' fetch requests onto ``desc_req``, a queue of
       2 for each tile, and routes ``desc_rsp`` back by tag
   * - ``sdm_cpl_merge``
     - ``u_cpl_merge``
     - round robin over the tiles' completions and the decoder's onto ``cpl_``,
       a queue of 2 for each tile
   * - ``sdm_station``
     - ``u_station_0`` to ``u_station_7``
     - one register stage for each tile's control bundle in each direction,
       and the tile's reset register
   * - ``sdm_reset_sync``
     - ``u_reset_sync``
     - the two-flop reset synchronizer wrapper and the fan-out register

Decoding. Every packet, and every completion that decode makes, keeps stream
order through dispatch, so a command that waits for its tile's credits holds back
the packets behind it. A template with action 3 is ``BAD_TEMPLATE``. The decoder
judges a command's context at the command's last beat. The context is idle for a
command whose last beat is accepted after the cycle in which the context's
completion leaves ``cpl_``, and busy for one whose last beat is accepted in or
before that cycle. The round robins of the arbiter and the merge start at tile 0 after reset,
and the decoder is the merge's ninth source.

The dispatch looks up a command's busy bit while the decoder emits it, takes the
command in its first cycle in the decoder's output register, and sends it to its
tile in that cycle when the tile has a credit. A command that waits for a credit,
or that is taken in the cycle after an issue, goes out later from the dispatch's
command register, so ``tcmd_valid`` is never high in two cycles running.

Every control path between the shared logic and a tile has exactly one station.
No ``ready`` crosses the strip. ``desc_rsp_ready`` is high whenever the engine is
out of reset, because every descriptor return has prefetch room reserved for it.

Tile
----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``sdm_tile_ctrl``
     - command queue in the context table, walk start, completions and credits
   * - ``sdm_sgl_walker`` (``NUM_WALKERS``)
     - decodes descriptors and splits spans into host requests
   * - ``sdm_desc_buf``
     - the two 128x64 prefetch SRAMs, slot allocation and segment fetch
   * - ``sdm_host_req``
     - merges the walkers' requests in SGL order, reorder-slot allocation, host
       read and write requests, NoC read requests
   * - ``sdm_reorder``
     - the two 256x128 reorder SRAMs, 512 slots of 16 bytes, bank queues and the
       two-row skid
   * - ``sdm_block_track``
     - the per-beat block offset and the registered lane steering
   * - ``sdm_shifter``
     - packs spans into the byte stream and inserts or strips the PI
   * - ``sdm_pi_engine``
     - guard CRC, tag generation and checks
   * - ``sdm_ctx_table``
     - the 64x256 context SRAM
   * - ``sdm_stream_if``
     - pin registers and two-entry output buffers of the host and NoC streams,
       and the ``noc_out`` merge of data and read requests

Context table
~~~~~~~~~~~~~

Each of the 64 entries holds the expanded command as it arrived (the
``tcmd_data`` format, bits 191 to 0). Bits 255 to 192 are written as zero. The
tile control writes an entry when its command arrives, reads it when the walk of
a queued command starts, and reads the command identifier for the completion. A
command that arrives while no unstarted command is queued and the next-command
register is free starts its walk from the ``tcmd_`` pin register instead, and its
first segment fetch is set up in that cycle, before the entry is written. The
datapath reads the entry once, at the command's first record.

The running state of a command (guard, block offset, block index, first error)
lives in the datapath's pipeline registers and is never written back. The
sequencer takes every record of a command before the first record of the
next, so chunks of one context always follow each other, and no chunk can read
state that an older chunk of its context has not yet written.

Reorder buffer
~~~~~~~~~~~~~~

Slots are allocated in request order and packed end to end, and slot ``n`` lies
in bank ``n mod 2`` at row ``n / 2``, so each bank has its own row address. The
cycles alternate between a write phase, which writes one beat to each bank, and a
read phase, which reads one from each (32 bytes). A beat that lands on the same
bank as the beat before it waits in a short queue for that bank, and the port's
``ready`` falls when that queue is full. The two input ports together bring at
most one beat a cycle, as much as the datapath reads. When both have a beat
waiting, the beat whose slot the datapath reads first is taken. A port whose
read or pull ends with the beat in its pin register, or with the beat that its
ready takes in that cycle, gives way to the other when the other's beat is
needed within 16 slots, because its ready reaches the pins a cycle late and
would go unused. A port that has
waited 15 cycles behind the other is taken in the next cycle with room, so
neither ``ready`` stays low for more than about 20 cycles (19 in ``make
reorder-ready``, whose host returns fill one bank, so that half the cycles have
no room). The read pointer advances only over
requests whose data is complete. A read's tag is its first slot, so no slot is
offered while the next free slot is the tag of a read that is still returning. A two-row skid follows the SRAM output register,
so a stall at the align stage never costs a read phase.

Datapath pipeline
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - host to NoC
     - NoC to host
   * - 1
     - ``host_rdat`` pin register
     - ``noc_in`` pin register
   * - 2
     - reorder write (write phase)
     - reorder write (write phase)
   * - 3
     - reorder read (read phase)
     - reorder read (read phase)
   * - 4
     - SRAM output register and skid
     - SRAM output register and skid
   * - 5
     - align and insert (steering registered)
     - align and strip
   * - 6
     - guard CRC partial sums, tag compare
     - guard CRC partial sums, tag compare
   * - 7
     - PI merge, status
     - PI merge, status
   * - 8
     - ``noc_out`` output buffer
     - ``host_wdat`` output buffer

On an idle tile a beat accepted on ``host_rdat`` leaves on ``noc_out`` 7 cycles
after its transfer, or 8 when it meets the read phase one cycle late.

The guard CRC is taken on the NoC side of the shifter, where every block starts
at lane 0 of a beat: on the aligned output beats from host to NoC, and on the
input beats from NoC to host. No beat there holds the end of one block and the
start of the next, so the CRC needs no split. Each of its 16 bits is a balanced
XOR reduction of the beat and the running value, about 7 levels deep.

The block offset update is a single-cycle loop: a 13-bit add, a compare against
the block length and a select. ``offset + n`` and ``offset + n - length`` are
computed in parallel and the compare selects between them. The same cycle
decodes the next offset into registered lane steering (boundary lane, shift
amount), so the 128 byte selects of the shifter and the CRC's byte enables are
driven from flip-flops through a buffer tree and never from the adder. The data
is delayed one stage to match.

Tile internal interfaces
~~~~~~~~~~~~~~~~~~~~~~~~

The control part (tile control, walkers, prefetch buffer, request unit) and the
datapath meet at these interfaces, all registered on the sending side.

.. list-table::
   :header-rows: 1

   * - interface
     - direction
     - content
   * - slot allocation
     - request unit to reorder
     - ``alloc_valid``, ``alloc_beats`` (1 to 264, 8 blocks of 33 beats); the reorder shows
       ``alloc_slot`` (next free slot) and ``alloc_free`` (free slots) and takes
       the request in the cycle ``alloc_valid`` is high if ``alloc_free`` covers it
   * - input record
     - request unit to datapath
     - one record for each allocation, in allocation order: context, direction,
       first chunk of the command, kind (host read chunk, NoC pull, end of
       command), byte offset of the first byte in the first beat, byte length,
       beats, blocks, status (SGL error of an end record). An early pull
       (see NoC pull) is sent twice, first to take its slots (``rec_alloc``)
       and, after the end record of the command ahead, to enter the sequencer
       (``rec_queue``). The sequencer's readies are registered: ``alloc_ready``
       for every record, ``alloc_read_ready`` also for a host read record and
       ``alloc_end_ready`` also for the end record of a host-to-NoC command
   * - output record
     - request unit to datapath
     - NoC to host only, one for each host span in SGL order: context, lane of
       the first byte (host address mod 16), byte length, bit bucket, last span
       of the command
   * - NoC pull
     - request unit to stream interface
     - read request beat for ``noc_out``, sent between blocks
   * - command done
     - datapath to tile control
     - context, status, first block in error; raised when the command's end
       leaves stage 7, then a final pulse once its last beat is accepted at the
       output port (for an end without a beat, once the command's last host
       beat has been accepted, or with the done if it already has)
   * - context table
     - tile control and datapath
     - one port each, the datapath first

Every tile input goes straight to its pin register, except ``rst_n`` and the
four ``ready`` inputs. Each channel that takes a ``ready`` (``host_rreq``,
``host_wreq``, ``host_wdat``, ``noc_out``) ends in a two-entry buffer whose
entries are written from inside and stay in place until their transfer. A read
pointer selects the entry on the pins. It is kept as one flop for every 16 bits
of the entry, all toggling together, so that no buffer tree stands between the
pointer and the pins. The ``ready`` reaches only these pointer flops, the
buffer's occupancy and ``valid``, and on ``host_wdat`` and ``noc_out`` a flop of
its own that notes an accepted command end. It never reaches a load enable or a
clock gate enable. ``rst_n`` clears every output ``valid``, input ``ready`` and
credit flop in the first cycle that it is low at the pin, one cycle before the
registered reset clears the rest. The synthesized netlist of run
``tile_signoff_third``, traced in OpenSTA without wires, gives:

.. list-table::
   :header-rows: 1

   * - input
     - registers reached
     - gates on the longest path
   * - ``host_rreq_ready``, ``host_wreq_ready``
     - 11
     - 4
   * - ``host_wdat_ready``
     - 15
     - 4
   * - ``noc_out_ready``
     - 14
     - 4
   * - ``rst_n``
     - 9
     - 3
   * - every other input
     - 1, its pin register
     - 0

The payload of the four buffered channels leaves through the 2:1 select, 171 ps
(host requests) to 206 ps (data channels) after an ideal clock edge at the slow
corner without wires, where an output straight from a flop (``tcmd_credit``) takes
93 ps.

Floorplan
---------

Tile
~~~~

The tile is about 1.6 times as tall as wide, with the control edge on the west
in its own frame. Its core is set from 53% utilization of standard cells and
SRAMs together. The SRAMs (5,088 um2) are:

.. list-table::
   :header-rows: 1

   * - SRAM
     - size (um)
     - count
     - use
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 1
     - context table
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 2
     - descriptor prefetch
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 2
     - reorder banks

The core is sized by the outline script from the synthesized cell area ``A``:
``(1.15 A + 5,088) / 0.53`` um2 at a height of 1.6 times the width, where the 15%
covers scan flops, repair buffers and the clock tree. The first synthesis of the
full tile gave ``A`` of about 6,000 um2, so the core is about 119 x 190 um
instead of the 107 x 171 um that the plan expected from 4,500 um2. With the
12 um channels and 40 um shared column the strip then grows to about 1,130 x
217 um. Once the RTL was frozen, its synthesis gave a core of 115.13 x 184.41 um
(a die of 117.29 x 186.57 um), and the flow holds that outline, because the
engine's strip and the tile's pins are laid out around it. Its die of 21,883
um2 lies within 17 um2 of the 21,900 um2 that the tile's limits allow, so the
core cannot grow. The changes since release 1.0 brought the final utilization to
55.9% (``clean_signoff_eleventh``), at the edge of 53 +- 3, and the clock tree's
gated trees now take BUFx12f roots in place of BUFx24, about 90 um2 less. The
hold repairs take the kit's hold buffers (HB1xp67 to HB4xp67), which the
platform bars with every other ``*xp*`` cell. With BUFx2 alone the tile of the
present RTL needed 2,438 hold buffers and reached 56.03% at global routing, with
them 55.80% (``clean_signoff_sixteenth``).

Tile utilization is the area of every instance but fill and antenna cells
(standard cells, taps, clock and repair buffers, and the SRAMs) over the core
area. We read it at the final placement, after the last repair of global routing
and before detailed routing, and give the routed figure beside it. The floorplan
check (``tile-final-floorplan-check``) reads the same sum and fails outside
53 +- 3%.

Every SRAM's pins lie on its west edge on M4, so each faces the logic with that
edge and none stands against another's pin edge. An SRAM blocks M1 to M4, so no
horizontal layer crosses it, and every pin edge must open onto the logic. The
reorder banks stand one above the other on the east edge, both in R0, bank 0
flush with the north edge and bank 1 with the south edge.

This departs from the requirements, which place the two reorder banks side by
side. Side by side with a 12 um pin channel, global routing of the tile
overflowed at the channel's ends (runs ``tile_grt_reorder_channel``). Back to
back, one bank mirrored so that each faces logic, the tile routed without
overflow but missed setup by 113 ps and hold by 32 ps after repair at global
routing, because logic that both banks share is wired around the pair (run
``tile_grt_banks_back_to_back``). Stacked, the same RTL met both there. The
banks still hold alternate beats with a row address each, so the read and write
phases are unchanged. The context table
stands on the south edge west of bank 1 in R0, with a 12 um channel between them
that takes the wires of bank 1's lower pins north past the table. A 4 um lane of
wires only runs along each of these three pin edges. The prefetch buffers stand
one above the other in the middle of the west edge, mirrored (MY) to face east,
1.08 um apart, since abutted they break the M4 spacing rule at their facing
edges.
Host ports are on the north edge west of the reorder banks, NoC ports on the
south edge west of the context table, control and scan ports on the west edge
above and below the prefetch buffers, and ``clk`` at the middle of the north
edge. Signals use M1 to M5. The grid is M1 and M2 rails with M5 straps, and the
supply pins are the M5 straps.

Each port buffer stands at the core edge beside its pin. Global placement pulls
a port buffer towards its loads, in one tile up to 153 um from its pin, and the
wire before it is then driven from the top and seen in the tile's timing model
only as a lumped pin load. After global placement every buffer on a port net is
therefore moved to its pin, and detailed placement legalizes it
(``tile_port_buffers``).

Top
~~~

The top is a strip of about 980 x 195 um. From west to east it holds tiles 0 to
3, a shared-logic column about 40 um wide, and tiles 4 to 7. Tiles 0 to 3 are
mirrored (MY) so that every control edge faces the shared logic. Channels between
tiles are at most 12 um, and 12 um margins on the north and south edges carry
port buffers and wiring. Each station stands beside its tile's control edge. The
shared ports are on the north edge above the shared logic, each tile's host ports
on the north edge above that tile, taken from the tile pins' positions so that
mirrored tiles get the reversed order, and each tile's NoC ports and the scan
ports on the south edge. Top signals cross the tiles on M6 and M7. M8 and M9
carry power only.

Clock
-----

One clock. The top clock enters at the middle of the north edge. A root buffer at
the port drives a balanced binary trunk (centre, quarter points, eighth points)
in the north margin, with repeaters at most 120 um apart on M6 and M7, to the
eight tile ``clk`` pins, which arrive within 20 ps of each other at the slow
corner. The trunk's last buffer for a tile drives that tile's pin through one
delay buffer, which keeps the tile registers from running ahead of the shared
column's, whose own tree is the deepest of the top. Each
station has a feed buffer of its own on the same pair net, so the four pair nets
carry equal loads, and the shared column hangs on station 4's feed. The trunk and
feed nets are routed at three times the minimum spacing on M6 and M7, because
coupling on the spans beside the shared column made tile 3's pin 16 to 23 ps late
once routed. The tool builds the trees below the taps and the clock gates, and
delay buffers ahead of each tap then bring its registers' mean arrival to the
tile pins' arrival plus the tile's own mean latency, so that top and tile
registers meet at one mean arrival. Buffers and wires scale apart between the
corners, so the taps are aligned at FF, where a top that runs early costs hold
at the tiles' input pins, and may then run up to 15 ps late at SS, which the
setup of paths into the tiles can take.

Inside the tile the tree is built from SLVT buffers, BUFx12f below a BUFx24 root
and without dummy loads, and every clock gate is an x4 SLVT gate. Larger buffers
on every level took about 2% of the tile's core. The tool builds the register tree without latency balancing, and
the clock gates then leave its leaves for a feed of their own from the root: one
buffer for each region of the core, and one more for the gates whose own subtree
is slowest. A gated branch so ends near the free registers instead of a gate and a
subtree after them. The free registers take one delay buffer ahead of the tree's
first level, and gates whose registers still arrive early take delay buffers
ahead of them. Leaves whose slowest clock pin would exceed 45 ps at SS on M3 are
split before the balance. The SRAM clock pins leave the net before the tree is built and
each joins the register tree by a buffer of its own, two levels above the leaf
nearest its pin, which clocks it a little ahead of the registers around it and
eases its 50 ps input hold. After the tree the scan chains are stitched again by
clock arrival (see Modes), so that few links run into a later clock.

The latest register, with the 5% late derate, must be within 595 ps of the
``clk`` port, and the skew across the hierarchy is at most 100 ps, at SS and FF.
Both are measured by the flat timing, and they are shared out between the levels
as below. Arrivals are taken midway between early and late, where the two 5%
derates cancel, except for the latest insertion.

.. list-table:: Clock budget at SS (FF in parentheses where it binds)
   :header-rows: 1

   * - share
     - owner
     - budget
     - first flat timing
     - fourth flat timing
   * - ``clk`` port to the tile pins, latest pin
     - top trunk
     - 290 ps
     - 295 ps (tiles 2 and 3)
     - 288 ps (tile 4)
   * - spread of the eight tile pins
     - top trunk
     - 15 ps
     - 24 ps
     - 6 ps
   * - tile pin to the latest register
     - tile tree
     - 255 ps
     - 266 ps (tile 3, a leaf with 84 ps of slew)
     - 253 ps (tile 4)
   * - spread of the tile's registers
     - tile tree
     - 50 ps
     - 67 ps (tile alone, run ``tile_signoff_second``)
     - not measured
   * - top registers and stations, mean against the tiles' mean
     - top tree
     - 0 to 10 ps late at FF, at most 15 ps late at SS
     - 8 ps early (25 ps at FF)
     - 16 to 22 ps late (6 to 12 ps at FF)
   * - spread of the top registers and stations
     - top tree
     - 50 ps
     -
     - not measured

The trunk's share was 270 ps until the delay buffer ahead of each tile pin
(30 ps at SS) went in. Every tile register then arrives within 32.5 ps of the
tiles' mean arrival (7.5 ps for the pin and 25 ps inside), and every top register
within 35 ps of it (10 ps and 25 ps), so the skew is at most 67.5 ps and leaves
32.5 ps. The latest register arrives at most 290 + 255 = 545 ps after the port at
the middle of its arrival, and 572 ps with the late derate, 23 ps within the
limit. The fourth flat timing measured 568 ps and a skew of 83 ps at SS, with the
top 16 to 22 ps later than the tiles there, more than its share. Stations
follow the same split as the rest of the top, and their clock pins must meet the
60 ps clock slew limit and the port skew limit at station registers.

Every port delay, at both levels, counts from the mean clock arrival at our own
registers (``at_mean_arrival clk`` in the constraints), because the neighbours are
synchronous and clocked at the same insertion. The flat timing of the assembled
engine takes the mean of every register, the tiles' included, which at FF lies
about 10 ps before the mean of the top's own registers. The engine's flow
therefore repairs hold on the inputs that reach top registers (command,
descriptor and completion inputs, ``scan_en`` and the top's two ``scan_in`` bits)
with 10 ps more than their budget.

The tile's flow repairs every tile input once more after global routing, with
10 ps more than the margin of its other paths. An input is timed against one
reference register at the mean arrival of the whole tile, so it sees the error
of one leaf's estimate against the mean. From global to extracted routes that
moved input hold by -10.8 ps at the first percentile (-12.8 ps at worst), while
the two registers of an internal path, which mostly share a leaf, moved by
-3.1 ps (run ``tile_input_hold``).

In ``shift`` the constraints choose the reference register before they hold
``scan_en`` at 1. With that case OpenSTA drops the rising arc of every ASAP7 clock
gate, so the registers behind the gates, which the gates clock in shift as in
``func``, would leave the mean. Chosen first, the reference is the register of
``func`` (``flat_timing_shift_reference``).

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - ``scan_en``
   * - ``func``
     - 888 ps
     - 0
   * - ``shift``
     - 10 ns
     - 1

Scan is full, with chains kept inside a tile: four chains a tile and two at the
top, on the scan ports that the interface specification numbers. Every clock
gate takes ``scan_en`` on its test-enable pin. ASAP7 scan flip-flops have only an
inverted output, so every chain inverts. Chains are first stitched by location after
global placement, then again after the clock tree: flops are grouped by the clock
net that reaches them, the groups are taken in 20 ps bins of falling arrival, in
a meander inside each bin, and each group by nearest neighbour. The chains of a
level hold equal counts of flops, within one.

Port budgets
------------

The RTL was frozen at commit c1fb8f3. A later change of the RTL needs a report,
a review finding or a failing test as its reason. Twelve changes followed it. The
seventh changes the tile and the shared logic, and the others are inside the
tile:

* The ``ready`` inputs no longer steer load or clock gate enables, which the
  first flat timing of the assembled engine asked for (``host_wreq_ready`` about
  520 ps late at the tile pin, and ``host_wdat_ready`` into a clock gate enable).
* The walker's descriptor and working registers load on enables taken from
  flops, without the command close, whose path to a clock gate enable missed
  setup by 6 ps in the second whole sign-off run of the tile.
* The tile control's assertion waits for the first reset, because gate simulation
  of the engine stopped on it in the first cycle.
* Each output buffer keeps a copy of its read pointer for every 16 bits, because
  one pointer flop behind a buffer tree missed the 565 ps host output budget of
  version 2 by 5.6 ps at global routing of the third tile run.
* The stream valids and input readies drop in the first cycle of reset, like the
  other valids and credits, where they had followed the registered reset one
  cycle later and could offer or accept a transfer in that cycle. A design
  review of the ``ready`` change found this.
* A host-to-NoC block that starts before the records of all its bytes are known
  is completed with zero bytes when an SGL error cuts it. The tile had left such
  a block open on ``noc_out``, which also broke the framing of the next command's
  first block. A command of one 512-byte block whose SGL held 24 data descriptors
  of 16 bytes and then one of type 9 showed it in simulation.
* The command handoff takes 35 engine cycles instead of 42, because
  ``make workload-seeds`` failed at seed 2 with 33.08 cycles per block. The tile
  starts a command's walk and first fetch from its pin register and reads a
  completion's identifier before the last beat has left, and the dispatch takes
  and sends a command in its first cycle in the decoder's output register (see
  Performance).
* A NoC pull is loaded only once the reorder has its slots. A NoC-to-host
  command of 16 blocks whose walk stopped on an SGL error after a span split at
  a 4 KB boundary hung its tile, because the second pull waited for slots in the
  register that the end record needs, and only the end record's closing span
  frees them (``errors`` run, SGL error after the first pull).
* A NoC-to-host command boundary costs no cycle. The block tracker loads the
  next command's first span as soon as the last span of the command ends, an
  end without a beat no longer waits for the host output buffer to drain, and
  the span queue shows its next entry in the cycle after a take. Back-to-back
  strip commands of eight 520-byte blocks had taken 33.25 cycles a block
  (``noc_to_host`` run, rate across commands).
* Commands of both directions on one tile keep full rate when the directions
  alternate. A read request waits for an idle ``noc_out`` while the reorder holds
  enough ahead of it, a pull takes the blocks that the free slots hold, the
  reorder gives its one write port to the beat that the datapath reads first,
  and a change of direction costs no cycle at stage 7. Alternating one-block
  commands had taken 42.3 cycles a block (``noc_to_host`` run, mixed
  directions).
* A NoC pull waits without a size while the reorder's pull queue or the
  sequencer is full, it takes at least two blocks unless one is left, and the
  pull queue holds eight pulls instead of four. Pulls of one block had filled
  the queue, so a 200-block command took 37.586 cycles a block with the NoC at
  200 cycles (``noc_to_host`` run, slow NoC).
* The open host write requests are counted as the difference of two counts,
  of requests accepted and of requests whose last beat has left, so
  ``host_wreq_ready`` and ``host_wdat_ready`` each only enable a count of their
  own. One count that moved both ways had put each pin seven gates from its
  flops, and the tile's timing view asked 176 to 187 ps of setup at these pins,
  where 171 ps had failed the engine by 9.9 ps.
* A NoC-to-host command's first pull goes once the NoC-to-host command ahead
  has requested its last block, and its record follows that command's end. It
  had waited for its first span, which entered the span queue of four only as
  the command ahead drained, so strip commands on 256-byte spans took 42.750
  cycles a block with the NoC at 150 cycles and pass commands 36.375
  (``noc_to_host`` run, boundary rate).
* The sequencer's span queue holds eight spans instead of four. The request
  unit moves to the next command only once the head's last span is in that
  queue, and four spans of 256 bytes held two blocks at most, so strip commands
  of one block took 39.722 cycles a block with the NoC at 150 cycles and strip
  commands of one to eight blocks 34.163 (``short_boundary_rate`` phase).

Both benches pass every test on the changed RTL, and the workload still takes 33
cycles a block.

The tile's port budgets were written at the freeze as version 1 of the tile's
constraint set. They count from the mean clock arrival at the tile's registers,
which the top's clock taps align with the top's registers, so a tile pin sees
the top's budget plus what lies between the tile and the top's port or station.

.. list-table::
   :header-rows: 1

   * - tile ports
     - input and output delay, version 1
     - derivation
   * - ``host_*``
     - 440 ps
     - the top's 400 ps plus about 40 ps of top port buffer and wire at SS
   * - ``noc_*``
     - 400 ps
     - the top's 360 ps plus the same 40 ps
   * - ``tcmd_*``, ``fetch_*``, ``tcpl_*``, ``rst_n``
     - 120 ps
     - a station register's clock-to-output and about 20 um of wire
   * - ``scan_in*``, ``scan_out*`` in ``func``
     - 120 ps
     - the same edge as the control bundle
   * - ``scan_in*``, ``scan_out*`` in ``shift``
     - 4,400 ps
     - most of the 10 ns shift period left to the tester and the top

Every minimum delay is 0. Every tile input but ``rst_n`` and the ``ready`` inputs
is registered at the pin, those reach a few registers each (see Tile internal
interfaces), and every output comes from a flop or a 2:1 select of two, so these
budgets leave the tile most of the cycle.

Version 2 of the tile's constraint set (``sdm_tile_func_v2.sdc`` and
``sdm_tile_shift_v2.sdc``) replaces it. Both versions stay in ``constraints/``.
Version 2 is derived from the first flat timing (run ``flat_timing_first``), in
which the flat timing script reported, for each of the eight tile copies and each
port class, what a tile pin sees in its context: the latest and earliest arrival
at an input and the required times at an output, counted from the mean clock
arrival at that copy's registers as the tile's own SDC counts them. The script
also reports how much of each figure comes from the top's hold buffers on the
path. Those buffers are left out, because the revised minimum delays make the
tile repair hold on its side of every pin, once. Each figure is the worst of the
eight contexts, rounded to 5 ps, plus 5 ps for a maximum and minus 5 ps for a
minimum. The second flat timing (run ``flat_timing_second``) checks it. Where a
maximum was later there (reset, host and control outputs), the later figure sets
the budget. Its earlier minimums come from stations and top registers that ran
19 to 41 ps ahead of the tiles at FF. The clock split below bounds that offset
to 10 ps, so those figures do not set the budget, and the flat timing under
version 2 checks them.

.. list-table:: Port budgets in ps, max and min, from the mean register arrival
   :header-rows: 1

   * - tile ports
     - version 1
     - first flat timing (worst context)
     - second flat timing
     - version 2
   * - host inputs
     - 440, 0
     - 443 (tile 7), 4 (tile 3)
     - 435, -3
     - 450, -5
   * - host outputs
     - 440, 0
     - 520 (tile 3), 63 (tile 7)
     - 558, 63
     - 565, 55
   * - NoC inputs
     - 400, 0
     - 573 (tile 7), 4 (tile 3)
     - 549, -1
     - 580, -5
   * - NoC outputs
     - 400, 0
     - 400 (tile 3), 63 (tile 7)
     - 409, 63
     - 415, 55
   * - control inputs (``tcmd_*``, ``fetch_*``, ``tcpl_*``)
     - 120, 0
     - 366 (tile 6), 14 (tile 7)
     - 263, -6
     - 375, 5
   * - control outputs
     - 120, 0
     - 58 (tile 7), 11 (tile 2)
     - 81, -7
     - 90, 5
   * - ``rst_n``
     - 120, 0
     - 225 (tile 4), 61 (tile 3)
     - 326, 49
     - 335, 55
   * - ``scan_in*`` in ``func``
     - 120, 0
     - 469 (tile 1), 34 (tile 5)
     - 379, 25
     - 475, 25
   * - ``scan_out*`` in ``func``
     - 120, 0
     - 457 (tile 5), 42 (tile 7)
     - 327, 31
     - 465, 35
   * - ``scan_in*``, ``scan_out*`` in ``shift``
     - 4,400, 0
     - as in ``func``
     -
     - 4,400, 25 and 35

Maximums come from the slow corner and minimums from the fast one. The reasons
for the changes:

* Host inputs. The first flat timing put ``hostN_wreq_ready`` about 520 ps after
  the mean, 73 ps of which were hold buffers that the top had added on a path that
  the tile had already repaired. Without them the worst host input is at 443 ps.
  The tile's ready inputs now drive only a few registers each (see Tile internal
  interfaces), so a late budget no longer starves the tile.
* Outputs. A top output budget counts from the late arrival of the top's
  reference register, and the tile's from its own early mean, so with the 5%
  derates a host output has about 520 ps of budget instead of 440 ps. The outputs
  leave the tile through one 2:1 select of two flops, driven by a copy of the
  read pointer for every 16 bits, so the tile still meets it.
* NoC and control inputs. Global routing of the first top detoured tile
  crossings through the margins, so NoC and control inputs arrived up to 573 and
  366 ps after the mean. Every input is registered at the pin, so the tile takes
  these as they are, and the top's timing is judged against its own budgets.
* Minimums. Version 1's 0 ps made the tile repair hold against arrivals that no
  context gives (station outputs, reset, scan), and on host and NoC inputs the
  top repaired the same paths again. Version 2 takes what the top delivers, so
  each path is repaired once, at the level whose delay is short.
* ``rst_n`` has a class of its own, since it leaves the station's reset register
  with more fanout than a control signal.

The tile's ``clk`` pin sees, in every context, a rising edge between 245 and
320 ps after the engine's ``clk`` port at SS (early and late with derates) and
between 180 and 240 ps at FF. The first two flat timings gave 247 to 318 ps and
181 to 237 ps, and the fourth, with a delay buffer ahead of each pin and the
tile's faster tree, 262 to 309 ps and 190 to 226 ps.

Power
-----

The tile's static drop is at most 1.0% of the supply on each rail, from its M5
pins. The top's is at most 2.0%, from the bumps on M9 (each rail's bumps on a
50 um grid). Their sum stays within the 3% target.

Above its own M5 rows the top has M6 straps in VSS and VDD pairs every 10.8 um,
M7 straps of 0.544 um every 10.8 um a rail, M8 pairs of 2.0 um every 7.2 um and
M9 straps of 1.5 um that alternate between the rails every 2.5 um, so that three
straps of a pad's rail lie under every 16 um bump pad. The drop analysis feeds
each of them at five points 4 um apart. The sign-off analysis draws a tile's
whole current from the middle of its M5 pins, so one wide M6 pair and one M8
pair run along that line over every tile. Each SRAM counts as 1.2 mW.
