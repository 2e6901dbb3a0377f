SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(or $(FLOW_BUILD),$(SIM_ROOT)/build)
SIM_OUT ?= $(SIM_BUILD)/sim-checks
SIM_CELLS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell

.PHONY: scan-shift-tile scan-shift-engine scan-shift-broken placed-netlists four-state four-state-broken

# SCAN SHIFT
SCAN_TILE_NETLIST ?= $(SIM_BUILD)/signoff/sdm_tile/layout/final.v
SCAN_ENGINE_NETLIST ?= $(SIM_BUILD)/signoff/sdm_engine/layout/final.v
SCAN_JOBS ?= 2
SCAN_SHIFT = python3 $(SIM_ROOT)/tb/scan/scan_shift.py --cells $(SIM_CELLS) --jobs $(SCAN_JOBS)

scan-shift-tile:
	$(SCAN_SHIFT) --top sdm_tile --netlist $(SCAN_TILE_NETLIST) --out $(SIM_OUT)/scan_shift_tile

scan-shift-engine:
	$(SCAN_SHIFT) --top sdm_engine --netlist $(SCAN_ENGINE_NETLIST) --netlist $(SCAN_TILE_NETLIST) --out $(SIM_OUT)/scan_shift_engine

# The tile netlist with an open link in chain 0, chain 1 fed from the middle of chain 2, chain 2 tied
# high three quarters along and two flops of chain 3 bypassed. The target fails, as the check must on
# every chain, and passes only if a chain gets through.
SCAN_BROKEN = $(SIM_OUT)/scan_shift_broken

scan-shift-broken:
	mkdir -p $(SCAN_BROKEN)
	python3 $(SIM_ROOT)/tests/cases/scan_broken_links/break_chains.py $(SCAN_TILE_NETLIST) $(SCAN_BROKEN)/sdm_tile_broken.v \
		--module sdm_tile --open 0 --cross 1:2 --tie 2:1 --skip 3
	@$(SCAN_SHIFT) --top sdm_tile --netlist $(SCAN_BROKEN)/sdm_tile_broken.v --out $(SCAN_BROKEN) | tee $(SCAN_BROKEN)/check.log; \
	caught=$$(grep -c '^FAIL chain [0-9]* (scan_in' $(SCAN_BROKEN)/check.log); \
	if [ $$caught = 4 ]; then exit 1; fi; \
	echo "PASS scan shift on the broken netlist: $$caught of 4 chains fail"

# Netlists of the placed tile and of the engine after global placement, for runs before sign-off:
# make scan-shift-tile SCAN_TILE_NETLIST=build/sim-checks/sdm_tile_placed.v
placed-netlists:
	mkdir -p $(SIM_OUT)
	NETLIST_ODB=$(SIM_BUILD)/sdm_tile/results/asap7/sdm_tile/base/3_place.odb NETLIST_OUT=$(SIM_OUT)/sdm_tile_placed.v \
		openroad -no_init -exit $(SIM_ROOT)/tb/scan/write_netlist.tcl
	NETLIST_ODB=$(SIM_BUILD)/sdm_engine/results/asap7/sdm_engine/base/3_3_place_gp.odb NETLIST_OUT=$(SIM_OUT)/sdm_engine_placed.v \
		openroad -no_init -exit $(SIM_ROOT)/tb/scan/write_netlist.tcl

# FOUR-STATE RESET
# Shortest rst_n of each level, from the Reset section of the Alappuzha-SDM specification.
FOUR_STATE_TILE_RESET = 2
FOUR_STATE_ENGINE_RESET = 8
FOUR_STATE = python3 $(SIM_ROOT)/tb/reset/four_state.py

four-state:
	@status=0; \
	$(FOUR_STATE) --design designs/sdm_tile.json --reset-cycles $(FOUR_STATE_TILE_RESET) --out $(SIM_OUT)/four_state_tile || status=1; \
	$(FOUR_STATE) --design design.json --reset-cycles $(FOUR_STATE_ENGINE_RESET) --out $(SIM_OUT)/four_state_engine || status=1; \
	if [ $$status = 0 ]; then echo "PASS four-state: sdm_tile and sdm_engine"; else echo "FAIL four-state"; fi; \
	exit $$status

# The tile control without the reset of completion_pending, alone and inside the engine. The target
# fails, as the check must at both levels, and passes only if a level lets the fault through.
FOUR_STATE_PATCH = $(SIM_ROOT)/tests/cases/four_state_no_reset/completion_pending.patch

