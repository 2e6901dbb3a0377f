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

The routed tile (run `tile_signoff_fifth`, RTL of commit 00bc2f9): reorder banks
stacked on the east edge, the context table on the south edge west of them, the
prefetch buffers on the west (control) edge. The routed engine is
`doc/images/sdm_engine_routed.png` (run `engine_signoff_seventh`). The requirements place the two reorder banks
side by side; side by side they overflowed at global routing, and back to back
they lost 113 ps of setup, so the stack stays (specification, Floorplan; review
item D3). The tile is also larger than planned: about 40,900 cells synthesized
against about 22,000, with one SGL walker.

**Not signed off.** Both levels pass sign-off on their own: `signoff run` gave
SIGNOFF PASS for `sdm_tile` (run `tile_signoff_fifth`, recorded at commit
94144c4) and for `sdm_engine` on that tile (run `engine_signoff_seventh`, on an
export of commit 411ea9c; its lock check passed in the checkout), each after the
ECO step of threshold-voltage swaps on its routed database. The flat timing of
the pair passes in all eight contexts, at SS and FF, in both modes
(`flat_timing_sixth`). The design is not signed off, because checks of our own
still fail: the tile under the engine fills 56.7% of its core at the final
layout against 53 +- 3% (the tile rebuilt with a smaller clock tree,
`tile_signoff_sixth`, fills 55.6% and passes sign-off alone, but no engine is
built on it yet), the abstract check fails every port class by more than
10 ps, and the engine's workload misses 33 cycles per block at one seed. These
runs were made by hand from exports. A `make signoff` from a clean clone was
begun and stopped in the tile's sign-off when the tile's tree changed: up to
global routing it repeated the tile's run line for line, and its detailed route
differed (`tile_cts_buffers`). The open items stand in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, 512+8 insert on 256-byte descriptors | at most 33 cycles per block | 33.00 (tile), 33.00 (engine, worst of 8 tiles) | benches `test=workload`, commit 9822bda |
| throughput, engine two-context workload, seeds 1 to 5 | at most 33 cycles per block | 33.00 at seeds 1, 3, 4, 5; 33.08 at seed 2 (host and descriptor timing, specification Performance) | `make workload-seeds`, commit 9822bda |
| 272-byte spans | 33 cycles per block | 33.00 | benches `test=host_reads`, commit 9822bda |
| tile port to port latency | at most 9 cycles | 8 (host to NoC), 7 (NoC to host) | tile bench `test=latency`, commit 221f447 |
| shared logic to any tile | at most 4 cycles | 2, equal for all eight tiles | engine bench `test=latency`, commit 221f447 |
| tile cells (`NUM_WALKERS` = 1) | about 22,000 planned | 40,861 synthesized | `tile_signoff_fifth` |
| shared-logic cells | about 14,000 planned | 38,478 in the final layout, 400,198 with the eight tiles | `slvt-check` on `engine_signoff_seventh` |
| tile utilization (cells and SRAMs over the core) | 53% | 56.7% at the final layout (outside 53 +- 3) in the tile under the signed-off engine; 55.6% with the smaller clock tree, not yet under an engine | `tile_signoff_fifth`; `tile_signoff_sixth` |
| setup, SS, each level alone | no violation | +5.6 ps tile; +19.7 ps engine | `tile_signoff_fifth`, `engine_signoff_seventh` |
| hold, FF, each level alone | no violation | +5.5 ps tile; +3.6 ps engine | `tile_signoff_fifth`, `engine_signoff_seventh` |
| tile hold buffers | as few as the margins need | 2,385 (1,818 in the fourth run, 4,485 in the second); 1,874 with the smaller clock tree | `tile_signoff_fifth`; `tile_signoff_sixth` |
| flat timing, eight contexts, SS and FF, `func` and `shift` | no violation | passes: setup +9 ps tiles, +37 ps top (SS); hold +2 ps tiles, +4 ps top and stations (FF) | `flat_timing_sixth` |
| clock insertion through the hierarchy | at most 595 ps | 568 ps (SS), 429 ps (FF) | `flat_timing_sixth` |
| clock skew through the hierarchy | at most 100 ps | 83 ps (SS and FF) | `flat_timing_sixth` |
| clock pin slew | at most 60 ps | 38.0 ps tile, 47.4 ps engine (TT) | `tile_signoff_fifth`, `engine_signoff_seventh` |
| static IR drop | 1.0% tile, 2.0% top, 3% together | 0.40% VSS, 0.39% VDD tile; 1.56% VSS, 1.28% VDD top with the tiles' power | `tile_signoff_fifth`, `engine_signoff_seventh` |
| SLVT share | at most 28% of cells | 18.6% tile, 9.3% engine, 17.7% assembled | `slvt-check` on `tile_signoff_fifth` and `engine_signoff_seventh` |
| coverage, lines and branches | 90% | tile: 99.6% and 99.3%; engine: 99.7% and 99.4% | `tile_signoff_fifth`, `engine_signoff_seventh` |

Every figure names the run that made it; the records are in `runs/`.

## Status

Closed: specification, interface and design review; reference model and its
directed cases; full RTL of both levels, frozen at commit c1fb8f3, with six
tile changes since, each with its reason (specification, Port budgets); both
benches with coverage and mutants; the tile's constraint set in version 1 and
version 2, derived from the first flat timing; constraints of the engine in both
modes; scan at both levels, with the scan shift through every chain of both
final netlists; clock trees, and the clock through the hierarchy (insertion and
skew in the sixth flat timing); routing and GDS of both levels; SIGNOFF PASS of
each level (`tile_signoff_fifth`, `engine_signoff_seventh`); flat timing of all
eight contexts, SS and FF, both modes (`flat_timing_sixth`); the hand-off folder
of both levels (`make handoff`); CI.

Open: every row of `signoff/pending`. The next work is an engine built on the
views of `tile_signoff_sixth`, its sign-off and the flat timing of that pair; the abstract's hold at outputs; the workload
at seed 2; a `make signoff` from a clean checkout to reproduce both levels; and
release 1.0.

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
a fresh clone with an empty HOME all nine steps passed on commit b6f23bc in
13 minutes. The tile's mutants catch 29 of 30 drawn and 20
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
