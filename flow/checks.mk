CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ifndef TILE_RESULTS
include $(dir $(CHECKS_MK))flow.mk
endif

CHECKS_BUILD ?= $(FLOW_BUILD)/checks
CHECK_CASES = $(FLOW_ROOT)/tests/cases
SIGNOFF_BUILD ?= $(FLOW_BUILD)/signoff
TILE_FINAL_ODB ?= $(TILE_RESULTS)/6_final.odb
ENGINE_FINAL_ODB ?= $(ENGINE_RESULTS)/6_final.odb

.PHONY: slvt-check channel-check tile-final-floorplan-check
.PHONY: checks-rejects slvt-check-rejects channel-check-rejects utilization-check-rejects
.PHONY: flat-timing flat-timing-all flat-timing-dry stitch-rejects spef-net-dropped-rejects spef-wrong-tile-rejects

# SLVT SHARE
# The tile, the engine's own cells and the engine with eight tiles, each at most 28% SLVT.
SLVT_ODB ?= $(ENGINE_FINAL_ODB)
SLVT_TILE_ODB ?= $(TILE_FINAL_ODB)
slvt-check:
	CHECK_ODB=$(SLVT_ODB) CHECK_BLOCK_ODBS="$(SLVT_TILE_ODB)" openroad -no_init -exit $(FLOW_SCRIPTS)/check_slvt.tcl

# CHANNELS
CHANNEL_ODB ?= $(ENGINE_FINAL_ODB)
channel-check:
	CHECK_ODB=$(CHANNEL_ODB) openroad -no_init -exit $(FLOW_SCRIPTS)/check_channels.tcl

# TILE UTILIZATION
# The whole floorplan check, utilization among it, on the tile's final layout.
FINAL_FLOORPLAN_ODB ?= $(TILE_FINAL_ODB)
tile-final-floorplan-check:
	CHECK_ODB=$(FINAL_FLOORPLAN_ODB) CHECK_SETTINGS=$(CHECK_SETTINGS) \
		openroad -no_init -exit $(FLOW_SCRIPTS)/check_floorplan.tcl

# BAD INPUTS
# Each target spoils a copy of a database and succeeds only when the check rejects it for that reason.
checks-rejects: slvt-check-rejects channel-check-rejects utilization-check-rejects

slvt-check-rejects:
	mkdir -p $(CHECKS_BUILD)
	CASE_ODB=$(SLVT_TILE_ODB) CASE_OUT=$(CHECKS_BUILD)/slvt_over_limit.odb \
		openroad -no_init -exit $(CHECK_CASES)/slvt_over_limit/swap_to_slvt.tcl
	if CHECK_ODB=$(CHECKS_BUILD)/slvt_over_limit.odb openroad -no_init -exit $(FLOW_SCRIPTS)/check_slvt.tcl \
		> $(CHECKS_BUILD)/slvt_over_limit.log 2>&1; then \
		cat $(CHECKS_BUILD)/slvt_over_limit.log; echo "the SLVT check passed slvt_over_limit"; exit 1; fi
	grep "^FAIL SLVT share of sdm_tile" $(CHECKS_BUILD)/slvt_over_limit.log

channel-check-rejects:
	mkdir -p $(CHECKS_BUILD)
	for channel in 18 12.024; do \
		CASE_ODB=$(CHANNEL_ODB) CASE_OUT=$(CHECKS_BUILD)/channel_too_wide.odb CASE_CHANNEL=$$channel \
			openroad -no_init -exit $(CHECK_CASES)/channel_too_wide/move_tile.tcl || exit 1; \
		if CHECK_ODB=$(CHECKS_BUILD)/channel_too_wide.odb openroad -no_init -exit $(FLOW_SCRIPTS)/check_channels.tcl \
			> $(CHECKS_BUILD)/channel_too_wide.log 2>&1; then \
			cat $(CHECKS_BUILD)/channel_too_wide.log; echo "the channel check passed a channel of $$channel um"; exit 1; fi; \
		grep "^FAIL channel between u_tile_4 and u_tile_5" $(CHECKS_BUILD)/channel_too_wide.log || exit 1; \
	done

