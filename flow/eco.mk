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

.PHONY: tile-eco tile-eco-finish
tile-eco:
	cp $(TILE_ECO_RESULTS)/5_route.odb $(TILE_ECO_RESULTS)/5_route_pre_eco.odb
	cp $(TILE_ECO_RESULTS)/5_route.sdc $(TILE_ECO_RESULTS)/5_route_pre_eco.sdc
	rm -f $(TILE_ECO_RESULTS)/5_4_eco.odb $(TILE_ECO_RESULTS)/5_4_eco.sdc
	$(TILE_ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract \
		ECO_INPUT=$(TILE_ECO_RESULTS)/5_route_pre_eco.odb ECO_SPEF=$(TILE_ECO_RESULTS)/5_route_pre_eco.spef
	$(TILE_ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_INPUT=$(TILE_ECO_RESULTS)/5_route_pre_eco.odb ECO_SPEF=$(TILE_ECO_RESULTS)/5_route_pre_eco.spef \
		ECO_OUTPUT=$(TILE_ECO_RESULTS)/5_4_eco.odb
	test -f $(TILE_ECO_RESULTS)/5_4_eco.sdc
	cp $(TILE_ECO_RESULTS)/5_4_eco.odb $(TILE_ECO_RESULTS)/5_route.odb
	cp $(TILE_ECO_RESULTS)/5_4_eco.sdc $(TILE_ECO_RESULTS)/5_route.sdc

# The final steps alone; plain finish would rebuild the tile from synthesis.
tile-eco-finish:
	$(TILE_ECO_ORFS) do-finish
