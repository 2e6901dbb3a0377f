FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform overwrites this list, so it goes on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory NUM_CORES=8 DONT_USE_CELLS="$(FLOW_DONT_USE)"

# INPUT TIMES
# Stages are redone when their inputs' content changes, not their dates (input_times.py).
.PHONY: input-times
input-times:
	python3 $(FLOW_SCRIPTS)/input_times.py $(FLOW_BUILD)/input_times.json $(FLOW_ROOT)

# TILE
TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_SCRIPTS)/sdm_tile/config.mk WORK_HOME=$(FLOW_BUILD)/sdm_tile \
	$(if $(TILE_VERILOG_FILES),VERILOG_FILES="$(TILE_VERILOG_FILES)")
TILE_RESULTS = $(FLOW_BUILD)/sdm_tile/results/asap7/sdm_tile/base

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-route tile-finish tile-check tile-ci tile-views tile-clean
tile-synth: input-times
	$(TILE_ORFS) synth
tile-floorplan: input-times
	$(TILE_ORFS) floorplan
tile-gpl: input-times
	$(TILE_ORFS) 3_3_place_gp
tile-place: input-times
	$(TILE_ORFS) place
tile-cts: input-times
	$(TILE_ORFS) cts
tile-grt: input-times
	$(TILE_ORFS) grt
tile-route: input-times
	$(TILE_ORFS) route
tile-finish: input-times
	$(TILE_ORFS) finish

# Constraints, macros and supplies of the placed tile, then its floorplan and scan targets.
tile-check: tile-gpl
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -f $(FLOW_SCRIPTS)/flow.mk FLOW_BUILD=$(FLOW_BUILD) tile-floorplan-check

# The floorplan and scan targets alone, on the tile placed last; CHECK_SETTINGS may name another settings file.
CHECK_SETTINGS ?= $(FLOW_SCRIPTS)/sdm_tile/config.mk
.PHONY: tile-floorplan-check
tile-floorplan-check:
	CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SETTINGS=$(CHECK_SETTINGS) \
		openroad -no_init -exit $(FLOW_SCRIPTS)/check_floorplan.tcl

tile-ci: tile-check

# Abstract and timing views of the tile for the engine, one corner a session: from the routed tile
# with the parasitics that the final step extracted, or with TILE_VIEW_SOURCE=placed from the placed
# tile with estimated parasitics, which serves the engine's synthesis in CI.
TILE_VIEW_SOURCE ?= final
ifeq ($(TILE_VIEW_SOURCE),placed)
TILE_VIEWS = $(FLOW_BUILD)/sdm_tile/views-placed
TILE_VIEW_ODB = $(TILE_RESULTS)/3_place.odb
TILE_VIEW_SPEF =
TILE_VIEW_STAGE = tile-place
else
TILE_VIEWS = $(FLOW_BUILD)/sdm_tile/views
TILE_VIEW_ODB = $(TILE_RESULTS)/6_final.odb
TILE_VIEW_SPEF = $(TILE_RESULTS)/6_final.spef
TILE_VIEW_STAGE = tile-closed
endif
tile-views: $(TILE_VIEW_STAGE)
	$(MAKE) --no-print-directory -f $(FLOW_SCRIPTS)/flow.mk FLOW_BUILD=$(FLOW_BUILD) TILE_VIEW_SOURCE=$(TILE_VIEW_SOURCE) \
		$(TILE_VIEWS)/sdm_tile.lef

$(TILE_VIEWS)/sdm_tile.lef: $(TILE_VIEW_ODB)
	mkdir -p $(TILE_VIEWS)
	for corner in slow typical fast; do \
		$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/tile_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_ODB=$< VIEW_SPEF="$(TILE_VIEW_SPEF)" VIEW_DIR=$(TILE_VIEWS) || exit 1; \
		$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/tile_view_inputs.tcl RUN_LOG_NAME_STEM=view_inputs_$$corner \
			VIEW_CORNER=$$corner VIEW_ODB=$< VIEW_SPEF="$(TILE_VIEW_SPEF)" VIEW_DIR=$(TILE_VIEWS) || exit 1; \
	done

# The routed tile with the threshold swaps of the ECO step, which then finishes it again.
.PHONY: tile-closed
tile-closed: tile-finish
	$(MAKE) --no-print-directory -f $(FLOW_SCRIPTS)/flow.mk -f $(FLOW_SCRIPTS)/eco.mk FLOW_BUILD=$(FLOW_BUILD) tile-eco-swap

