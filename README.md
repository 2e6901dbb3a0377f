# Alappuzha-SDM

Alappuzha-SDM is the NVMe scatter-gather data mover of the DPU's
storage-emulation engine. It walks each command's SGL in host memory, moves the
data between the host and the NoC at 16 bytes a cycle, and inserts, strips or
checks the 8 bytes of T10 protection information after every 512- or 4096-byte
block. The engine (`sdm_engine`) is eight hardened tiles (`sdm_tile`) in one row
under a top that holds the command decoder, dispatch, descriptor fetch arbiter
and completion merge. It is built in ASAP7 at 1.125 GHz (888 ps) with
OpenROAD-flow-scripts and our own hook scripts.

<img src="doc/images/sdm_tile_routed.png" width="200" alt="routed sdm_tile">

The routed tile (run `clean_signoff_fourteenth`, commit 91e86ef, drawn by
`make tile-image`): reorder banks stacked on the east edge, the context table on
the south edge west of them, the prefetch buffers on the west (control) edge.
The routed engine of release 1.0 (run `clean_signoff_sixth`) is
`doc/images/sdm_engine_routed.png`. The requirements place the two reorder banks
side by side; side by side they overflowed at global routing, and back to back
they lost 113 ps of setup, so the stack stays (specification, Floorplan; review
item D3). The tile is also larger than planned: about 40,800 cells synthesized
against about 22,000, with one SGL walker.

**The present design is not signed off.** The last design with SIGNOFF PASS at
both levels is release 1.0 (below), and its RTL still has the faults that the
tile's RTL has mended since: a NoC-to-host command whose SGL walk stops on an
error hangs its tile, each NoC-to-host command boundary costs one or two
cycles, one NoC-to-host command loses rate with the NoC slower than about 130
cycles, and boundaries between short NoC-to-host commands on 256-byte spans
lose rate with the NoC at 120 to 150 cycles (specification, Port budgets,
lists every change after the freeze). No layout of the present commit has
finished at either level.

The layouts of the mended RTL have stopped on the tile's slew. In
`clean_signoff_fourteenth` (commit 91e86ef) the tile passed every sign-off
check but one pin at 346.8 ps against 320 ps. In `clean_signoff_fifteenth` the
tile of commit 85fc0c5 left 19 loads of one 110-load reorder net at up to
330.7 ps, about 1.5 times the global route's estimate, and the routed ECO on
them stopped on DRT-1231. The tile's global-route hook now splits every net of
32 or more loads whose estimate exceeds 200 ps (commit 7b492f2), and the hold
repairs use the kit's hold buffers, which brought the tile from 56.03% to 55.80%
at global routing (commit af0281c). In `clean_signoff_sixteenth` the tile of
7b492f2 routed to 0 violations, but its routed database was lost before its
slew was read, and the tile of the present RTL was taken to global routing
only (setup +0.4 ps at SS, hold +10.0 ps at FF, no overflow). So the routed
slew of the split nets is not yet known, and the engine has not been laid out
on any tile of the mended RTL. On this machine the stages of that run took
about twice as long as in `clean_signoff_sixth` (the tile's detailed route
2 h 30 min against 50 min).

The present RTL holds every mend above. Its sequencer's span queue of eight
(commit 80434cb) keeps full rate across the boundaries of short NoC-to-host
commands on 256-byte spans with the NoC at up to 150 cycles, which both
benches test in `noc_to_host`. Since commits 33e874d and 6b1e55d the end
records of NoC-to-host commands take none of the sequencer's six host byte
totals and a reorder port whose burst ends gives way, so two one-block commands
of each direction in turn and one-block NoC-to-host commands with the NoC at 160
and 200 cycles reach full rate, and both benches test them. Mixed directions at
random still lose a few cycles (`make mixed-rate-open`, `signoff/pending`).

