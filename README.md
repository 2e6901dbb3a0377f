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

The routed tile (run `tile_signoff_first`, commit 2c1c4fa): reorder banks stacked
on the east edge, the context table on the south edge west of them, the prefetch
buffers on the west (control) edge. The routed engine is in
`runs/engine_signoff_first.rst`.

**Not signed off.** Both levels are routed to GDS and have had two whole sign-off
runs each, and the assembled engine has had two flat timings. In the second pass
setup misses by 6 ps in the tile alone and by 78 ps at the top, and the other
misses stand in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, 512+8 insert on 256-byte descriptors | at most 33 cycles per block | 33.00 (tile), 33.00 (engine, worst of 8 tiles) | benches `test=workload`, commit 221f447 |
| 272-byte spans | 33 cycles per block | 33.00 | benches `test=host_reads`, commit 221f447 |
| tile port to port latency | at most 9 cycles | 8 (host to NoC), 7 (NoC to host) | tile bench `test=latency`, commit 221f447 |
| shared logic to any tile | at most 4 cycles | 2, equal for all eight tiles | engine bench `test=latency`, commit 221f447 |
| tile cells (`NUM_WALKERS` = 1) | about 22,000 planned | 40,716 synthesized, 45,539 placed | `tile_signoff_second` |
| shared-logic cells | about 14,000 planned | 22,311 synthesized, 37,801 placed | `engine_signoff_first` |
| tile utilization | 53% | 53.0% at the floorplan, 56.2% routed | `tile_signoff_second` |
| setup, SS, each level alone | no violation | -6 ps tile, -78 ps engine | `tile_signoff_second`, `engine_signoff_second` |
| hold, FF, each level alone | no violation | -5 ps tile, -36 ps engine | `tile_signoff_second`, `engine_signoff_second` |
| flat timing, eight contexts, SS and FF, both modes | no violation | first: setup -54 ps worst tile, -345 ps top (SS), hold -7 and -25 ps (FF); second: setup -45 and -79 ps, hold -19 and -36 ps | `flat_timing_first`, `flat_timing_second` |
| clock insertion through the hierarchy | at most 595 ps | 588 ps, then 584 ps (SS) | `flat_timing_first`, `flat_timing_second` |
| clock skew through the hierarchy | at most 100 ps | 99 and 111 ps, then 126 and 110 ps (SS and FF) | `flat_timing_first`, `flat_timing_second` |
| clock pin slew | at most 60 ps | 47 ps tile; 107 ps on 44 engine pins | `tile_signoff_second`, `engine_signoff_second` |
| static IR drop | 1.0% tile, 2.0% top | 0.39% tile (its layout with the scan_out rename); 1.95% VSS, 1.49% VDD top | `tile_signoff_second`, `engine_signoff_second` |
| SLVT share | at most 28% of cells | 23.2% tile, 8.5% engine, 21.9% assembled (placed) | `slvt-check` on the placed levels |
| coverage, lines and branches | 90% | 99.5% and 98.7% tile, 99.7% and 99.4% engine | `tile_signoff_second`, `engine_signoff_first` |

Every figure names the run that made it; the records are in `runs/`.

## Status

Closed: specification, interface and design review; reference model and its
directed cases; full RTL of both levels, frozen at commit c1fb8f3 with the tile's
port budgets as version 1 of its constraint set (specification, Port budgets);
both benches with coverage; constraints of both levels in both modes; scan at
both levels; clock trees; routing and GDS of both levels; the first whole
sign-off run of each level and the first flat timing; CI.

Open: every row of `signoff/pending`, and the budget revision
that the first flat timing calls for (`runs/flat_timing_first.rst`). The tile's
scan_out fix (5a61290) and the engine's global-routing change found in
`runs/engine_signoff_second.rst` wait for the next build of each level.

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

CI (`.ci/run`) runs the model tests, both benches with their mutants and
coverage, the tile to global placement with its floorplan and scan checks, the
floorplan check against a bad settings file, the four-state check and its bad
input, and the early sign-off of both levels, and prints `N passed, N failed`. In
a fresh clone with an empty HOME all nine steps passed on commit 926c07e in
21 minutes. The tile's mutants catch 26 of 30 drawn and 19 of 20 in control
logic, the engine's 27 of 30 and 17 of 20.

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