four-state-broken:
	@caught=0; \
	$(FOUR_STATE) --design designs/sdm_tile.json --reset-cycles $(FOUR_STATE_TILE_RESET) --out $(SIM_OUT)/four_state_broken_tile \
		--patch $(FOUR_STATE_PATCH) || caught=$$((caught + 1)); \
	$(FOUR_STATE) --design design.json --reset-cycles $(FOUR_STATE_ENGINE_RESET) --out $(SIM_OUT)/four_state_broken_engine \
		--patch $(FOUR_STATE_PATCH) || caught=$$((caught + 1)); \
	if [ $$caught = 2 ]; then echo "FAIL four-state on the broken RTL at both levels"; exit 1; fi; \
	echo "PASS four-state on the broken RTL at one level at least"

# WORKLOAD SEEDS
# The engine's workload at seeds 1 to 5, beyond the runs that sign-off takes. Each seed prints its
# cycles per block, and the target fails if any seed needs more than 33.
WORKLOAD_SIM = $(SIM_OUT)/workload_seeds
WORKLOAD_SOURCES = $(shell python3 -c "import json; d = json.load(open('$(SIM_ROOT)/design.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: workload-seeds
workload-seeds:
	mkdir -p $(WORKLOAD_SIM)
	cd $(SIM_ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sdm_engine_tb -j 4 \
		--Mdir $(WORKLOAD_SIM) tb/sram/*.sv $(WORKLOAD_SOURCES) -o sim > $(WORKLOAD_SIM)/build.log 2>&1
	@status=0; cd $(SIM_ROOT); for seed in 1 2 3 4 5; do \
		$(WORKLOAD_SIM)/sim +test=workload +seed=$$seed > $(WORKLOAD_SIM)/seed$$seed.log 2>&1; \
		figure=$$(sed -n 's/^FIGURE cycles_per_block //p' $(WORKLOAD_SIM)/seed$$seed.log | tail -n 1); \
		if [ -z "$$figure" ]; then echo "FAIL seed $$seed: no cycles_per_block figure"; status=1; \
		elif awk "BEGIN { exit !($$figure > 33.0) }"; then echo "FAIL seed $$seed: $$figure cycles per block"; status=1; \
		else echo "PASS seed $$seed: $$figure cycles per block"; fi; \
		grep -h "pause" $(WORKLOAD_SIM)/seed$$seed.log | head -n 5; \
	done; exit $$status

# SHAPES OFF FULL RATE
# The mixed-direction orders that signoff/pending lists under mixed_rate_open, and the command
# boundaries on a slow NoC, each a test of both benches. A target fails while any of its shapes
# needs more than full rate.
OPEN_SIM = $(SIM_OUT)/open_shapes
TILE_BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('$(SIM_ROOT)/designs/sdm_tile.json')); print(' '.join(d['files'] + d['bench']['files']))")
OPEN_JOBS ?= 4

.PHONY: open-benches mixed-rate-open slow-noc-open
open-benches:
	mkdir -p $(OPEN_SIM)/tile $(OPEN_SIM)/engine
	cd $(SIM_ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sdm_tile_tb -j $(OPEN_JOBS) \
		--Mdir $(OPEN_SIM)/tile tb/sram/*.sv $(TILE_BENCH_SOURCES) -o sim > $(OPEN_SIM)/tile/build.log 2>&1
	cd $(SIM_ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sdm_engine_tb -j $(OPEN_JOBS) \
		--Mdir $(OPEN_SIM)/engine tb/sram/*.sv $(WORKLOAD_SOURCES) -o sim > $(OPEN_SIM)/engine/build.log 2>&1

mixed-rate-open slow-noc-open: open-benches
	@status=0; cd $(SIM_ROOT); test=$$(echo $@ | tr - _); for level in tile engine; do \
		$(OPEN_SIM)/$$level/sim +test=$$test +seed=1 > $(OPEN_SIM)/$$level-$$test.log 2>&1; \
		grep -h "cycles per block over" $(OPEN_SIM)/$$level-$$test.log; \
		if grep -q "^BENCH PASS" $(OPEN_SIM)/$$level-$$test.log; then echo "PASS $$level"; else echo "FAIL $$level"; status=1; fi; \
	done; exit $$status

# REORDER READY BOUND
# The reorder alone, with host returns held in one bank while NoC data waits, so that the ready
# bound of the input arbitration is reached, which the benches' traffic does not do.
REORDER_READY = $(SIM_OUT)/reorder_ready
REORDER_READY_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sdm_reorder_ready_tb -j 2 \
	tb/sram/*.sv $(1)/sdm_reorder.sv tb/reorder/sdm_reorder_ready_tb.sv -o sim

.PHONY: reorder-ready reorder-ready-broken
reorder-ready:
	mkdir -p $(REORDER_READY)/current
	cd $(SIM_ROOT) && $(call REORDER_READY_BUILD,rtl) --Mdir $(REORDER_READY)/current > $(REORDER_READY)/current/build.log 2>&1
	$(REORDER_READY)/current/sim | tee $(REORDER_READY)/current/run.log
	grep -q "^PASS reorder ready bound" $(REORDER_READY)/current/run.log

# The arbitration that counted only cycles with room, which held noc_in_ready low for 34 cycles.
# The target fails, as the check must, and passes only if the check lets the fault through.
reorder-ready-broken:
	rm -rf $(REORDER_READY)/broken && mkdir -p $(REORDER_READY)/broken/rtl
	cp $(SIM_ROOT)/rtl/sdm_reorder.sv $(REORDER_READY)/broken/rtl/
	patch -s -d $(REORDER_READY)/broken -p1 < $(SIM_ROOT)/tests/cases/reorder_room_only/room_only.patch
	cd $(SIM_ROOT) && $(call REORDER_READY_BUILD,$(REORDER_READY)/broken/rtl) --Mdir $(REORDER_READY)/broken > $(REORDER_READY)/broken/build.log 2>&1
	-$(REORDER_READY)/broken/sim | tee $(REORDER_READY)/broken/run.log
	@if grep -q "^FAIL noc_in_ready low" $(REORDER_READY)/broken/run.log; then echo "FAIL reorder ready bound on the broken arbitration"; exit 1; fi
	@echo "PASS reorder ready bound on the broken arbitration"

# TWO WALKERS
# The tile bench at NUM_WALKERS = 2, the planned walker count, where the built tile has one. The
# benches may not set a parameter of the design, so the target builds a copy of the RTL that
# differs only in that default, and runs every run of the tile bench on it.
WALKERS_SIM = $(SIM_OUT)/walkers_two
WALKERS_RUNS = $(shell python3 -c "import json; d = json.load(open('$(SIM_ROOT)/designs/sdm_tile.json')); print(' '.join(a.replace(' ', ',') for a in d['bench']['plusargs']))")
WALKERS_PERIOD = +period_ns=0.888

# $(1) is the build folder, $(2) a patch for the copy or nothing.
define WALKERS_BUILD
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(SIM_ROOT)/rtl $(1)/rtl
	sed -i 's/^  parameter int NUM_WALKERS = 1$$/  parameter int NUM_WALKERS = 2/' $(1)/rtl/sdm_tile.sv
	grep -q '^  parameter int NUM_WALKERS = 2$$' $(1)/rtl/sdm_tile.sv
	$(if $(2),patch -s -d $(1) -p1 < $(2))
	cd $(SIM_ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sdm_tile_tb -j $(OPEN_JOBS) \
		--Mdir $(1)/obj tb/sram/*.sv $(patsubst rtl/%,$(1)/rtl/%,$(TILE_BENCH_SOURCES)) -o sim > $(1)/build.log 2>&1
endef

# $(1) is the build folder, $(2) the runs, comma for space. A run passes when it exits cleanly
# within two minutes and prints BENCH PASS and no BENCH FAIL or error.
define WALKERS_RUN
	@status=0; cd $(SIM_ROOT); for run in $(2); do \
		log=$(1)/$$(echo $$run | tr -d +).log; \
		timeout 120 $(1)/obj/sim $$(echo $$run | tr , ' ') $(WALKERS_PERIOD) > $$log 2>&1; code=$$?; \
		grep -h "^FIGURE" $$log; \
		if [ $$code = 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
			echo "PASS $$run"; else echo "FAIL $$run"; grep -m 3 "BENCH FAIL" $$log; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "PASS tile bench at NUM_WALKERS = 2"; else echo "FAIL tile bench at NUM_WALKERS = 2"; fi; \
	exit $$status
endef

.PHONY: walkers-two walkers-two-broken
walkers-two:
	$(call WALKERS_BUILD,$(WALKERS_SIM)/current,)
	$(call WALKERS_RUN,$(WALKERS_SIM)/current,$(WALKERS_RUNS))

# The walker's token_out_valid without its reset. At NUM_WALKERS = 2 a reset that falls in the
# cycle after one walker passes the token leaves it valid into the first cycle after reset, and
# the next walker takes it for the next command. The reset run fails, as it must; the target fails
# with it and passes only if the run lets the fault through.
WALKERS_PATCH = $(SIM_ROOT)/tests/cases/walker_token_reset/token_out_valid.patch

walkers-two-broken:
	$(call WALKERS_BUILD,$(WALKERS_SIM)/broken,$(WALKERS_PATCH))
	-$(call WALKERS_RUN,$(WALKERS_SIM)/broken,+test=reset)
	@if grep -q "^BENCH FAIL" $(WALKERS_SIM)/broken/test=reset.log; then echo "FAIL the reset run on the broken walker"; exit 1; fi
	@echo "PASS the reset run on the broken walker"
