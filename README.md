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

The routed tile (run `tile_signoff_fourth`, RTL of commit 9822bda): reorder banks
stacked on the east edge, the context table on the south edge west of them, the
prefetch buffers on the west (control) edge. The routed engine is
`doc/images/sdm_engine_routed.png` (run `engine_signoff_third`). The requirements place the two reorder banks
side by side; side by side they overflowed at global routing, and back to back
they lost 113 ps of setup, so the stack stays (specification, Floorplan; review
item D3). The tile is also larger than planned: about 40,800 cells synthesized
against about 22,000, with one SGL walker.

**Not signed off.** The tile has had four whole sign-off runs and the engine
four, the last of them on the third tile's views. The fourth tile run, with a
new clock tree, misses only by a hold of 0.06 ps on one endpoint, 7 pins over
the slew limit and two clock leaves; the fourth engine run meets static drop
(0.84%, from 6.43%), clocks and hold at the tile pins, and misses hold on 31
descriptor-port endpoints and slew on 27 pins of the completion merge. The RTL
changed after both layouts (commit 00bc2f9: a host-to-NoC block that an SGL error
cuts after it started is completed with zero bytes, review item D5), so both
levels are to be rebuilt. The open items stand in `signoff/pending`.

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
| tile utilization (cells and SRAMs over the core) | 53% | 52.1% placed, 55.5% at final placement and routed | `tile_signoff_fourth` |
| setup, SS, each level alone | no violation | +9.7 ps tile; +28.0 ps engine | `tile_signoff_fourth`, `engine_signoff_fourth` |
| hold, FF, each level alone | no violation | -0.06 ps tile (1 NoC pin register); -15.2 ps engine (31 descriptor-port endpoints; every tile input pin meets hold) | `tile_signoff_fourth`, `engine_signoff_fourth` |
| tile hold buffers | as few as the margins need | 1,818 (4,485 in the second run) | `tile_signoff_fourth` |
| flat timing, eight contexts, SS and FF, `func` | no violation | setup +9 ps tiles, -7 ps top (SS); hold -22 ps tiles, -5 ps top (FF) | `flat_timing_third` |
| clock insertion through the hierarchy | at most 595 ps | 606 ps (SS), a late gated branch of tile 3; the fourth tile's mean latency is 69 ps lower, not yet timed flat | `flat_timing_third`, `tile_signoff_fourth` |
| clock skew through the hierarchy | at most 100 ps | 90 and 83 ps (SS and FF) | `flat_timing_third` |
| clock pin slew | at most 60 ps | 95.6 ps on 1 tile pin; engine passes | `tile_signoff_fourth`, `engine_signoff_fourth` |
| static IR drop | 1.0% tile, 2.0% top | 0.35% VDD, 0.35% VSS tile; 0.84% VSS, 0.80% VDD top with the tiles' power | `tile_signoff_fourth`, `engine_signoff_fourth` |
| SLVT share | at most 28% of cells | 20.2% tile, 9.7% engine, 19.2% assembled | `slvt-check` on the final layouts of the third runs |
| coverage, lines and branches | 90% | tile: 99.6% and 99.3%; engine: 99.7% and 99.4% | `tile_signoff_third`, `engine_signoff_third` |

Every figure names the run that made it; the records are in `runs/`.

## Status

Closed: specification, interface and design review; reference model and its
directed cases; full RTL of both levels, frozen at commit c1fb8f3, with six
tile changes since, each with its reason (specification, Port budgets); both
benches with coverage and mutants; the tile's constraint set in version 1 and
version 2, derived from the first flat timing; constraints of the engine in both
modes; scan at both levels, with the scan shift through every chain of both
final netlists; clock trees; routing and GDS of both levels; four whole sign-off
runs of each level and three flat timings; the top's grid (static drop within
its limit); CI.

Open: every row of `signoff/pending`. The next work is a rebuild of both levels
on the RTL of commit 00bc2f9, the two clock leaves of `u_stream_if` and the slew
pins of the tile, the descriptor-port hold and the slew of the completion merge
in the engine, flat timing of the new pair, and the routed-database ECO step
(`runs/tile_eco_route_third.rst`), which has repaired and rerouted but not yet
finished a route.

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
| `make tile-closed`, `engine-closed` | the routed level, then the ECO step (threshold-voltage swaps on the routed database, `flow/eco_swap.tcl`) and the final steps again |
| `make tile-views` | the tile's LEF and one Liberty a corner, each written in a session of its own, from the tile after the ECO step |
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
a fresh clone with an empty HOME all nine steps passed on commit 00bc2f9 in
23 minutes on a loaded machine. The tile's mutants catch 29 of 30 drawn and 20
of 20 in control logic (run `tile_signoff_fifth`), the engine's 30 of 30 and 20 of
20 (commit 00bc2f9). The check that write bytes outside the strobe are zero
catches the shifter mutant that survived before. The walker's `token_valid[1]`
stuck at 1 (`sdm_sgl_walker`, line 216) still survives, and so does a hand-made
mutant of the block tracker's fill (`host_fill` without `~host_pi`), run on a
copy of the RTL through the tile bench. Both change only what the specification
leaves free (one more prefetch after an SGL error; the idle cycles between a cut
block and the next command), so no test tells them apart; `tb/checks.rst` gives
the traffic that shows each.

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