utilization-check-rejects:
	mkdir -p $(CHECKS_BUILD)
	CASE_ODB=$(FINAL_FLOORPLAN_ODB) CASE_OUT=$(CHECKS_BUILD)/tile_overfilled.odb \
		openroad -no_init -exit $(CHECK_CASES)/tile_overfilled/add_cells.tcl
	if CHECK_ODB=$(CHECKS_BUILD)/tile_overfilled.odb CHECK_SETTINGS=$(CHECK_SETTINGS) \
		openroad -no_init -exit $(FLOW_SCRIPTS)/check_floorplan.tcl > $(CHECKS_BUILD)/tile_overfilled.log 2>&1; then \
		cat $(CHECKS_BUILD)/tile_overfilled.log; echo "the floorplan check passed tile_overfilled"; exit 1; fi
	grep "^FAIL utilization" $(CHECKS_BUILD)/tile_overfilled.log

# FLAT TIMING
# One corner and one mode a run. The inputs default to the sign-off runs of both levels.
FLAT_CORNER ?= SS
FLAT_MODE ?= func
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 3h
FLAT_TILE_NETLIST ?= $(SIGNOFF_BUILD)/sdm_tile/layout/final.v
FLAT_ENGINE_NETLIST ?= $(SIGNOFF_BUILD)/sdm_engine/layout/final.v
FLAT_TILE_SPEF ?= $(SIGNOFF_BUILD)/sdm_tile/parasitics/$(FLAT_CORNER).spef
FLAT_ENGINE_SPEF ?= $(SIGNOFF_BUILD)/sdm_engine/parasitics/$(FLAT_CORNER).spef
FLAT_SDC ?= $(FLOW_ROOT)/constraints/sdm_engine_$(FLAT_MODE).sdc
FLAT_LOGS ?= $(CHECKS_BUILD)/flat_timing
FLAT_TILES ?= u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
FLAT_SPEF ?= $(FLAT_LOGS)/sdm_engine_$(FLAT_CORNER).spef

# The platform's NLDM files of each flavour, as its config.mk lists them for a corner. The SRAMs
# have one library for every corner.
ASAP7_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_cell_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIBS)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
FLAT_SRAM_LIBS ?= $(foreach sram,fakeram7_64x256 fakeram7_128x64 fakeram_256x128,$(ASAP7_LIBS)/$(sram).lib)
FLAT_SS_LIBS ?= $(call flat_cell_libs,SS) $(FLAT_SRAM_LIBS)
FLAT_FF_LIBS ?= $(call flat_cell_libs,FF) $(FLAT_SRAM_LIBS)

# STITCHED PARASITICS
# The engine's SPEF and eight copies of the tile's, joined on the tile pins, one file a corner.
ifneq ($(FLAT_SPEF),)
$(FLAT_SPEF): $(FLAT_ENGINE_SPEF) $(FLAT_TILE_SPEF) $(FLOW_SCRIPTS)/spef_stitch.py
	mkdir -p $(dir $@)
	python3 $(FLOW_SCRIPTS)/spef_stitch.py --engine $(FLAT_ENGINE_SPEF) --tile $(FLAT_TILE_SPEF) \
		$(addprefix --instance ,$(FLAT_TILES)) --out $@
endif

