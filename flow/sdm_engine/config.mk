export DESIGN_NAME = sdm_engine
export DESIGN_NICKNAME = sdm_engine
export PLATFORM = asap7

ENGINE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_SCRIPTS := $(abspath $(ENGINE_FLOW)/..)
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

# SOURCES
# The tile enters by its views, so its own RTL is left out.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 $(FLOW_SCRIPTS)/design_files.py \
	$(PROJECT_ROOT)/design.json $(PROJECT_ROOT)/designs/sdm_tile.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sdm_engine_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# TILE VIEWS
# Written from the placed tile, one corner a session.
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/sdm_tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/sdm_tile.lef
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/sdm_tile/results/asap7/sdm_tile/base/6_final.gds
export ADDITIONAL_LIBS = $(TILE_VIEWS)/sdm_tile_slow.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/sdm_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/sdm_tile_fast.lib
export LAYER_PARASITICS_FILE = $(ENGINE_FLOW)/parasitics.tcl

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

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(ENGINE_FLOW)/outline.tcl
export STRIP_MARGIN = 12
export STRIP_EDGE = 12
export STRIP_CHANNEL = 12
export STRIP_SHARED = 40
export FOOTPRINT_TCL = $(ENGINE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/post_gpl.tcl
export SCAN_CHAINS = 2
export SCAN_FIRST_PORT = 32
export SCAN_SYNCHRONIZERS = */u_sync/stage_1*
export POST_RESIZE_TCL = $(ENGINE_FLOW)/post_resize.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export PRE_CTS_TCL = $(ENGINE_FLOW)/pre_cts.tcl
export CLOCK_GATE_TREE_CELL = ICGx4_ASAP7_75t_SL
# Leaves of 30 sinks over 80 um ran 125 um along a station and reached 84 ps of slew at sign-off.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL \
	-sink_clustering_size 20 -sink_clustering_max_diameter 40
export POST_CTS_CLOCK_TCL = $(ENGINE_FLOW)/clock_balance.tcl
export MIN_CLK_ROUTING_LAYER = M6
export TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export TRUNK_SPAN = 120
export TRUNK_OFFSET = 4
# Trunk spacing as a multiple of the minimum on M6 and M7, so that no signal takes the next track.
export TRUNK_SPACING = 3
export TAP_BUFFER = BUFx12f_ASAP7_75t_SL
export TAP_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
# Delay of one TAP_DELAY_BUFFER at SS in ps, the step of the clock balance.
export TAP_DELAY_STEP = 22
# Delay buffers ahead of every tile clk pin. Two moved the tile pins by 58 ps at SS and 35 ps at FF
# at clock tree synthesis, and the shared tap then took a delay buffer of its own to stay no earlier
# than the tiles at FF, so the second buffer only added 29 ps of insertion at SS. One leaves the shared
# tap about 27 ps late at SS and 14 ps at FF without delay buffers.
export TILE_PIN_DELAY = 1
# Faster buffers that take the place of delay buffers to trim a tap at FF, fastest first.
export TAP_TRIM_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL \
	BUFx2_ASAP7_75t_SL
# How much later than the tile registers the top's may come at SS, in ps, where they are aligned at FF.
export TAP_LATE = 15
# Delay of one TAP_DELAY_BUFFER at FF in ps.
export TAP_FAST_STEP = 15
# Leaf slew at SS with M3's resistance, below the 60 ps limit at TT to leave room for the detours of
# the routes.
export LEAF_SLEW = 45
export TILE_CLOCK_SLOW = $(TILE_VIEWS)/sdm_tile_clock_slow.txt
export TILE_CLOCK_FAST = $(TILE_VIEWS)/sdm_tile_clock_fast.txt
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SCAN_ARRIVAL_BIN = 20
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export MACRO_EVACUATE = 1
# The hold check already carries the 8 ps uncertainty and the 5% derates, and hold is repaired again
# on global routes, so the margin is small.
export HOLD_SLACK_MARGIN = 5
# scan_en takes scan_in's minimum budget in hold repair after global routing and in the ECO step.
export SCAN_ENABLE_HOLD = 1
# Extra hold of every input but clk and rst_n, in hold repair after global routing and in the ECO step
# (input_hold.tcl). flat_timing_fifth failed by 3.5 ps at FF on scan_in[33], which had +4.9 ps at the
# engine's own sign-off, and clean_signoff_fifth by 4.0 ps on noc5_in_data[70] at u_tile_5, which had
# +5.9 ps, so the offset between the two frames is about 8 to 10 ps.
export INPUT_HOLD_TCL = $(ENGINE_FLOW)/input_hold.tcl
export INPUT_HOLD_MARGIN = 10
# Early derate of the tile's arcs in hold repair after global routing and in the ECO step, in place of
# sign-off's 0.95. The tile's view describes each output by its latest path, and at FF the flat timing
# found the stations' hold on fetch_req_addr 15 ps worse than the view did (flat_timing_fourth: -10 ps
# against +4.6 ps), and the abstract check up to 22 ps on the control outputs, whose arcs are about
# 210 ps at FF. 0.85 takes 21 ps from those arcs, and on the engine of that run it gave -13.5 ps at
# worst on fetch_req_addr at FF and no negative hold slack at SS.
export TILE_EARLY_DERATE = 0.85
# In engine_signoff_fourth the routed slew of the wires across a tile came out 1.15 to 1.74 times the
# global route's estimate (place17971/A: 217 ps estimated, 378 ps routed), so repair aims 45% under the
# limit.
export SLEW_MARGIN = 45

# ROUTING
# The flow's repair after global routing would legalize its buffers over the tiles, so the hook
# repairs instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/post_grt.tcl
