HANDOFF_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ifndef CHECKS_MK
include $(dir $(HANDOFF_MK))checks.mk
endif

# HAND-OFF
# The views of both levels, built from their final databases only. Every prerequisite is a file, so
# that a missing database stops the target instead of building a level.
HANDOFF ?= $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LEVELS ?= sdm_tile sdm_engine
HANDOFF_THREADS ?= 2
HANDOFF_ROLES = slow typical fast
HANDOFF_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
HANDOFF_ENGINE_ODB ?= $(ENGINE_RESULTS)/6_final.odb
HANDOFF_TILE_GDS ?= $(HANDOFF_TILE_ODB:.odb=.gds)
HANDOFF_ENGINE_GDS ?= $(HANDOFF_ENGINE_ODB:.odb=.gds)
HANDOFF_CONSTRAINTS = sdm_tile_func_v1 sdm_tile_shift_v1 sdm_tile_func_v2 sdm_tile_shift_v2 sdm_engine_func sdm_engine_shift
HANDOFF_ABSTRACT = $(HANDOFF)/sdm_tile/abstract

# Each file of the hand-off with what it was made from.
handoff_tile_files = sdm_tile/sdm_tile.gds=$(HANDOFF_TILE_GDS) sdm_tile/sdm_tile.v=$(HANDOFF_TILE_ODB) \
	$(foreach role,$(HANDOFF_ROLES),sdm_tile/sdm_tile_$(role).spef=$(HANDOFF_TILE_ODB) \
		sdm_tile/abstract/sdm_tile_$(role).lib=$(HANDOFF_TILE_ODB) sdm_tile/abstract/sdm_tile_$(role)_early.lib=$(HANDOFF_TILE_ODB) \
		sdm_tile/abstract/sdm_tile_$(role).sdc=$(HANDOFF_TILE_ODB) \
		sdm_tile/abstract/sdm_tile_clock_$(role).txt=$(HANDOFF_TILE_ODB)) \
	sdm_tile/abstract/sdm_tile.lef=$(HANDOFF_TILE_ODB)
handoff_engine_files = sdm_engine/sdm_engine.gds=$(HANDOFF_ENGINE_GDS) sdm_engine/sdm_engine.v=$(HANDOFF_ENGINE_ODB) \
	$(foreach role,$(HANDOFF_ROLES),sdm_engine/sdm_engine_$(role).spef=$(HANDOFF_ENGINE_ODB))
handoff_constraint_files = $(foreach name,$(filter $(addsuffix _%,$(HANDOFF_LEVELS)),$(HANDOFF_CONSTRAINTS)), \
	constraints/$(name).sdc=$(FLOW_ROOT)/constraints/$(name).sdc)
HANDOFF_SOURCES = $(if $(filter sdm_tile,$(HANDOFF_LEVELS)),$(handoff_tile_files)) \
	$(if $(filter sdm_engine,$(HANDOFF_LEVELS)),$(handoff_engine_files)) $(handoff_constraint_files)
HANDOFF_FILES = $(foreach entry,$(HANDOFF_SOURCES),$(HANDOFF)/$(firstword $(subst =, ,$(entry))))

.PHONY: handoff
handoff: $(HANDOFF)/manifest.csv