# The log keeps the tool's warnings, and the console shows the rest.
flat-timing: $(FLAT_SPEF)
	mkdir -p $(FLAT_LOGS)
	FLAT_CORNER=$(FLAT_CORNER) FLAT_MODE=$(FLAT_MODE) FLAT_THREADS=$(FLAT_THREADS) FLAT_LIBS="$(FLAT_$(FLAT_CORNER)_LIBS)" \
		FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
		FLAT_SPEF=$(FLAT_SPEF) FLAT_SDC=$(FLAT_SDC) FLAT_PATHS=$(FLAT_LOGS)/$(FLAT_CORNER)_$(FLAT_MODE)_paths.rpt \
		FLAT_BUDGETS=$(FLAT_LOGS)/$(FLAT_CORNER)_$(FLAT_MODE)_budgets.csv \
		timeout $(FLAT_TIMEOUT) sta -no_init -exit $(FLOW_SCRIPTS)/flat_timing.tcl \
		> $(FLAT_LOGS)/$(FLAT_CORNER)_$(FLAT_MODE).log 2>&1; \
		status=$$?; grep -v "^Warning" $(FLAT_LOGS)/$(FLAT_CORNER)_$(FLAT_MODE).log; \
		[ $$status -eq 0 ] && [ "$$(tail -n 1 $(FLAT_LOGS)/$(FLAT_CORNER)_$(FLAT_MODE).log)" = "Flat timing: PASS" ]

# Four runs, each in its own session: the two corners of a mode side by side, since each corner
# stitches its own parasitics file. The target fails if any run does.
flat-timing-all:
	mkdir -p $(FLAT_LOGS)
	failed=""; \
	for mode in func shift; do \
		for corner in SS FF; do \
			{ $(MAKE) --no-print-directory -f $(CHECKS_MK) flat-timing FLAT_CORNER=$$corner FLAT_MODE=$$mode \
				> $(FLAT_LOGS)/$${corner}_$$mode.console 2>&1; echo $$? > $(FLAT_LOGS)/$${corner}_$$mode.status; } & \
		done; \
		wait; \
		for corner in SS FF; do \
			cat $(FLAT_LOGS)/$${corner}_$$mode.console; \
			[ "$$(cat $(FLAT_LOGS)/$${corner}_$$mode.status)" = 0 ] || failed="$$failed $$corner/$$mode"; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed in:$$failed"; exit 1; fi; echo "flat timing passed in all four runs"

# BAD PARASITICS
# Each target spoils a copy of the tile's SPEF and succeeds only when the stitch or the flat timing
# rejects it for that reason.
stitch-rejects: spef-net-dropped-rejects spef-wrong-tile-rejects

SPEF_CASES = $(CHECKS_BUILD)/spef_cases
spef-net-dropped-rejects:
	mkdir -p $(SPEF_CASES)/spef_net_dropped
	python3 $(CHECK_CASES)/spef_net_dropped/drop_net.py $(FLAT_TILE_SPEF) $(SPEF_CASES)/spef_net_dropped/sdm_tile.spef
	if $(MAKE) --no-print-directory -f $(CHECKS_MK) flat-timing FLAT_TILE_SPEF=$(SPEF_CASES)/spef_net_dropped/sdm_tile.spef \
		FLAT_LOGS=$(SPEF_CASES)/spef_net_dropped > $(SPEF_CASES)/spef_net_dropped.log 2>&1; then \
		cat $(SPEF_CASES)/spef_net_dropped.log; echo "the flat timing passed spef_net_dropped"; exit 1; fi
	grep "^FAIL [0-9]* loaded nets lack parasitics" $(SPEF_CASES)/spef_net_dropped.log

spef-wrong-tile-rejects:
	mkdir -p $(SPEF_CASES)/spef_wrong_tile
	python3 $(CHECK_CASES)/spef_wrong_tile/rename_port.py $(FLAT_TILE_SPEF) $(SPEF_CASES)/spef_wrong_tile/sdm_tile.spef
	rm -f $(SPEF_CASES)/spef_wrong_tile/sdm_engine.spef
	if python3 $(FLOW_SCRIPTS)/spef_stitch.py --engine $(FLAT_ENGINE_SPEF) --tile $(SPEF_CASES)/spef_wrong_tile/sdm_tile.spef \
		$(addprefix --instance ,$(FLAT_TILES)) --out $(SPEF_CASES)/spef_wrong_tile/sdm_engine.spef \
		> $(SPEF_CASES)/spef_wrong_tile.log 2>&1; then \
		cat $(SPEF_CASES)/spef_wrong_tile.log; echo "the stitch took spef_wrong_tile"; exit 1; fi
	grep "^spef_stitch: error: .* is not a port of sdm_tile" $(SPEF_CASES)/spef_wrong_tile.log
	test ! -e $(SPEF_CASES)/spef_wrong_tile/sdm_engine.spef

