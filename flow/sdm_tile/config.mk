export DESIGN_NAME = sdm_tile
export DESIGN_NICKNAME = sdm_tile
export PLATFORM = asap7

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_SCRIPTS := $(abspath $(TILE_FLOW)/..)
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

# SOURCES
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 $(FLOW_SCRIPTS)/design_files.py $(PROJECT_ROOT)/designs/sdm_tile.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sdm_tile_func_v2.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# SRAMS
SRAMS = fakeram7_64x256 fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner serves only the tile's timing view for sign-off of the engine.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# REPORTS
# The stock metrics report stalls for many minutes on the gated clock tree, and the sign-off run reports timing anyway.
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/outline.tcl
export OUTLINE_UTILIZATION = 53
export OUTLINE_ASPECT_RATIO = 1.6
export OUTLINE_CELL_GROWTH = 0.15     # scan about 8%, repair and the clock tree the rest
export OUTLINE_MARGIN = 1.08
# The core that the first synthesis of the frozen RTL gave at 53%. The engine's strip and the tile's
# pins are laid out around it, so it is held while synthesis moves the cell area by a few um2. Its die
# of 21,883 um2 is within 17 um2 of the specification's 21,900, so the core cannot grow.
export OUTLINE_CORE = 115.128 184.41
export FOOTPRINT_TCL = $(TILE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/post_gpl.tcl
# Input port buffers whose loads lie further than this, in um, become the stronger buffer (post_gpl.tcl).
export PORT_LONG_WIRE = 100
export PORT_STRONG_BUFFER = BUFx6f_ASAP7_75t
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 0
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CLOCK_GATE_TREE_CELL = ICGx4_ASAP7_75t_SL
# Without -no_insertion_delay the tree builder delays the whole register tree to its slowest gated
# branch (28 delay buffers, 82 ps). Leaves of 80 um reached 135 ps of clock slew at TT once routed.
# With BUFx12f, BUFx16f and BUFx24 to choose from, the builder put BUFx24 on every level of the 97
# gated trees (946 buffers, 411 um2, 1.9% of the core), and its dummy loads took another 64 um2. BUFx12f
# below a BUFx24 root and no dummy loads keep the latest register within the 260 ps budget
# (run tile_cts_buffers). The root buffer went on every gated tree, and in clean_signoff_twelfth 526
# BUFx24 (230 um2, 1.1% of the core) drove 16 loads or fewer in all but 8 cases, so the roots are
# BUFx12f as well, since the final utilization had reached 55.9%.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
	-buf_list {BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL -dont_use_dummy_load \
	-sink_clustering_size 30 -sink_clustering_max_diameter 50
export SRAM_CLOCK_LEVELS = 2
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_TCL = $(FLOW_SCRIPTS)/sram_clock.tcl
export POST_CTS_CLOCK_TCL = $(TILE_FLOW)/clock_balance.tcl
export GATE_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
# Delay of one GATE_DELAY_BUFFER with its wire at SS in ps, as placed and as routed.
export GATE_DELAY_STEP = 24
export GATE_BALANCE_TOLERANCE = 10
export GATE_FEED_BUFFER = BUFx24_ASAP7_75t_SL
export GATE_FEED_DIRECT = 85
# Leaf slew at SS with M3's resistance, below the 60 ps limit at TT to leave room for route detours.
export LEAF_SLEW = 45
# Sinks and dummy loads further than this from their leaf buffer, in um, go to a copy of it.
export LEAF_REACH = 25
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# The slew repair after the tree gave scan_en 348 BUFx16f (112 um2) across the tile. Buffers of at most
# x8 serve a net that switches at 100 MHz.
export REPAIR_DESIGN_DONT_USE = */BUFx10_* */BUFx12* */BUFx16f_* */BUFx24_*
export SCAN_ARRIVAL_BIN = 20
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
# The hold check already carries the 8 ps uncertainty and the 5% derates, and version 2's min
# budgets agree with the top's. The margin covers the change from global routes to extracted routes,
# which cost 9 ps on the fetch_rsp_data inputs in run tile_signoff_third.
export HOLD_SLACK_MARGIN = 10
# The hold repair may use the kit's hold buffers. With BUFx2 alone, 2,438 hold buffers (178 um2) took
# the tile of clean_signoff_sixteenth to 56.03% at global routing, against 56 at most.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
# In tile_signoff_fourth the 7 pins over the slew limit came out 1.15 to 1.2 times the global route's
# estimate (g_walker[0].u_walker/buffer_data[102]/D: 287 ps estimated, 340 ps routed). In
# clean_signoff_twelfth, with repair 20% under the limit, the 128 um wire from the port buffer of
# noc_in_data[13] to its pin register came out at 351 ps routed, 323.5 ps after the threshold swap,
# so repair aims 30% under the limit.
export SLEW_MARGIN = 30

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/post_grt.tcl
# Nets of at least HEAVY_NET_FANOUT loads whose estimated slew at a load exceeds HEAVY_NET_SLEW ps
# at SS are split (heavy_nets.tcl), so that 1.5 times the estimate stays under the 320 ps limit.
export HEAVY_NET_FANOUT = 32
export HEAVY_NET_SLEW = 200
export HEAVY_NET_BUFFER = BUFx12f_ASAP7_75t
# Hold of the inputs on global routes, in ps over HOLD_SLACK_MARGIN (post_grt.tcl)
export INPUT_HOLD_MARGIN = 10
