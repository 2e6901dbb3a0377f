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

The routed tile (run `tile_signoff_third`, commit 9822bda): reorder banks stacked
on the east edge, the context table on the south edge west of them, the prefetch
buffers on the west (control) edge. The routed engine is
`doc/images/sdm_engine_routed.png` (run `engine_signoff_third`). The requirements place the two reorder banks
side by side; side by side they overflowed at global routing, and back to back
they lost 113 ps of setup, so the stack stays (specification, Floorplan; review
item D3). The tile is also larger than planned: about 40,800 cells synthesized
against about 22,000, with one SGL walker.

**Not signed off.** Both levels have had three whole sign-off runs, and the
assembled engine three flat timings. Under version 2 of the tile's constraint
set both levels meet setup alone, and the flat timing meets setup in every tile
and skew through the hierarchy. Hold misses at FF at the tiles' input pins (4 ps
in the tile alone, 22 ps flat), the latest clock insertion is 606 ps against
595, and the engine's static drop with the tiles' power is 6.4% against 2%. The
open items stand in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, 512+8 insert on 256-byte descriptors | at most 33 cycles per block | 33.00 (tile), 33.00 (engine, worst of 8 tiles) | benches `test=workload`, commit 9822bda |
| throughput, engine two-context workload, seeds 1 to 5 | at most 33 cycles per block | 33.00 at seeds 1, 3, 4, 5; 33.08 at seed 2 (host and descriptor timing, specification Performance) | `make workload-seeds`, commit 9822bda |
| 272-byte spans | 33 cycles per block | 33.00 | benches `test=host_reads`, commit 9822bda |
| tile port to port latency | at most 9 cycles | 8 (host to NoC), 7 (NoC to host) | tile bench `test=latency`, commit 221f447 |
| shared logic to any tile | at most 4 cycles | 2, equal for all eight tiles | engine bench `test=latency`, commit 221f447 |
| tile cells (`NUM_WALKERS` = 1) | about 22,000 planned | 40,806 synthesized | `tile_signoff_third` |
| shared-logic cells | about 14,000 planned | 35,587 in the final layout, 381,723 with the eight tiles | `slvt-check` on `engine_signoff_third` |
| tile utilization (cells and SRAMs over the core) | 53% | 52.1% placed, 55.7% at final placement and routed | `tile_signoff_third`, `tile_hold_classes` |
| setup, SS, each level alone | no violation | +8.6 ps tile; +11.0 ps engine | `tile_signoff_third`, `engine_signoff_third` |
| hold, FF, each level alone | no violation | -4.0 ps tile (84 control inputs); -21.8 ps engine (394 tile input pins, through the abstract) | `tile_signoff_third`, `engine_signoff_third` |
| tile hold buffers | as few as the margins need | 1,864 (4,485 in the second run) | `tile_signoff_third`, `tile_hold_classes` |
| flat timing, eight contexts, SS and FF, `func` | no violation | setup +9 ps tiles, -7 ps top (SS); hold -22 ps tiles, -5 ps top (FF) | `flat_timing_third` |
| clock insertion through the hierarchy | at most 595 ps | 606 ps (SS), a late gated branch of tile 3 | `flat_timing_third` |
| clock skew through the hierarchy | at most 100 ps | 90 and 83 ps (SS and FF) | `flat_timing_third` |
| clock pin slew | at most 60 ps | 135 ps on 6 tile pins of one leaf; engine passes | `tile_signoff_third`, `engine_signoff_third` |
| static IR drop | 1.0% tile, 2.0% top | 0.40% VDD, 0.35% VSS tile; 6.43% VSS, 4.80% VDD top with each tile at 48.23 mW | `tile_signoff_third`, `engine_signoff_third` |
| SLVT share | at most 28% of cells | 20.2% tile, 9.7% engine, 19.2% assembled | `slvt-check` on the final layouts of the third runs |
| coverage, lines and branches | 90% | tile: 99.6% and 99.3%; engine: 99.7% and 99.4% | `tile_signoff_third`, `engine_signoff_third` |

Every figure names the run that made it; the records are in `runs/`.

## Status

Closed: specification, interface and design review; reference model and its
directed cases; full RTL of both levels, frozen at commit c1fb8f3, with five
tile changes since, each with its reason (specification, Port budgets); both
benches with coverage and mutants; the tile's constraint set in version 1 and
version 2, derived from the first flat timing; constraints of the engine in both
modes; scan at both levels; clock trees; routing and GDS of both levels; three
whole sign-off runs of each level and three flat timings; CI.

Open: every row of `signoff/pending`. The next work is the tile's clock
insertion (46 ps over its share, `runs/tile_clock_insertion.rst`), the clock
alignment of top and tiles at FF that sets the hold misses at the tile pins, the
top's power grid over the tiles, and a routed-database ECO that does not reroute
the whole level (`runs/tile_eco_route_attempt.rst`).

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
| `make tile-synth` ... `tile-finish`, `engine-synth` ... `engine-finish` | the flow of each level by stage |
| `make tile-views` | the tile's LEF and one Liberty a corner, each written in a session of its own |
| `make tile-ci`, `engine-check` | each level to global placement, with the placement and floorplan checks |
| `make early-tile`, `early-engine` | `signoff run --early` on the placed tile and the engine netlist |
| `make signoff` | every level from a clean checkout through GDS and `signoff run`, then our own checks |
| `make flat-timing-all` | flat timing of the engine with eight tiles, SS and FF, both modes |
| `make four-state`, `scan-shift-tile`, `scan-shift-engine`, `slvt-check`, `channel-check` | our own checks of what sign-off does not measure |
| `make tile-image`, `engine-image` | the layout picture of a stage |
| `make workload-seeds` | the engine's workload at seeds 1 to 5 |
| `make hold-classes` | the hold buffers of a database by class |
| `make handoff`, `abstract-check` | the hand-off views of both levels with a manifest, and the tile abstract against the flat tile |

CI (`.ci/run`) runs the model tests, both benches with their mutants and
coverage, the tile to global placement with its floorplan and scan checks, the
floorplan check against a bad settings file, the four-state check and its bad
input, and the early sign-off of both levels, and prints `N passed, N failed`. In
a fresh clone with an empty HOME all nine steps passed on commit 5a90236 in
19 minutes. In the third sign-off runs the tile's mutants catch 28 of 30
drawn and 20 of 20 in control logic, the engine's 30 of 30 and 19 of 20. The two
tile survivors are explained as equivalent next to their tests; the engine's
survivor (a link decoded in the cycle its command closes, in `u_desc_buf`)
still needs a test that tells it apart.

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