# MANIFEST
# Size, checksum and source of every file, the time the source was written, and the checkout. A file
# in the folder that the list does not name fails the target. The record that signoff run --record
# writes into runs/ during make signoff does not make the checkout count as changed.
$(HANDOFF)/manifest.csv: $(HANDOFF_FILES)
	mkdir -p $(HANDOFF_WORK)
	commit=$$(git -C $(FLOW_ROOT) rev-parse --short HEAD) || exit 1; \
	changed=$$(git -C $(FLOW_ROOT) status --porcelain -- . ':!runs/signoff.csv') || exit 1; \
	if [ -n "$$changed" ]; then commit=$$commit-dirty; fi; \
	{ echo "file,bytes,sha256,source,source_written,commit"; \
	for entry in $(HANDOFF_SOURCES); do \
		file=$${entry%%=*}; source=$${entry#*=}; \
		echo "$$file,$$(stat -c %s $(HANDOFF)/$$file),$$(sha256sum $(HANDOFF)/$$file | cut -d ' ' -f 1),$${source#$(FLOW_ROOT)/},$$(date -u -r $$source +%Y-%m-%dT%H:%M:%SZ),$$commit"; \
	done; } > $@.partial
	cd $(HANDOFF) && find . -path ./work -prune -o -type f ! -name 'manifest.csv*' -printf '%P\n' | sort > work/found.txt
	cut -d , -f 1 $@.partial | tail -n +2 | sort | diff - $(HANDOFF_WORK)/found.txt
	mv $@.partial $@
	cat $@

# LAYOUTS
$(HANDOFF)/sdm_tile/sdm_tile.gds: $(HANDOFF_TILE_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sdm_engine/sdm_engine.gds: $(HANDOFF_ENGINE_GDS)
	mkdir -p $(@D)
	cp $< $@

# NETLISTS AND PARASITICS
# One session a file. The platform's extraction rules have one RC corner, so the three SPEFs of a
# level differ only in their headers.
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
handoff_session = openroad -no_init -threads $(HANDOFF_THREADS) -exit $(FLOW_SCRIPTS)/handoff_layout.tcl \
	> $(HANDOFF_WORK)/$(notdir $@).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(notdir $@).log; exit 1; }

$(HANDOFF)/sdm_tile/sdm_tile.v: $(HANDOFF_TILE_ODB)
$(HANDOFF)/sdm_engine/sdm_engine.v: $(HANDOFF_ENGINE_ODB)
$(HANDOFF)/sdm_tile/sdm_tile.v $(HANDOFF)/sdm_engine/sdm_engine.v:
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_NETLIST=$@.partial $(handoff_session)
	mv $@.partial $@

HANDOFF_TILE_SPEFS = $(foreach role,$(HANDOFF_ROLES),$(HANDOFF)/sdm_tile/sdm_tile_$(role).spef)
HANDOFF_ENGINE_SPEFS = $(foreach role,$(HANDOFF_ROLES),$(HANDOFF)/sdm_engine/sdm_engine_$(role).spef)
$(HANDOFF_TILE_SPEFS): $(HANDOFF_TILE_ODB)
$(HANDOFF_ENGINE_SPEFS): $(HANDOFF_ENGINE_ODB)
$(HANDOFF_TILE_SPEFS) $(HANDOFF_ENGINE_SPEFS):
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_CORNER=$(lastword $(subst _, ,$(basename $(@F)))) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
		HANDOFF_SPEF=$@.partial $(handoff_session)
	mv $@.partial $@

# TILE ABSTRACT
# The flow's own view scripts, one corner a session, each with that corner's SPEF. The slow session
# also writes the LEF, and a second session a corner gives the inputs their derated checks.
HANDOFF_TILE_LIBS = $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_ABSTRACT)/sdm_tile_$(role).lib)
$(HANDOFF_TILE_LIBS): $(HANDOFF_ABSTRACT)/sdm_tile_%.lib: $(HANDOFF_TILE_ODB) $(HANDOFF)/sdm_tile/sdm_tile_%.spef
	mkdir -p $(@D) $(HANDOFF_WORK)
	rm -f $@ $(if $(filter slow,$*),$(@D)/sdm_tile.lef)
	$(TILE_ORFS) NUM_CORES=$(HANDOFF_THREADS) WORK_HOME=$(abspath $(HANDOFF_WORK))/orfs run RUN_SCRIPT=$(FLOW_SCRIPTS)/tile_views.tcl \
		RUN_LOG_NAME_STEM=views_$* VIEW_CORNER=$* VIEW_ODB=$(abspath $<) VIEW_SPEF=$(abspath $(word 2,$^)) VIEW_DIR=$(abspath $(@D)) \
		> $(HANDOFF_WORK)/views_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/views_$*.log; exit 1; }
	$(TILE_ORFS) NUM_CORES=$(HANDOFF_THREADS) WORK_HOME=$(abspath $(HANDOFF_WORK))/orfs run RUN_SCRIPT=$(FLOW_SCRIPTS)/tile_view_inputs.tcl \
		RUN_LOG_NAME_STEM=view_inputs_$* VIEW_CORNER=$* VIEW_ODB=$(abspath $<) VIEW_SPEF=$(abspath $(word 2,$^)) VIEW_DIR=$(abspath $(@D)) \
		> $(HANDOFF_WORK)/view_inputs_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/view_inputs_$*.log; exit 1; }
	test -s $@

