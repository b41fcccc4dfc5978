export DESIGN_NAME = bp_engine
export DESIGN_NICKNAME = bp_engine
export PLATFORM = ihp-sg13g2

ENGINE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(ENGINE_DIR)/../..)
export ENGINE_DIR
export PROJECT_DIR

# rule scripts common to both levels
export RULES_DIR ?= $(PROJECT_DIR)/flow/scripts
export ENGINE_SCAN_TCL ?= $(RULES_DIR)/scan.tcl

# partition views and row-store macro. the partition has no layout of its own until it is routed.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
export SLICE_VIEWS_DIR ?= $(PROJECT_DIR)/build/flow/bp_engine/slice
export SLICE_STAGE ?= placed
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(SLICE_VIEWS_DIR)/bp_slice.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(SLICE_VIEWS_DIR)/bp_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(SLICE_VIEWS_DIR)/bp_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(SLICE_VIEWS_DIR)/bp_slice_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
ifeq ($(SLICE_STAGE),routed)
export ADDITIONAL_GDS += $(SLICE_VIEWS_DIR)/bp_slice.gds
else
export GDS_ALLOW_EMPTY = bp_slice
endif
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# sg13g2_slgcp_1 is instantiated as the axi clock gate, so it stays usable
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# synthesis
include $(ENGINE_DIR)/sources.mk
export VERILOG_FILES = $(ENGINE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIER_SEPARATOR = /
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/bp_engine_flow.sdc
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(ENGINE_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(ENGINE_DIR)/pins.tcl
export MAKE_TRACKS = $(RULES_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(RULES_DIR)/fastroute.tcl
export TAPCELL_TCL = $(ENGINE_DIR)/tapcell.tcl
export PDN_TCL = $(ENGINE_DIR)/pdn.tcl
export POST_PDN_TCL = $(ENGINE_DIR)/post_pdn.tcl
export MAX_ROUTING_LAYER = Metal5

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RULES_DIR)/rules_padding.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(RULES_DIR)/rules_padding.tcl
export PRE_RESIZE_TCL = $(ENGINE_DIR)/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(RULES_DIR)/rules_padding.tcl
export IO_PLACER_H = Metal3 Metal5
export PRE_IO_PLACEMENT_TCL = $(ENGINE_DIR)/pre_io.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY ?= 0.50
export POST_RESIZE_TCL = $(ENGINE_DIR)/repair.tcl
export GPL_TIMING_DRIVEN ?= 0
export GPL_ROUTABILITY_DRIVEN ?= 1

# timing repair
# the last global route and the antenna diodes after the repair, then extraction, moved hold at a row-store
# address pin by 0.1 ns (+0.101 ns at the repair, -0.004 ns at sign-off in engine-route-7), so repair aims
# 0.15 ns past zero
export HOLD_SLACK_MARGIN ?= 0.15
# sign-off's slow corner at 1.12 times the extracted capacitance read the vox_ready path 0.24 ns slower than
# the flow's own extraction (engine-route-4), so repair aims that far past zero
export SETUP_SLACK_MARGIN ?= 0.2
# sign-off reads the slow corner at 1.12 times the extracted capacitance, and the estimate scatters about
# 20% about the extraction
export CAP_MARGIN = 15
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 100

# clock tree: the trunk from the pin to the partitions and the tree roots is built by hand, the tree
# builder works below the roots, and the whole tree is then delayed to the insertion delay targets
export PRE_CTS_TCL = $(ENGINE_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(ENGINE_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ENGINE_FLOW_SDC = $(SDC_FILE)
export ENGINE_SLICE_CLOCK_LATENCY = 2.0
export ENGINE_SRAM_CLOCK_LEAD = 0.5

# routing
export MIN_ROUTING_LAYER = Metal2
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_DIR)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_DIR)/post_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(ENGINE_DIR)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(ENGINE_DIR)/post_detail_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# repair on the extracted routes, as the last stage. the density fill step's session erases FILL_CELLS.
export POST_DENSITY_FILL_TCL = $(ENGINE_DIR)/eco.tcl
export ECO_FILL_CELLS = $(FILL_CELLS)
