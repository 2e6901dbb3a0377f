include flow/flow.mk
include tb/checks.mk
include flow/checks.mk
include flow/handoff.mk

SIGNOFF_CORES ?= 4
SIGNOFF_OUT = build/signoff-only

.PHONY: model-test cases bench bench-tile bench-engine early-tile early-engine ci signoff signoff-tile signoff-engine

# MODEL AND CASES
model-test:
	python3 -m unittest discover model

cases:
	python3 model/gen_cases.py

# BENCHES, COVERAGE AND MUTANTS
bench: bench-tile bench-engine

# The mutants and the coverage run on their own, each with its own out folder, after the bench.
bench-tile:
	signoff run signoff/sdm_tile.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sdm_tile-bench
	signoff run signoff/sdm_tile.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sdm_tile-mutants
	signoff run signoff/sdm_tile.toml --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sdm_tile-coverage

bench-engine:
	signoff run signoff/sdm_engine.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sdm_engine-bench
	signoff run signoff/sdm_engine.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sdm_engine-mutants
	signoff run signoff/sdm_engine.toml --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sdm_engine-coverage

# CONSTRAINTS AND TAPS BEFORE ROUTING
early-tile: tile-gpl
	signoff run signoff/sdm_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sdm_tile-early

early-engine: engine-synth
	signoff run signoff/sdm_engine.toml --early $(ENGINE_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sdm_engine-early

# CONTINUOUS INTEGRATION
ci: model-test bench tile-ci early-tile early-engine

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, then the checks of our own.
# The tile's sign-off runs beside the engine's flow, which reads only the tile's views. Each part
# runs whatever the one before gave, and the target fails at the end if any part failed.
# The engine's flow is told that the tile is closed (TILE_VIEW_STAGE empty), because the flow's
# finish step writes the tile's GDS again whenever it is called, and did so while the tile's
# sign-off was running (clean_signoff_third).
.PHONY: own-checks signoff-tile-run
SIGNOFF_LOGS = build/signoff-logs
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) --no-print-directory tile-views || status=1; \
	{ $(MAKE) --no-print-directory signoff-tile-run > $(SIGNOFF_LOGS)/sdm_tile.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/sdm_tile.status; } & \
	$(MAKE) --no-print-directory signoff-engine TILE_VIEW_STAGE= || status=1; \
	wait; \
	cat $(SIGNOFF_LOGS)/sdm_tile.log; \
	[ "$$(cat $(SIGNOFF_LOGS)/sdm_tile.status)" = 0 ] || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-tile: tile-closed
	$(MAKE) --no-print-directory signoff-tile-run

signoff-tile-run:
	signoff run signoff/sdm_tile.toml -j 8 --record

signoff-engine: engine-closed engine-bumps
	signoff run signoff/sdm_engine.toml -j 8 --record

OWN_CHECKS = four-state scan-shift-tile scan-shift-engine tile-final-floorplan-check slvt-check channel-check flat-timing-all
own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then echo "PASS $$check"; else echo "FAIL $$check"; status=1; fi; \
	done; \
	exit $$status