$(HANDOFF_ABSTRACT)/sdm_tile.lef $(HANDOFF_ABSTRACT)/sdm_tile_slow.sdc $(HANDOFF_ABSTRACT)/sdm_tile_clock_slow.txt \
	$(HANDOFF_ABSTRACT)/sdm_tile_slow_early.lib: $(HANDOFF_ABSTRACT)/sdm_tile_slow.lib
	test -s $@
$(HANDOFF_ABSTRACT)/sdm_tile_typical.sdc $(HANDOFF_ABSTRACT)/sdm_tile_clock_typical.txt \
	$(HANDOFF_ABSTRACT)/sdm_tile_typical_early.lib: $(HANDOFF_ABSTRACT)/sdm_tile_typical.lib
	test -s $@
$(HANDOFF_ABSTRACT)/sdm_tile_fast.sdc $(HANDOFF_ABSTRACT)/sdm_tile_clock_fast.txt \
	$(HANDOFF_ABSTRACT)/sdm_tile_fast_early.lib: $(HANDOFF_ABSTRACT)/sdm_tile_fast.lib
	test -s $@

# CONSTRAINTS
# Both versions of the tile's set. The SDCs source the sign-off's sdc.tcl for their port reference.
$(HANDOFF)/constraints/%.sdc: $(FLOW_ROOT)/constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT CHECK
# The engine's paths into and out of every tile, timed once with the tile's Liberty and once flat
# with its netlist and SPEF, at SS and FF in func. Each corner is two sessions, the abstract view
# first, since the flat one counts port delays from the register that the abstract one chose.
ABSTRACT_BUILD ?= $(CHECKS_BUILD)/abstract_check
ABSTRACT_CORNERS ?= SS FF
ABSTRACT_CORNER ?= SS
ABSTRACT_THREADS ?= 2
abstract_role = $(if $(filter FF,$(1)),fast,slow)
ABSTRACT_LOGS ?= $(ABSTRACT_BUILD)/$(ABSTRACT_CORNER)
ABSTRACT_SDC ?= $(FLOW_ROOT)/constraints/sdm_engine_func.sdc
ABSTRACT_TILE_NETLIST ?= $(HANDOFF)/sdm_tile/sdm_tile.v
ABSTRACT_ENGINE_NETLIST ?= $(HANDOFF)/sdm_engine/sdm_engine.v
ABSTRACT_TILE_SPEF ?= $(HANDOFF)/sdm_tile/sdm_tile_$(call abstract_role,$(ABSTRACT_CORNER)).spef
ABSTRACT_ENGINE_SPEF ?= $(HANDOFF)/sdm_engine/sdm_engine_$(call abstract_role,$(ABSTRACT_CORNER)).spef
ABSTRACT_TILE_LIB ?= $(HANDOFF_ABSTRACT)/sdm_tile_$(call abstract_role,$(ABSTRACT_CORNER)).lib
ABSTRACT_TILE_EARLY_LIB ?= $(HANDOFF_ABSTRACT)/sdm_tile_$(call abstract_role,$(ABSTRACT_CORNER))_early.lib
ABSTRACT_FLAT_SPEF ?= $(ABSTRACT_BUILD)/sdm_engine_flat_$(ABSTRACT_CORNER).spef
abstract_session = CHECK_CORNER=$(ABSTRACT_CORNER) CHECK_THREADS=$(ABSTRACT_THREADS) CHECK_LIBS="$(FLAT_$(ABSTRACT_CORNER)_LIBS)" \
	CHECK_ENGINE_NETLIST=$(ABSTRACT_ENGINE_NETLIST) CHECK_SDC=$(ABSTRACT_SDC) CHECK_REFERENCE=$(ABSTRACT_LOGS)/reference.txt \
	CHECK_SLACKS=$(ABSTRACT_LOGS)/abstract_slacks.csv sta -no_init -exit $(FLOW_SCRIPTS)/abstract_check.tcl