tile-clean:
	rm -rf $(FLOW_BUILD)/sdm_tile

# ENGINE
ENGINE_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_SCRIPTS)/sdm_engine/config.mk WORK_HOME=$(FLOW_BUILD)/sdm_engine \
	TILE_VIEWS=$(TILE_VIEWS) $(if $(ENGINE_VERILOG_FILES),VERILOG_FILES="$(ENGINE_VERILOG_FILES)")
ENGINE_RESULTS = $(FLOW_BUILD)/sdm_engine/results/asap7/sdm_engine/base

.PHONY: engine-synth engine-floorplan engine-gpl engine-place engine-cts engine-grt engine-route engine-finish engine-check engine-bumps engine-clean
engine-synth: tile-views input-times
	$(ENGINE_ORFS) synth
engine-floorplan: engine-synth input-times
	$(ENGINE_ORFS) floorplan
engine-gpl: engine-floorplan input-times
	$(ENGINE_ORFS) 3_3_place_gp
engine-place: engine-synth input-times
	$(ENGINE_ORFS) place
engine-cts: engine-synth input-times
	$(ENGINE_ORFS) cts
engine-grt: engine-synth input-times
	$(ENGINE_ORFS) grt
engine-route: engine-synth input-times
	$(ENGINE_ORFS) route
engine-finish: engine-synth input-times
	$(ENGINE_ORFS) finish

engine-check: engine-gpl
	$(ENGINE_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_ODB=$(ENGINE_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(ENGINE_RESULTS)/3_3_place_gp.odb CHECK_SETTINGS=$(FLOW_SCRIPTS)/sdm_engine/config.mk \
		openroad -no_init -exit $(FLOW_SCRIPTS)/check_floorplan.tcl

# Feed points of the drop analysis, for the sign-off configuration. The file is committed.
engine-bumps: engine-floorplan
	BUMP_ODB=$(ENGINE_RESULTS)/2_floorplan.odb BUMP_FILE=$(FLOW_ROOT)/signoff/sdm_engine.bumps.toml \
		openroad -no_init -exit $(FLOW_SCRIPTS)/sdm_engine/bumps.tcl

# The routed engine with the threshold swaps of the ECO step, which then finishes it again.
.PHONY: engine-closed
engine-closed: engine-finish
	$(MAKE) --no-print-directory -f $(FLOW_SCRIPTS)/flow.mk -f $(FLOW_SCRIPTS)/eco.mk FLOW_BUILD=$(FLOW_BUILD) engine-eco-swap

engine-clean:
	rm -rf $(FLOW_BUILD)/sdm_engine

# LAYOUT PICTURES
# A DEF of the stage, drawn by KLayout over the platform and SRAM LEFs.
IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
IMAGE_STAGE ?= 3_place
.PHONY: tile-image
tile-image:
	mkdir -p $(FLOW_BUILD)/images
	echo "read_db $(TILE_RESULTS)/$(IMAGE_STAGE).odb; write_def $(FLOW_BUILD)/images/sdm_tile_$(IMAGE_STAGE).def" | openroad -no_init -exit
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/layout_image.py $(FLOW_BUILD)/images/sdm_tile_$(IMAGE_STAGE).def $(IMAGE_LEFS) \
		$(FLOW_BUILD)/images/sdm_tile_$(IMAGE_STAGE).png 560 880

# The tiles and cells are drawn as named frames over the top's own wiring, so that every tile looks
# the same. The rails and the M8 and M9 grid would cover the strip, so they are left out, and so are the
# top's wires on M6 and M7, which cross the inner six tiles only.
.PHONY: engine-image
engine-image:
	mkdir -p $(FLOW_BUILD)/images
	echo "read_db $(ENGINE_RESULTS)/$(IMAGE_STAGE).odb; write_def $(FLOW_BUILD)/images/sdm_engine_$(IMAGE_STAGE).def" | openroad -no_init -exit
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/layout_image.py $(FLOW_BUILD)/images/sdm_engine_$(IMAGE_STAGE).def \
		$(IMAGE_LEFS),$(TILE_VIEWS)/sdm_tile.lef $(FLOW_BUILD)/images/sdm_engine_$(IMAGE_STAGE).png 1600 330 M1,V1,M2,M6,V6,M7,V7,M8,V8,M9,V9,OUTLINE 1
