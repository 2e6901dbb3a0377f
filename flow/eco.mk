# ROUTED TILE ECO
# Repairs the routed tile in place of a new route: the routed database is kept as 5_route_pre_eco.odb,
# and the repaired one becomes 5_route.odb with its SDC, from which do-finish continues. Another run
# repairs the result of the one before. ECO_CLEAR_NETS, in the environment, names nets whose wires go
# too, for a pin that the router found without an access point (DRT-1231).
TILE_ECO_HOME ?= $(FLOW_BUILD)/sdm_tile
TILE_ECO_CORES ?= 8
TILE_ECO_RESULTS = $(TILE_ECO_HOME)/results/asap7/sdm_tile/base
TILE_ECO_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(TILE_ECO_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	DESIGN_CONFIG=$(FLOW_SCRIPTS)/sdm_tile/config.mk WORK_HOME=$(TILE_ECO_HOME)
# Clock pins at the slowest corner above this, in ps, get a split leaf (eco_route.tcl).
TILE_ECO_CLOCK_SLEW_LIMIT ?= 60

.PHONY: tile-eco tile-eco-finish
tile-eco:
	cp $(TILE_ECO_RESULTS)/5_route.odb $(TILE_ECO_RESULTS)/5_route_pre_eco.odb
	cp $(TILE_ECO_RESULTS)/5_route.sdc $(TILE_ECO_RESULTS)/5_route_pre_eco.sdc
	rm -f $(TILE_ECO_RESULTS)/5_4_eco.odb $(TILE_ECO_RESULTS)/5_4_eco.sdc
	$(TILE_ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract \
		ECO_INPUT=$(TILE_ECO_RESULTS)/5_route_pre_eco.odb ECO_SPEF=$(TILE_ECO_RESULTS)/5_route_pre_eco.spef
	$(TILE_ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_INPUT=$(TILE_ECO_RESULTS)/5_route_pre_eco.odb ECO_SPEF=$(TILE_ECO_RESULTS)/5_route_pre_eco.spef \
		ECO_OUTPUT=$(TILE_ECO_RESULTS)/5_4_eco.odb ECO_CLOCK_SLEW_LIMIT=$(TILE_ECO_CLOCK_SLEW_LIMIT)
	test -f $(TILE_ECO_RESULTS)/5_4_eco.sdc
	cp $(TILE_ECO_RESULTS)/5_4_eco.odb $(TILE_ECO_RESULTS)/5_route.odb
	cp $(TILE_ECO_RESULTS)/5_4_eco.sdc $(TILE_ECO_RESULTS)/5_route.sdc

# The final steps alone; plain finish would rebuild the tile from synthesis.
tile-eco-finish:
	$(TILE_ECO_ORFS) do-finish

# SLEW LEFT AFTER THE SWAPS
# The slew repair works from estimated wires, and a few routed nets come out about half again as slow
# (a heavy load in tile_port_buffers_strong, a long wire in clean_signoff_fourteenth). Where the
# threshold swaps leave pins over the limit, the routed tile gets the ECO above, without leaf splits,
# and is finished again. Skipped where that ECO is newer than the swaps. It is not part of tile-closed:
# both of its runs in clean_signoff_fifteenth stopped in detailed routing on DRT-1231 at the scan
# input of a register whose net the ECO had not touched.
TILE_SWAP_LOG = $(TILE_ECO_HOME)/logs/asap7/sdm_tile/base/5_5_swap.log
.PHONY: tile-eco-slew
tile-eco-slew:
	over=$$(sed -n 's/^ECO: \([0-9][0-9]*\) pins over their slew limit$$/\1/p' $(TILE_SWAP_LOG) | tail -n 1); \
	if [ -z "$$over" ]; then \
		echo "tile-eco-slew: no slew count in $(TILE_SWAP_LOG)"; exit 1; \
	elif [ "$$over" = 0 ]; then \
		echo "tile: no pin over its slew limit after the threshold swaps"; \
	elif [ $(TILE_ECO_RESULTS)/5_4_eco.odb -nt $(TILE_ECO_RESULTS)/5_5_swaps.csv ] && \
		[ $(TILE_ECO_RESULTS)/6_final.odb -nt $(TILE_ECO_RESULTS)/5_4_eco.odb ]; then \
		echo "tile: the slew ECO is newer than the swaps, not run again"; \
	else \
		echo "tile: $$over pins over their slew limit after the threshold swaps, routed ECO"; \
		$(MAKE) --no-print-directory -f $(FLOW_SCRIPTS)/flow.mk -f $(FLOW_SCRIPTS)/eco.mk FLOW_BUILD=$(FLOW_BUILD) \
			TILE_ECO_CLOCK_SLEW_LIMIT=1000 tile-eco && \
		$(TILE_ECO_ORFS) do-finish do-gds; \
	fi

# ROUTED ENGINE ECO
# The same step on the engine after its threshold swaps, for hold that the flat timing finds short at
# an input port. The engine counts port budgets from its own registers' mean arrival, which lies about
# 10 ps after the mean of all registers at FF (flat_timing_fifth), so hold is repaired to that margin.
# The engine's clock taps are balanced by its own scripts, so no clock leaf is split.
# Its first run stopped in detailed routing on a pin without an access point (DRT-1231) after two
# passes of half an hour each.
ENGINE_ECO_HOLD_MARGIN ?= 10
.PHONY: engine-eco engine-eco-finish
engine-eco:
	cp $(ENGINE_RESULTS)/5_route.odb $(ENGINE_RESULTS)/5_route_pre_eco.odb
	cp $(ENGINE_RESULTS)/5_route.sdc $(ENGINE_RESULTS)/5_route_pre_eco.sdc
	rm -f $(ENGINE_RESULTS)/5_4_eco.odb $(ENGINE_RESULTS)/5_4_eco.sdc
	$(ENGINE_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract \
		ECO_INPUT=$(ENGINE_RESULTS)/5_route_pre_eco.odb ECO_SPEF=$(ENGINE_RESULTS)/5_route_pre_eco.spef
	$(ENGINE_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_INPUT=$(ENGINE_RESULTS)/5_route_pre_eco.odb ECO_SPEF=$(ENGINE_RESULTS)/5_route_pre_eco.spef \
		ECO_OUTPUT=$(ENGINE_RESULTS)/5_4_eco.odb ECO_HOLD_MARGIN=$(ENGINE_ECO_HOLD_MARGIN) ECO_CLOCK_SLEW_LIMIT=1000
	test -f $(ENGINE_RESULTS)/5_4_eco.sdc
	cp $(ENGINE_RESULTS)/5_4_eco.odb $(ENGINE_RESULTS)/5_route.odb
	cp $(ENGINE_RESULTS)/5_4_eco.sdc $(ENGINE_RESULTS)/5_route.sdc

engine-eco-finish:
	$(ENGINE_ORFS) do-finish do-gds

# THRESHOLD SWAPS
# The last misses of a routed level are fixed by giving cells on their paths the twin of another
# threshold voltage, which has the same footprint and pins, so the routes stay as they are. The routed
# database is kept as 5_route_pre_swap.odb, and the flow's final steps then run again on the swapped
# one. The routes are unchanged, so the final SPEF of the first finish serves every later run.
# Targets in ps. The step's own timing came within 1.3 ps of sign-off's on the tile of run 13.
ECO_SETUP_TARGET ?= 5
ECO_HOLD_TARGET ?= 5

# The step runs once for each detailed route. make signoff reaches it twice, once for the tile's own
# sign-off and once through the engine's views, and a second run rewrote the tile's final files while
# the tile's sign-off was reading them (clean_signoff_second). It is skipped where the swap list is
# newer than the routed database and the final database newer than the list.
define level_swap
.PHONY: $(1)-eco-swap
$(1)-eco-swap:
	if [ $(2)/5_5_swaps.csv -nt $(2)/5_3_fillcell.odb ] && [ $(2)/6_final.odb -nt $(2)/5_5_swaps.csv ]; then \
		echo "$(1): threshold swaps are newer than the route, not run again"; \
	else \
		[ $(2)/5_route_pre_swap.odb -nt $(2)/5_3_fillcell.odb ] || cp $(2)/5_route.odb $(2)/5_route_pre_swap.odb; \
		[ $(2)/6_final_pre_swap.spef -nt $(2)/5_3_fillcell.odb ] || cp $(2)/6_final.spef $(2)/6_final_pre_swap.spef; \
		$(3) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_swap \
			ECO_INPUT=$(2)/5_route_pre_swap.odb ECO_SPEF=$(2)/6_final_pre_swap.spef ECO_OUTPUT=$(2)/5_route.odb \
			ECO_SWAPS=$(2)/5_5_swaps.csv ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) && \
		$(3) do-finish do-gds; \
	fi
endef
$(eval $(call level_swap,tile,$(TILE_ECO_RESULTS),$(TILE_ECO_ORFS)))
$(eval $(call level_swap,engine,$(ENGINE_RESULTS),$(ENGINE_ORFS)))