# DRY RUN
# The placed tile and the synthesized engine, with no clock tree and no parasitics. Every run ends
# in FAIL for want of SPEF, and the figures are only a trial of the script.
DRY_TILE_ODB ?= $(TILE_RESULTS)/3_place.odb
DRY_ENGINE_NETLIST ?= $(ENGINE_RESULTS)/1_2_yosys.v
flat-timing-dry:
	mkdir -p $(CHECKS_BUILD)/dry
	echo 'read_db $(DRY_TILE_ODB); write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(CHECKS_BUILD)/dry/sdm_tile.v' \
		| openroad -no_init -exit
	$(MAKE) --no-print-directory -f $(CHECKS_MK) flat-timing-all FLAT_TILE_NETLIST=$(CHECKS_BUILD)/dry/sdm_tile.v \
		FLAT_ENGINE_NETLIST=$(DRY_ENGINE_NETLIST) FLAT_SPEF= FLAT_LOGS=$(CHECKS_BUILD)/dry

# HOLD BUFFERS BY CLASS
# Classes, per-class counts and utilization of one stage. HOLD_SINCE names the buffer list of an
# earlier stage, so that the table also counts the buffers added since.
HOLD_ODB ?= $(TILE_RESULTS)/4_cts.odb
HOLD_BUILD ?= $(FLOW_BUILD)/hold_classes
HOLD_STAGE ?= $(basename $(notdir $(HOLD_ODB)))
HOLD_SINCE ?=
HOLD_TOP_LINKS ?= 0
.PHONY: hold-classes hold-classes-rejects
hold-classes:
	mkdir -p $(HOLD_BUILD)
	HOLD_ODB=$(HOLD_ODB) HOLD_SINCE=$(HOLD_SINCE) HOLD_TOP_LINKS=$(HOLD_TOP_LINKS) \
		HOLD_REPORT=$(HOLD_BUILD)/$(HOLD_STAGE).rpt HOLD_LIST=$(HOLD_BUILD)/$(HOLD_STAGE).tsv \
		openroad -no_init -threads 1 -exit $(FLOW_SCRIPTS)/hold_classes.tcl > $(HOLD_BUILD)/$(HOLD_STAGE).log 2>&1; \
		status=$$?; cat $(HOLD_BUILD)/$(HOLD_STAGE).log; exit $$status

# Succeeds only when the script rejects a missing database and a placed one, which has no hold buffer.
HOLD_PLACED_ODB ?= $(TILE_RESULTS)/3_place.odb
hold-classes-rejects:
	mkdir -p $(HOLD_BUILD)
	if HOLD_ODB=$(HOLD_BUILD)/missing.odb openroad -no_init -threads 1 -exit $(FLOW_SCRIPTS)/hold_classes.tcl \
		> $(HOLD_BUILD)/missing.log 2>&1; then \
		cat $(HOLD_BUILD)/missing.log; echo "the hold classes passed a missing database"; exit 1; fi
	grep "^Hold: no database at" $(HOLD_BUILD)/missing.log
	if HOLD_ODB=$(HOLD_PLACED_ODB) openroad -no_init -threads 1 -exit $(FLOW_SCRIPTS)/hold_classes.tcl \
		> $(HOLD_BUILD)/placed.log 2>&1; then \
		cat $(HOLD_BUILD)/placed.log; echo "the hold classes passed a database without hold buffers"; exit 1; fi
	grep "^Hold: no hold buffer in" $(HOLD_BUILD)/placed.log
