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

The routed tile (run `clean_signoff_fifth`, commit 050776c): reorder banks
stacked on the east edge, the context table on the south edge west of them, the
prefetch buffers on the west (control) edge. The routed engine of the same run is
`doc/images/sdm_engine_routed.png`. The requirements place the two reorder banks
side by side; side by side they overflowed at global routing, and back to back
they lost 113 ps of setup, so the stack stays (specification, Floorplan; review
item D3). The tile is also larger than planned: about 40,900 cells synthesized
against about 22,000, with one SGL walker.

**Not signed off.** The latest `make signoff`, from a clean clone of commit
050776c (run `clean_signoff_fifth`, about 6 h at 8 threads beside other runs), rebuilt both levels from
synthesis to GDS with their ECO steps and gave SIGNOFF PASS for `sdm_tile`
(setup +10.9 ps, hold +5.0 ps) and for `sdm_engine` on that tile (setup +8.7 ps, hold +4.0 ps, clock pin
slew 39.2 ps, `levels` included). Of our own checks only the
flat timing failed hold at FF by up to 4 ps at one NoC input (`noc_data[70]`) of
six tiles, where the engine's frame and the flat frame differ by about 10 ps
(run `flat_input_hold`); that miss is the one row of `signoff/pending`. The
hand-off folder of that run built with `make handoff`, and the abstract check
passed every port class at SS and FF (largest difference 3.4 ps).
Two changes followed that run and have not had a whole run: the 35-cycle
command handoff in the RTL of the tile and the dispatch, after which the
engine's workload gives 33.00 cycles per block at every seed (run
`command_handoff`), and the engine's hold repair of every input with 10 ps more,
for the flat miss (run `flat_input_hold`). The earlier whole runs
(`clean_signoff_first` to `clean_signoff_fourth`) are in `runs/`. The first
passed both levels and failed only the flat timing in `shift`, whose port
reference was then fixed. The others failed on a few ps of hold or clock slew
that moved between builds of the same flow. Release 1.0 has not been made.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, 512+8 insert on 256-byte descriptors | at most 33 cycles per block | 33.00 (tile), 33.00 (engine, worst of 8 tiles) | benches `test=workload`, commit 9822bda |
| throughput, engine two-context workload, seeds 1 to 5 | at most 33 cycles per block | 33.00 at every seed (33.08 at seed 2 before the 35-cycle command handoff) | `make workload-seeds`, commit a536fd0 |
| 272-byte spans | 33 cycles per block | 33.00 | benches `test=host_reads`, commit 9822bda |
| tile port to port latency | at most 9 cycles | 8 (host to NoC), 7 (NoC to host) | tile bench `test=latency`, commit 221f447 |
| shared logic to any tile | at most 4 cycles | 2, equal for all eight tiles | engine bench `test=latency`, commit 221f447 |
| tile cells (`NUM_WALKERS` = 1) | about 22,000 planned | 40,861 synthesized | `clean_signoff_first` |
| shared-logic cells | about 14,000 planned | 37,875 in the final layout, 390,363 with the eight tiles | `slvt-check` in `clean_signoff_fifth` |
| tile utilization (cells and SRAMs over the core) | 53% | 55.5% at the final layout (inside 53 +- 3) | `tile-final-floorplan-check` in `clean_signoff_fifth` |
| setup, SS, each level alone | no violation | +10.9 ps tile; +8.7 ps engine | `clean_signoff_fifth` |
| hold, FF, each level alone | no violation | +5.0 ps tile; +4.0 ps engine | `clean_signoff_fifth` |
| tile hold buffers | as few as the margins need | 1,874 (2,385 in `tile_signoff_fifth`, 4,485 in the second run) | `clean_signoff_first` |
| flat timing, eight contexts, SS and FF, `func` | no violation | setup +22 ps tiles, +18 ps top (SS); **hold -4 ps at `u_tile_5`, -1 to -3 ps at five other tiles**, +4 ps top (FF) | `clean_signoff_fifth` |
| flat timing, eight contexts, SS and FF, `shift` | no violation | **hold -4 ps at `u_tile_5`, -1 to -3 ps at five other tiles (FF)**; setup +338 ps top (SS) | `clean_signoff_fifth` |
| clock insertion through the hierarchy | at most 595 ps | 549 ps (SS), 400 ps (FF) | `clean_signoff_fifth` |
| clock skew through the hierarchy | at most 100 ps | 76 ps (SS), 67 ps (FF) | `clean_signoff_fifth` |
| clock pin slew | at most 60 ps | 55.8 ps tile, 39.2 ps engine (TT); 61.8 ps engine at four pins in the second clean run | `clean_signoff_fifth`, `clean_signoff_second` |
| static IR drop | 1.0% tile, 2.0% top, 3% together | 0.40% VSS, 0.34% VDD tile; 1.47% VSS, 1.21% VDD top with the tiles' power | `clean_signoff_fifth` |
| SLVT share | at most 28% of cells | 18.3% tile, 9.6% engine, 17.5% assembled | `slvt-check` in `clean_signoff_fifth` |
| coverage, lines and branches | 90% | tile: 99.6% and 99.3%; engine: 99.7% and 99.4% | `clean_signoff_first` |

