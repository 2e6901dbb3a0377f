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

The routed tile (run `clean_signoff_first`, commit 1c4a8f8): reorder banks
stacked on the east edge, the context table on the south edge west of them, the
prefetch buffers on the west (control) edge. The routed engine of the same run is
`doc/images/sdm_engine_routed.png`. The requirements place the two reorder banks
side by side; side by side they overflowed at global routing, and back to back
they lost 113 ps of setup, so the stack stays (specification, Floorplan; review
item D3). The tile is also larger than planned: about 40,900 cells synthesized
against about 22,000, with one SGL walker.

**Not signed off.** A `make signoff` from a clean clone of commit 1c4a8f8 (run
`clean_signoff_first`, 4 h 51 min) rebuilt both levels from synthesis to GDS with
their ECO steps and gave SIGNOFF PASS for `sdm_tile` (27 checks) and for
`sdm_engine` (28 checks, `levels` included); of our own checks only the flat
timing at FF in `shift` failed, by 6.2 ps of hold, against a port reference that
the shift SDC chose with `scan_en` already held at 1. The shift SDCs now choose
it first, and on the same databases the flat timing in `shift` passed at SS and
FF (run `flat_timing_shift_reference`). A second `make signoff`, from a clean
clone of commit 15c392b with that change (run `clean_signoff_second`), gave
SIGNOFF PASS for the tile again, but the engine, built on a tile whose detailed
route came out differently, failed `clocks`: 61.8 ps of clock slew at TT on four
register pins of one leaf, against 60 ps. Every own check passed in that run, the flat timing of all eight contexts in both modes at SS and FF included (hold at FF +1 ps in the tiles, 0.0 ps at the top in `shift`). That miss stood in
`signoff/pending` with two items of our own: the tile abstract, which then
differed from the flat tile by more than 10 ps in some port classes (runs
`abstract_input_tables` and `tile_port_buffers`), and the engine's workload,
which needs 33.08 cycles per block at one of five seeds, whose host and
descriptor timing lie outside what the specification's Performance section asks
of them.
Since that run the flow places the tile's port buffers at their pins, writes
the tile's input checks over the input transition, and repairs the engine's hold
a second time after global routing, on the platform's wire values
(`engine_grt_hold_two_passes`). A third `make signoff` (run
`clean_signoff_third`) failed the tile by 0.1 ps of hold at FF on one input and
was stopped in the engine's detailed routing, on wide clock leaves that the flow
has dropped since. A fourth, from a clean clone of commit 84ab2f7 (run
`clean_signoff_fourth`, 5 h 24 min at 8 threads), built both levels to GDS
and ran every check: the tile (setup +8.8 ps, hold +2.2 ps) and the engine
(setup +7.9 ps, hold +3.8 ps, clock pin slew 38.7 ps) each failed only because a
row of `signoff/pending` no longer had a miss under it (the tile's hold of the
third run and the engine's clock slew of the second), and the engine's `levels`
with them. Of our own checks only the flat timing failed, by 4 ps of hold at FF
at a NoC input of `u_tile_4` (a new row of `signoff/pending`). The two stale rows are removed, so the same layouts would now pass,
but a whole run has still to show it. After that run's start the tile's flow
gained a second hold repair of its inputs after global routing (a trial passed
the tile with hold +4.9 ps, run `tile_input_hold`), and the tile's timing views
lost the 4 fF output load that the view writer had added to every output arc,
after which the abstract check passes every port class at SS and FF (run
`abstract_output_load`). Release 1.0 has not been made.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, 512+8 insert on 256-byte descriptors | at most 33 cycles per block | 33.00 (tile), 33.00 (engine, worst of 8 tiles) | benches `test=workload`, commit 9822bda |
| throughput, engine two-context workload, seeds 1 to 5 | at most 33 cycles per block | 33.00 at every seed (33.08 at seed 2 before the 35-cycle command handoff) | `make workload-seeds`, commit a536fd0 |
| 272-byte spans | 33 cycles per block | 33.00 | benches `test=host_reads`, commit 9822bda |
| tile port to port latency | at most 9 cycles | 8 (host to NoC), 7 (NoC to host) | tile bench `test=latency`, commit 221f447 |
| shared logic to any tile | at most 4 cycles | 2, equal for all eight tiles | engine bench `test=latency`, commit 221f447 |
| tile cells (`NUM_WALKERS` = 1) | about 22,000 planned | 40,861 synthesized | `clean_signoff_first` |
| shared-logic cells | about 14,000 planned | 38,445 in the final layout, 393,237 with the eight tiles | `slvt-check` in `clean_signoff_first` |
| tile utilization (cells and SRAMs over the core) | 53% | 55.4% at the final layout (inside 53 +- 3) | `tile-final-floorplan-check` in `clean_signoff_fourth` |
| setup, SS, each level alone | no violation | +8.8 ps tile; +7.9 ps engine | `clean_signoff_fourth` |
| hold, FF, each level alone | no violation | +2.2 ps tile; +3.8 ps engine | `clean_signoff_fourth` |
| tile hold buffers | as few as the margins need | 1,874 (2,385 in `tile_signoff_fifth`, 4,485 in the second run) | `clean_signoff_first` |
| flat timing, eight contexts, SS and FF, `func` | no violation | setup +13 ps tiles, +27 ps top (SS); **hold -4 ps at `u_tile_4`, -3 ps at `u_tile_5`**, +4 ps top (FF) | `clean_signoff_fourth` |
| flat timing, eight contexts, SS and FF, `shift` | no violation | **hold -4 ps at `u_tile_4`, -3 ps at `u_tile_5` (FF)**; setup +343 ps top (SS) | `clean_signoff_fourth` |
| clock insertion through the hierarchy | at most 595 ps | 550 ps (SS), 397 ps (FF) | `clean_signoff_fourth` |
| clock skew through the hierarchy | at most 100 ps | 80 ps (SS), 69 ps (FF) | `clean_signoff_fourth` |
| clock pin slew | at most 60 ps | 56.6 ps tile, 38.7 ps engine (TT); **61.8 ps engine at four pins in the second clean run** | `clean_signoff_fourth`, `clean_signoff_second` |
| static IR drop | 1.0% tile, 2.0% top, 3% together | 0.39% VSS, 0.34% VDD tile; 1.47% VSS, 1.20% VDD top with the tiles' power | `clean_signoff_fourth` |
| SLVT share | at most 28% of cells | 18.4% tile, 9.4% engine, 17.5% assembled | `slvt-check` in `clean_signoff_fourth` |
| coverage, lines and branches | 90% | tile: 99.6% and 99.3%; engine: 99.7% and 99.4% | `clean_signoff_first` |

Every figure names the run that made it; the records are in `runs/`.

## Status

Closed: specification, interface and design review; reference model and its
directed cases; full RTL of both levels, frozen at commit c1fb8f3, with six
tile changes since, each with its reason (specification, Port budgets); both
benches with coverage and mutants; the tile's constraint set in version 1 and
version 2, derived from the first flat timing; constraints of the engine in both
modes; scan at both levels, with the scan shift through every chain of both
final netlists; clock trees, and the clock through the hierarchy; routing and
GDS of both levels; a `make signoff` from a clean checkout with SIGNOFF PASS of
both levels (`clean_signoff_first`);
the hand-off folder of both levels with an early timing library of the tile for
each corner (`make handoff`); CI.

Open: a whole `make signoff` of the present flow (commit at the head of this
branch) that shows SIGNOFF PASS at both levels with every own check, the
abstract check through `make handoff` and `make abstract-check` on such a
build, the workload at seed 2 (`signoff/pending`), and release 1.0
(`signoff run --release`, which allows nothing open). Run to run, the same flow
gives different detailed routes, and the margins of a few ps come and go with
them (the tile's hold at -0.1, +2.2 and +4.9 ps, the engine's worst clock pin at
38.7 to 61.8 ps).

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
| `make signoff` | every level from a clean checkout through GDS and `signoff run`, then our own checks (4 h 51 min on 15 cores in `clean_signoff_first`, 5 h 23 min in `clean_signoff_second` beside other runs); the tile is closed and its views written once, before its sign-off starts beside the engine's flow |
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
a fresh clone with an empty HOME all nine steps passed on commit 0fe32da in
18 minutes, beside a `make signoff`. The tile's mutants catch 29 of 30 drawn and 20
of 20 in control logic, the engine's 30 of 30 and 20 of 20 (`clean_signoff_first`). The check that write bytes outside the strobe are zero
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