.PHONY: abstract-check abstract-check-corner abstract-check-rejects
abstract-check:
	failed=""; \
	for corner in $(ABSTRACT_CORNERS); do \
		$(MAKE) --no-print-directory -f $(HANDOFF_MK) abstract-check-corner ABSTRACT_CORNER=$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "abstract check failed at:$$failed"; exit 1; fi; echo "abstract check passed at $(ABSTRACT_CORNERS)"

$(ABSTRACT_FLAT_SPEF): $(ABSTRACT_ENGINE_SPEF) $(ABSTRACT_TILE_SPEF) $(FLOW_SCRIPTS)/spef_stitch.py
	mkdir -p $(@D)
	python3 $(FLOW_SCRIPTS)/spef_stitch.py --engine $(ABSTRACT_ENGINE_SPEF) --tile $(ABSTRACT_TILE_SPEF) \
		$(addprefix --instance ,$(FLAT_TILES)) --out $@

# The logs keep the tool's warnings, and the console shows the rest.
abstract-check-corner: $(ABSTRACT_FLAT_SPEF) $(ABSTRACT_TILE_LIB) $(ABSTRACT_TILE_EARLY_LIB) $(ABSTRACT_TILE_NETLIST) \
	$(ABSTRACT_ENGINE_NETLIST)
	mkdir -p $(ABSTRACT_LOGS)
	rm -f $(ABSTRACT_LOGS)/reference.txt $(ABSTRACT_LOGS)/abstract_slacks.csv
	CHECK_VIEW=abstract CHECK_TILE_LIB=$(ABSTRACT_TILE_LIB) CHECK_TILE_EARLY_LIB=$(ABSTRACT_TILE_EARLY_LIB) CHECK_SPEF=$(ABSTRACT_ENGINE_SPEF) $(abstract_session) \
		> $(ABSTRACT_LOGS)/abstract.log 2>&1; \
		status=$$?; grep -v "^Warning" $(ABSTRACT_LOGS)/abstract.log; exit $$status
	CHECK_VIEW=flat CHECK_TILE_NETLIST=$(ABSTRACT_TILE_NETLIST) CHECK_SPEF=$(ABSTRACT_FLAT_SPEF) \
		CHECK_AGAINST=$(ABSTRACT_LOGS)/abstract_slacks.csv CHECK_DIFFERENCES=$(ABSTRACT_LOGS)/differences.csv \
		$(abstract_session) > $(ABSTRACT_LOGS)/flat.log 2>&1; \
		status=$$?; grep -v "^Warning" $(ABSTRACT_LOGS)/flat.log; \
		[ $$status -eq 0 ] && [ "$$(tail -n 1 $(ABSTRACT_LOGS)/flat.log)" = "Abstract check: PASS" ]

# Succeeds only when the check rejects the fast Liberty read at SS.
abstract-check-rejects:
	mkdir -p $(ABSTRACT_BUILD)
	if $(MAKE) --no-print-directory -f $(HANDOFF_MK) abstract-check-corner ABSTRACT_CORNER=SS \
		ABSTRACT_TILE_LIB=$(HANDOFF_ABSTRACT)/sdm_tile_fast.lib \
		ABSTRACT_TILE_EARLY_LIB=$(HANDOFF_ABSTRACT)/sdm_tile_fast_early.lib ABSTRACT_LOGS=$(ABSTRACT_BUILD)/wrong_corner \
		> $(ABSTRACT_BUILD)/wrong_corner.log 2>&1; then \
		cat $(ABSTRACT_BUILD)/wrong_corner.log; echo "the abstract check passed the fast Liberty at SS"; exit 1; fi
	grep -E "^(host|noc|control|scan|reset) .* FAIL$$" $(ABSTRACT_BUILD)/wrong_corner.log