Every figure names the run that made it; the records are in `runs/`.

## Status

Closed: specification, interface and design review; reference model and its
directed cases; full RTL of both levels, frozen at commit c1fb8f3, with seven
changes since, each with its reason (specification, Port budgets); both
benches with coverage and mutants; the engine's workload at 33.00 cycles per
block at seeds 1 to 5; the tile's constraint set in version 1 and version 2,
derived from the first flat timing; constraints of the engine in both modes;
scan at both levels, with the scan shift through every chain of both final
netlists; clock trees, and the clock through the hierarchy; routing and GDS of
both levels; SIGNOFF PASS of both levels in a `make signoff` from a clean
checkout (`clean_signoff_first`, `clean_signoff_fifth`); the hand-off folder
of both levels (`make handoff`) and the abstract check on it (`make
abstract-check`, `make abstract-check-rejects`) in `clean_signoff_fifth`; CI.

Open: the flat timing's hold at FF at the tiles' NoC inputs
(`signoff/pending`); a whole `make signoff` of the head of this branch, which
has the RTL of the 35-cycle command handoff and the engine's input hold repair
that is meant to close that miss, and which neither level has been built with;
release 1.0 (`signoff run --release`, which allows nothing open). Run to run,
the same flow gives different detailed routes, and the margins of a few ps come
and go with them (the tile's hold at -0.1 to +5.0 ps in five clean runs, the
engine's worst clock pin at 38.7 to 61.8 ps).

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
| `make tile-views` | the tile's LEF and one Liberty a corner, each written in a session of its own, from the tile after the ECO step, with input checks measured over the input transition in a second session |
| `make tile-ci`, `engine-check` | each level to global placement, with the placement and floorplan checks |
| `make early-tile`, `early-engine` | `signoff run --early` on the placed tile and the engine netlist |
| `make signoff` | every level from a clean checkout through GDS and `signoff run`, then our own checks (4 h 51 min in `clean_signoff_first`, about 6 h in `clean_signoff_fifth` beside other runs, both at 8 threads); the tile is closed and its views written once, before its sign-off starts beside the engine's flow |
| `make flat-timing-all` | flat timing of the engine with eight tiles, SS and FF, both modes |
| `make four-state`, `scan-shift-tile`, `scan-shift-engine`, `slvt-check`, `channel-check` | our own checks of what sign-off does not measure |
| `make tile-image`, `engine-image` | the layout picture of a stage |
| `make workload-seeds` | the engine's workload at seeds 1 to 5 |
| `make hold-classes` | the hold buffers of a database by class |
| `make handoff`, `abstract-check` | the hand-off views of both levels with a manifest, and the tile abstract (with its early library) against the flat tile |

CI (`.ci/run`) runs the model tests, both benches with their mutants and
coverage, the tile to global placement with its floorplan and scan checks, the
floorplan check against a bad settings file, the four-state check and its bad
input, and the early sign-off of both levels, and prints `N passed, N failed`. In
a fresh clone with an empty HOME all nine steps passed on commit a9cc6aa in
21 minutes, beside a `make signoff`. The tile's mutants catch 29 of 30 drawn and 20
of 20 in control logic, the engine's 30 of 30 and 20 of 20 (that CI run). The check that write bytes outside the strobe are zero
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
