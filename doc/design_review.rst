Design review
=============

The plan was read against the requirements by reviewers who had no part in it.
They worked concrete cases through it and reported only faults that they could
show. The plan was fixed before any RTL was written, and a second reading of the
fixed plan added S1 to S5. Seven later changes of the architecture, D1 to D7, were
read the same way. Each row names the test or run that covers it. A run
named here that has not been made yet says so in its row.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One host-to-NoC command of 64 KB on 256-byte descriptors. With walkers
       tied to one context each, one walker served it at up to 32 cycles a
       descriptor, and a block took 64 cycles instead of 33.
     - high
     - All walkers work on the current command, walker ``k`` taking every
       ``NUM_WALKERS``-th descriptor, and requests are issued in SGL order.
     - both benches, ``test=workload``, single command per tile,
       ``cycles_per_block`` at most 33
   * - R2
     - Three NoC-to-host commands interleaved on ``noc_in`` with two walkers. A
       packet for a context that is not being walked either blocks the stream or
       forces a segment refetch on every packet (about 97 cycles a block).
     - high
     - NoC-to-host data is pulled into reorder slots reserved for it: the tile
       requests blocks for the command being walked and, once that command has
       requested all its blocks, for the next NoC-to-host command (D7).
     - strip run with several queued commands on one tile; deadlock watchdog in
       every run
   * - R3
     - 272-byte data blocks at 16-byte aligned addresses, or a 4 KB buffer at a
       16-byte page offset. Odd-beat requests left half rows, write and read
       phases fell behind, read data overflowed with no back-pressure, and the
       rate fell to 15.1 bytes a cycle.
     - high
     - Reorder slots of 16 bytes packed end to end, the bank chosen by slot
       parity, a row address for each bank, and bank queues behind
       ``host_rdat_ready``, so no beat is lost.
     - host-read run with odd-beat, one-beat and page-crossing spans returned in
       and out of order; the 272-byte case measured
   * - R4
     - Two contexts alternating with 512+8 insert. The PI beat stalls the align
       stage, the next row misses its read phase, and each block takes 34
       cycles.
     - high
     - A two-row skid behind the reorder output register, so a stall never costs
       a read phase.
     - ``test=workload``, two alternating contexts, ``cycles_per_block`` at
       most 33
   * - R5
     - ``noc_out`` at the slow corner: with delays taken from the ideal clock
       edge, a pin register clocked at 550 ps misses the 360 ps output delay by
       about 140 ps, and every input fails hold by about 120 ps.
     - high
     - Every port delay at both levels counts from the mean clock arrival at our
       registers (``at_mean_arrival``), tile budgets are derived in the same
       frame, and the top tree aligns top and tile registers.
     - the ``sdc`` and ``slack`` checks of both levels; flat timing of all eight
       contexts (not yet run)
   * - R6
     - Reset while a segment fetch is outstanding. The old descriptors return
       after reset with the same tag and fill the first new command's ring.
     - high
     - ``rst_n`` resets the whole domain, the neighbours' interface logic too,
       and every input ``ready`` is low in reset.
     - ``test=reset`` of both benches, with the neighbour models reset in the
       same cycle. A reset in traffic cut 3 open commands and 1 returning
       descriptor fetch at the tile, 24 commands and 1 fetch at the engine, and
       the traffic after it completed. A command offered in the first cycle
       after reset completed. The minimum length, counted at the pin as 2
       rising edges at the tile and 8 at the engine, was used at power-up and
       for four resets in traffic with random inputs. The run also passes from
       random register states (seeds 1 to 5) and from all ones, run on the RTL
       before commit 9822bda, where engine seed 3 failed after the reset on
       write data ahead of its request. 9822bda fixes that fault. The
       random-state runs were not repeated on it.
   * - R7
     - Chunks of contexts 5, 9 and 5, two beats each. The third chunk reads the
       context table before the first chunk's write lands, and one bypass
       register no longer holds it, so the guard, reference tag and offset run
       one chunk behind.
     - medium
     - A new chunk's context is compared with every chunk between table read and
       write. It continues from the running registers when the chunk directly
       ahead matches, and waits for the write otherwise. D2 later removed the
       write-back, and with it the case.
     - A-A chunks of 1, 2 and 4 beats in both directions, and A-B-A command
       sequences. The walk issues a command's chunks together, so an older
       chunk of the same context with another between them cannot be made at
       the ports.
   * - R8
     - 4 KB commands whose SGL is a last segment of sixteen 256-byte data
       blocks. With the segment descriptor counted at 32 cycles, two walkers
       take 544 cycles per 4 KB, about 15.1 bytes a cycle.
     - medium
     - At most 30 cycles for a data descriptor and 4 for a link, and the next
       command's first segment is fetched during the current walk.
     - ``test=workload`` with segment chains
   * - R9
     - The two reorder banks stacked need 168 um plus halos, but 53% at aspect
       1.6 gives a core of 170 um with two walkers and 164 um with one.
     - medium
     - The banks stand side by side with a 12 um pin channel, so no SRAM column
       sets the tile height. Replaced by D3 once the tile proved taller.
     - floorplan check in CI (utilization, orientation, keep-outs); the placed
       tile
   * - R10
     - The 550 ps insertion was a mean. The latest register, with half the skew
       and the 5% late derate, reaches about 600 ps against 595.
     - medium
     - Budget the latest arrivals: at most 270 ps to the latest tile pin and
       260 ps inside the tile, (270 + 260) x 1.05 = 557 ps.
     - flat timing script, latest insertion and skew at the slow corner (not yet
       run)
   * - S1
     - Descriptor prefetch with one shared pool: command X has a segment of 20
       descriptors linked to one of 60, and the next command's first segment has
       100. Both first segments fit (120), and X's second segment then cannot be
       reserved while the next command's entries wait for X to finish, so the
       tile hangs. A plain 4 KB segment of 256 descriptors fits no pool.
     - high
     - Segments are fetched in parts of at most 32 descriptors into four slots.
       The next command's prefetch takes a slot only while two are free, so the
       current command always has one.
     - SGL run with the 20/60/100 case and segments of more than 32
       descriptors; deadlock watchdog
   * - S2
     - A NoC-to-host command on its last beat, with ``host_wdat_ready`` held low
       for 50 cycles. The completion takes its own path and reaches the host
       while the last bytes are still in the tile.
     - high
     - A completion leaves the tile only after the command's last data beat has
       been accepted at its output port. The interface specification states
       the order.
     - SGL and PI run: output ``ready`` held low at the end of a command, no
       completion seen before the last beat
   * - S3
     - A host-to-NoC command draining its last chunk while the next command
       (NoC to host) has a read request out. Its data fills ``noc_in``, and a NoC
       that serves reads and writes in one order stops taking the write beats,
       so neither drains.
     - high
     - Reorder slots are reserved for every block of a NoC read before it is
       requested, and ``noc_in`` beats are written there whatever the datapath
       is doing.
     - ``test=noc_to_host`` of both benches: eight commands of alternating
       direction on one tile against a NoC that serves write beats and read
       requests from one queue of four in arrival order. ``noc_out`` waited
       behind a read for 661 cycles in the tile run and 629 on tile 5 of the
       engine run, and both drained. A copy of the tile that refuses ``noc_in``
       while ``noc_out`` waits passes every other run of both benches and
       deadlocks in this one. The 32-cycle ready limit fails it at cycle 3029
       in the tile run and 3127 in the engine run, and with that limit lifted
       the watchdog reports it at cycles 6341 and 6453.
   * - S4
     - The top's drop analysis had no load for the tiles: only the shared
       logic's cells loaded the top grid, while the tiles' 8 x 5 x 1.2 mW of
       SRAMs and their cells were left out.
     - medium
     - The engine's sign-off takes each tile's power from the tile's own run,
       SRAMs included, at the tile's M5 pins. The figure is written into the
       engine's configuration once the tile's power is measured.
     - the engine's ``ir`` check: in run ``engine_signoff_third`` each
       ``sdm_tile`` counts with the 48.23 mW of the tile's own run, and the drop
       peaks over the tiles (6.43% VSS at ``u_tile_6``, 4.80% VDD at
       ``u_tile_0``, limit 2%), so the top grid over the tiles is short
   * - S5
     - A chained segment is fetched only after its link is decoded, so with a
       60-cycle round trip a 16-descriptor segment takes 304 cycles, 38 a block.
     - medium
     - The last descriptor of a part that ends a segment is decoded when the part
       arrives, and a link's first part is fetched ahead of the next command's
       prefetch.
     - ``test=workload`` with segment chains, ``cycles_per_block`` at most 33
   * - D1
     - The plan computed the guard on the host-side stream, where a beat can
       hold the end of one block and the start of the next, so the CRC had to
       split inside a beat. A 16-lane CRC with a variable split point is a
       128-step serial chain unless each split is built apart, which missed
       888 ps by 850 ps after placement.
     - medium
     - The guard is taken on the NoC side of the shifter, where every block
       starts at lane 0, as a balanced XOR reduction. No split is needed.
     - the ``cases`` and ``errors`` runs (every PI error, unaligned spans in
       both directions); placed timing of the tile
   * - D2
     - The context table was to be read and written at every chunk, with a
       compare against every chunk in flight (R7). The request unit issues all
       records of a command before the next command's, so that compare can
       never fire, while each write-back costs a table cycle.
     - low
     - The datapath reads a context once, at the command's first record, and
       keeps the running state in its pipeline. The ordering rule is stated in
       the specification.
     - the ``chunks`` run (A-A chunks of 1, 2 and 4 beats, A-B-A commands)
   * - D3
     - The reorder banks side by side (R9) leave bank 1's 400 pins facing a
       12 um channel that bank 0 closes. An SRAM blocks M1 to M4, so no
       horizontal wire crosses either bank and every wire must leave at the
       channel's ends. Global routing of the tile overflowed there (7,901, and
       783 with channels above and below the pair).
     - high
     - The banks stand one above the other on the east edge, pins west. The
       synthesized tile is 186 um tall, so the 168 um stack fits, and the
       context table moves to the south edge beside bank 1. Host and NoC pins
       stay off the edges that SRAMs touch.
     - global routing of the tile (run ``tile_grt_reorder_channel``); a third
       arrangement, back to back, lost 113 ps of setup at global routing (run
       ``tile_grt_banks_back_to_back``), so the stack stays as a departure from
       the requirements; the floorplan check in CI
   * - D4
     - The first flat timing of the engine: ``host_wreq_ready`` and
       ``host_wdat_ready`` enter the tile unregistered and fan out to about 100
       registers and a clock gate enable, about 520 ps after the tile's mean
       clock arrival. A tile input budget that suits the end tiles leaves the
       tile too little of the cycle.
     - high
     - Each tile channel with a ``ready`` ends in a two-entry buffer whose
       entries stay in place until their transfer. The ``ready`` reaches only
       the read pointer, occupancy and ``valid`` flops (9 to 15 registers, at
       most 4 gates), and the payload leaves through a 2:1 select driven by a
       copy of the read pointer for every 16 bits. The walker's load enables
       come from flops. The reading of this change found that the stream
       valids and readies followed the registered reset a cycle late, so they
       now drop in the first cycle of reset.
     - both benches on the changed RTL; the tile under version 2 of its
       constraint set (run ``tile_signoff_third``, setup met by 8.6 ps); flat
       timing under version 2 (run ``flat_timing_third``, every tile's setup met
       at SS)
   * - D5
     - A host-to-NoC insert of one 512-byte block from 24 data descriptors of
       16 bytes, then a descriptor of a bad type. The sequencer holds 16
       records and 2 items, so the block's first beat cannot wait for all its
       records and is released early. The error then left 18 beats of the
       block on ``noc_out`` without ``noc_out_last``, and the next command's
       first block ran on from them.
     - high
     - A block that has started on ``noc_out`` when an SGL error cuts it is
       completed with zero bytes, with PI as its action gives, and is the
       completion's first block in error. A block that has not started is
       dropped as before. The reading of this change worked 108 directed and
       1,800 random cut cases and found no fault; it made the interface's
       wording say that the choice between the two is the tile's, and that the
       completion also waits for the fill.
     - both benches on the changed RTL, ``errors`` with its partial-block
       phases and the whole-block check of every run; the tile has not been
       rebuilt with it (run ``tile_signoff_fourth`` predates it)
   * - D6
     - Reorder input arbitration of the mixed-direction mend (the waiting port
       preferred by slot, a passed-over port served after 15 turns with room).
       Host returns of even tags back to back fill bank 0, so half the cycles
       have no room, and ``noc_in_ready`` stayed low for 34 cycles with a beat
       waiting, over the 32 that the test plan allows.
     - medium
     - The wait of a passed-over port counts in every cycle in which both
       ports wait, and the port is served at the next cycle with room. The
       reading of this change also ran about 750 bench runs with both
       directions, 1 to 24 blocks, 4104-byte blocks, split pulls, SGL errors
       and the one-order NoC, and found no deadlock, ordering or data fault.
     - ``make reorder-ready`` (19 cycles) and ``make reorder-ready-broken`` on
       the counting of cycles with room (34 cycles, fails), both in CI; both
       benches; the tile has not been laid out with it yet
   * - D7
     - The early pull of the next NoC-to-host command, whose record follows the
       end of the command ahead while its slots are taken before it. The
       reading of this change found that the copy of the pull size came before
       its declaration, which Verilator accepted and slang and Icarus did not,
       and that no assertion caught a pull size left over from a 4104-byte
       head (a scratch mutant without the two-cycle hold of the target hung the
       tile). It compared every allocation with every sequencer record in about
       60,000 records and found them in one order, and worked SGL errors before
       and after the early pull, resets, one-block chains, 4104-byte commands
       and held readies without a fault.
     - medium
     - The size registers are declared first, and two assertions check the
       registered beats of every pull against its command's block size.
     - both benches, ``noc_to_host`` with its boundary rate phase; four-state;
       the tile has not been laid out with it yet