**Release 1.0, signed off at commit 4129e02** (release commit 0db1297). A `make signoff` from a clean
clone of that commit (run `clean_signoff_sixth`, 8 threads) rebuilt both levels
from synthesis to GDS with their ECO steps, gave SIGNOFF PASS for `sdm_tile`
(setup +5.1 ps, hold +5.3 ps) and for `sdm_engine` on that tile (setup
+11.1 ps, hold +4.8 ps, `levels` included), and every one of our own checks
passed, the flat timing of all eight contexts in both modes at SS and FF
included. `signoff run --release` of both levels on that build gave SIGNOFF
PASS (run `release_1_0`, which also compares the figures of this README with
that build). The hand-off folder of that build was written by
`make handoff`, and the abstract check passed every port class at SS and FF
(largest difference 3.5 ps). The earlier whole runs (`clean_signoff_first` to
`clean_signoff_fifth`) are in `runs/`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, 512+8 insert on 256-byte descriptors, descriptor returns in order | at most 33 cycles per block | 33.00 (tile), 33.00 (engine, worst of 8 tiles) | benches `test=workload` in the sign-off of `clean_signoff_sixth` |
| throughput, engine two-context workload, seeds 1 to 5 | at most 33 cycles per block | 33.00 at every seed (33.08 at seed 2 before the 35-cycle command handoff) | `make workload-seeds`, commit beb6332 |
| 272-byte spans | 33 cycles per block | 33.00 | benches `test=host_reads` in the sign-off of `clean_signoff_sixth` |
| both directions on one tile, back-to-back one- and eight-block commands, directions alternating | 33 cycles per 520-byte block | 33.00 (one block, eight blocks, eight blocks with the NoC at 20 and the host at 100 cycles), both benches | benches `test=noc_to_host`, commits e19b073 and 1b4755e |
| both directions on one tile, two one-block commands of each in turn | 33 cycles per 520-byte block | 33.000, both benches (33.019 and 33.056 before) | benches `test=noc_to_host` and `test=mixed_rate`, commit f6ac6a3 |
| both directions on one tile, at random | 33 cycles per 520-byte block | 33.000 to 33.074 (tile bench), 33.019 to 33.074 (engine bench), not met (`signoff/pending`) | `make mixed-rate-open`, seed 1, commit f6ac6a3 |
| NoC to host across command boundaries, back-to-back commands | 33 cycles per 520-byte block, 257 per 4104 | 33.00 (strip and pass of eight blocks, strip of one), 257.00 (strip of two 4104-byte blocks), both benches; 33.00 on 256-byte spans with the NoC at 80, 100 and 150 cycles and on pass at 150 (36.375 to 42.750 before the early pull) | benches `test=noc_to_host` in CI of commit 3e2f4fd |
| NoC to host across boundaries of short commands, 256-byte spans | 33 cycles per 520-byte block | 33.000 on strip of one block with the NoC at 110 to 150 cycles, pass of two blocks, strip of one to eight blocks at random, both benches (33.611 to 39.722 and 34.163 before the span queue of eight) | benches `test=noc_to_host`, phase `short_boundary_rate`, commit abacb85 |
| NoC to host on a slow NoC, one command of 200 blocks | 33 cycles per 520-byte block, 257 per 4104 | 33.000 with pulls returning at 140 to 420 cycles, 257.000 at 200 and 240; 33.00 on the slowest of eight tiles at 20 to 150 cycles; both benches | benches `test=noc_to_host`, seed 1, commit dc8377c |
| NoC to host across command boundaries, slow NoC | 33 cycles per 520-byte block, 257 per 4104 | 33.000 at 150, 160 and 200 cycles on one and eight blocks, 257.000 on two 4104-byte blocks, both benches (34.125 and 41.625 on one block before) | benches `test=noc_to_host` and `make slow-noc-open`, commit f6ac6a3 |
| tile port to port latency | at most 9 cycles | 7 or 8 in each direction, by tile (host to NoC 7 in the tile bench, 8 at tiles 0, 2, 5, 6, 7 in the engine's; NoC to host 8 in the tile bench) | benches `test=latency` in the sign-off of `clean_signoff_sixth` |
| shared logic to any tile | at most 4 cycles | 2, equal for all eight tiles | engine bench `test=latency` in the sign-off of `clean_signoff_sixth` |
| tile cells (`NUM_WALKERS` = 1) | about 22,000 planned | 40,839 synthesized | `clean_signoff_sixth` |
| shared-logic cells | about 14,000 planned | 38,866 in the final layout, 390,658 with the eight tiles | `slvt-check` in `clean_signoff_sixth` |
| channels between tiles | at most 12 um | 11.976 um on the floorplan (12.024 um in the layout of release 1.0) | `engine_channel_grid` |
| tile utilization (cells and SRAMs over the core) | 53% | 55.4% at the final layout (inside 53 +- 3) | `tile-final-floorplan-check` in `clean_signoff_sixth` |
| setup, SS, each level alone | no violation | +5.1 ps tile; +11.1 ps engine | `clean_signoff_sixth` |
| hold, FF, each level alone | no violation | +5.3 ps tile; +4.8 ps engine | `clean_signoff_sixth` |
| tile hold buffers | as few as the margins need | 3,012, of them 1,438 at ports after the second repair of the inputs (1,874 in `clean_signoff_first`, 4,485 in the second tile run), 1.0% of the core | `make hold-classes` on the final tile of `clean_signoff_sixth` |
| flat timing, eight contexts, SS and FF, `func` | no violation | setup +27 ps tiles, +11 ps top (SS); hold +4 ps tiles, +4 ps top (FF) | `clean_signoff_sixth` |
| flat timing, eight contexts, SS and FF, `shift` | no violation | hold +4 ps tiles, +4 ps top (FF); setup +334 ps top (SS) | `clean_signoff_sixth` |
| clock insertion through the hierarchy | at most 595 ps | 554 ps (SS), 400 ps (FF) | `clean_signoff_sixth` |
| clock skew through the hierarchy | at most 100 ps | 86 ps (SS), 74 ps (FF) | `clean_signoff_sixth` |
| clock pin slew | at most 60 ps | 43.4 ps tile, 39.2 ps engine (TT); 61.8 ps engine at four pins in the second clean run | `clean_signoff_sixth`, `clean_signoff_second` |
| static IR drop | 1.0% tile, 2.0% top, 3% together | 0.37% VSS, 0.34% VDD tile; 1.48% VSS, 1.21% VDD top with the tiles' power | `clean_signoff_sixth` |
| SLVT share | at most 28% of cells | 17.5% tile, 9.6% engine, 16.7% assembled | `slvt-check` in `clean_signoff_sixth` |
| coverage, lines and branches | 90% | tile: 99.6% and 99.3%; engine: 99.7% and 99.4% | `clean_signoff_first` |

Every figure names the run that made it; the records are in `runs/`.

## Status

Closed: specification, interface and design review; reference model and its
directed cases; full RTL of both levels, frozen at commit c1fb8f3, with the
changes since, each with its reason (specification, Port budgets); both
benches with coverage and mutants; the engine's workload at 33.00 cycles per
block at seeds 1 to 5; the tile's constraint set in version 1 and version 2,
derived from the first flat timing; constraints of the engine in both modes;
scan at both levels, with the scan shift through every chain of both final
netlists; clock trees, and the clock through the hierarchy; routing and GDS of
both levels; SIGNOFF PASS of both levels in a `make signoff` from a clean
checkout (`clean_signoff_first`, `clean_signoff_fifth`, `clean_signoff_sixth`)
and in `signoff run --release` (`release_1_0`); the flat timing of all eight
contexts in both modes at SS and FF (`clean_signoff_sixth`); the hand-off
folder of both levels (`make handoff`) and the abstract check on it (`make
abstract-check`, `make abstract-check-rejects`) in `clean_signoff_sixth`; CI.

Open: a `make signoff` of the present commit with SIGNOFF PASS at both
levels, and the flat timing of all eight contexts on it; the tile's slew on the
routed database (one pin in `clean_signoff_fourteenth`, 23 loads of one net in
`tile_port_buffers_strong`, 19 in `clean_signoff_fifteenth`), where the routed
slew of dense or long nets exceeds the estimate that the repair works from by
up to half, the routed ECO for it stops on DRT-1231, and the split of heavy nets
at global routing has not yet been seen on a routed tile; the mixed-direction
orders at random that miss full rate (`signoff/pending`). Known weaknesses stay as written in `runs/`: run to
run, the same flow gives different detailed routes, and the margins of a few
ps come and go with them (the tile's hold at -0.1 to +5.8 ps in seven clean
runs, the engine's worst clock pin at 38.7 to 61.8 ps), so a rebuild of a
commit is not certain to pass again; the tile's utilization (55.6%) and its
clock pin slew (59.1 ps at TT) in `clean_signoff_fourteenth` are close to their
limits of 56% and 60 ps, and the tile of the present RTL reached 55.80% at
global routing in `clean_signoff_sixteenth`; the SRAM timing views are typical only, so every path
through an SRAM is an estimate; the abstract is checked against the flat tile
only in the contexts of this engine.

## Using it

The project needs the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and
Python 3.

| command | what it does |
|---|---|
| `make model-test` | the reference model's unit tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench-tile`, `bench-engine` | `signoff run --only lock,design,bench`, then the mutants, then coverage, each in its own folder |
| `make tile-synth` ... `tile-finish`, `engine-synth` ... `engine-finish` | the flow of each level by stage; a file whose content is unchanged gets back the date that the build folder saw (`flow/input_times.py`), so a new checkout redoes only the stages whose inputs changed |
| `make tile-closed`, `engine-closed` | the routed level, then the ECO step (threshold-voltage swaps on the routed database, `flow/eco_swap.tcl`) and the final steps again |
| `make -f flow/flow.mk -f flow/eco.mk tile-eco`, `tile-eco-slew`, `engine-eco` | repair of a routed database by an incremental route (`flow/eco_route.tcl`), outside `make signoff` and CI; `tile-eco-slew` runs it on the tile only where pins stay over their slew limit after the swaps. Last run: `tile-eco-slew` twice in `clean_signoff_fifteenth` (commits ea990dd and a62e008), each stopped by DRT-1231; `engine-eco` on the routed engine at commit 93a7121 (`engine_eco_hold_ports`) |
| `make tile-views` | the tile's LEF and one Liberty a corner, each written in a session of its own, from the tile after the ECO step, with input checks measured over the input transition in a second session |
| `make tile-ci`, `engine-check` | each level to global placement, with the placement and floorplan checks |
| `make early-tile`, `early-engine` | `signoff run --early` on the placed tile and the engine netlist |
| `make signoff` | every level from a clean checkout through GDS and `signoff run`, then our own checks (4 h 51 min in `clean_signoff_first`, about 6 h in `clean_signoff_fifth` and 5 h 38 min in `clean_signoff_sixth`, both beside other runs, at 8 threads); the tile is closed and its views written once, before its sign-off starts beside the engine's flow |
| `make flat-timing-all` | flat timing of the engine with eight tiles, SS and FF, both modes |
| `make four-state`, `scan-shift-tile`, `scan-shift-engine`, `slvt-check`, `channel-check` | our own checks of what sign-off does not measure |
| `make tile-image`, `engine-image` | the layout picture of a stage |
| `make workload-seeds` | the engine's workload at seeds 1 to 5 |
| `make mixed-rate-open`, `slow-noc-open` | the mixed-direction orders at random, which still miss full rate, and the NoC-to-host command boundaries on a NoC at 160 and 200 cycles, on both benches; each fails while a shape misses |
| `make walkers-two`, `walkers-two-broken` | every tile run at `NUM_WALKERS` = 2 on a copy of the RTL, and the reset run on a walker that keeps its token through reset, which must fail |
| `make reorder-ready`, `reorder-ready-broken` | the reorder alone at the bound of its input arbitration, and the same on an arbitration that breaks it |
| `make hold-classes` | the hold buffers of a database by class |
| `make handoff`, `abstract-check` | the hand-off views of both levels with a manifest, and the tile abstract (with its early library) against the flat tile |

CI (`.ci/run`) runs the model tests, both benches with their mutants and
coverage, the tile bench at two walkers and its bad input, the tile to global
placement with its floorplan and scan checks, the floorplan check against a bad
settings file, the four-state check and its bad input, the reorder's ready check
and its bad input, and the early sign-off of both levels, and prints
`N passed, N failed`. In a fresh clone with an empty HOME all thirteen steps
passed on commit c2cc8f6 in 35 min, beside a tile flow at 8 threads (29 min 26 s
on commit 2e3b8a3 on an otherwise idle machine). The engine's fifteen runs took
52 s together there, over the 40 s that sign-off advises for its mutant and gate
runs. The tile's mutants catch 29 of 30 drawn and 20 of 20 in control logic, the
engine's 30 of 30 and 19 of 20 (CI of commit c2cc8f6; coverage 99.63% of lines
and 99.33% of branches at the tile, 99.70% and 99.43% at the engine). The check that write bytes outside the strobe are zero
catches the shifter mutant that survived before. The walker's `token_valid[1]`
stuck at 1 (`sdm_sgl_walker`, line 216) still survives, and so does a hand-made
mutant of the block tracker's fill (`host_fill` without `~host_pi`), run on a
copy of the RTL through the tile bench. Both change only what the specification
leaves free (one more prefetch after an SGL error; the idle cycles between a cut
block and the next command), so no test tells them apart; `tb/checks.rst` gives
the traffic that shows each. In the engine, the block tracker's `cover_final[2]`
stuck at 0 (`sdm_sequencer`, line 186, tile 7) survives, because by our reading
and in simulation no input reaches it (`tb/checks.rst`). The walker's
`token_out_valid` without its reset (`sdm_sgl_walker`, line 437) passes every
run of both benches, because with one walker no output can show it
(`tb/checks.rst`). At `NUM_WALKERS` = 2 the reset run's phase of a reset in
each cycle of a command catches it, which `make walkers-two-broken` shows.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the two benches, their neighbour models, the SRAM models and our own simulation checks |
| `model/` | the reference model and the case generator |
| `tests/cases/` | directed cases and the bad inputs of our own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | flow configuration and hook scripts by level, our own layout checks and the flat timing |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
