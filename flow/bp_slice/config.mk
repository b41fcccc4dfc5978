export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SLICE_DIR = $(PROJECT_DIR)/flow/bp_slice
export RULES_DIR = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = bp_slice
export DESIGN_NICKNAME = bp_slice
export PLATFORM = ihp-sg13g2

# libraries
export SLICE_SRAM_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_NAME = $(SLICE_SRAM_MASTER)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export CORNERS = slow fast

# synthesis maps against the slow corner
export LIB_FILES = $(SLOW_LIB_FILES)

# the clock gates are instantiated through bp_clock_gate, so sg13g2_slgcp_1 must stay usable.
# override keeps the platform from appending it again.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/bp_engine.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SLICE_SDC = $(PROJECT_DIR)/flow/constraints/bp_slice_flow.sdc
export SDC_FILE = $(SLICE_SDC)
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# the outline is 243 rows of 3.78 um, so the Metal5 bands mirror onto themselves. the core leaves half a row
# at the south and north edges and holds 242 rows, so that no cell's supply rail, grid rail or via crosses the
# outline, and the rows still map onto themselves under MX.
# the width is whole TopMetal1 strap pitches for 50% utilization. At TILE 32 the partition placed
# 415,236 um2 of cells with scan next to 301,300 um2 of SRAM. At TILE 24 synthesis gives 0.879 times
# the standard-cell area of TILE 32, so about 365,000 um2 placed and 385,000 um2 with the clock tree and
# repair: (385,000 + 301,300) / 0.5 / 918.54 = 1,494 um, so 21 pitches of 72.96 um.
export SLICE_STRAP_PITCH = 72.96
export SLICE_WIDTH = 1532.16
export SLICE_HEIGHT = 918.54
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 0 1.89 $(SLICE_WIDTH) 916.65
export MAKE_TRACKS = $(RULES_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(RULES_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macro_place.tcl
export SLICE_SRAM_ORIENT = R0
export SLICE_MACRO_HALO = 12.0
export TAPCELL_TCL = $(SLICE_DIR)/tapcell.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_DIR)/post_pdn.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/pre_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(SLICE_DIR)/io_constraints.tcl
export SLICE_PIN_CORNER_GAP = 5.0
export SLICE_PIN_SPAN = 280.0
export IO_PLACER_H = Metal3
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PRE_GLOBAL_PLACE_TCL = $(SLICE_DIR)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(SLICE_DIR)/pre_place.tcl
export POST_RESIZE_TCL = $(SLICE_DIR)/post_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(SLICE_DIR)/pre_place.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_DIR)/post_detail_place.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree
# the Liberty's fanout limit of 8 binds the tree too, and the tile memories are hung on an earlier tap
# after the tree, so that their read path gains the time that their address path has to spare
export PRE_CTS_TCL = $(SLICE_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(SLICE_DIR)/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
# the registers' mean arrival at the slow corner by the placement's parasitics with clock wires on Metal4,
# which read about 0.05 ns above the routed wires, for the partition's share of 2.3 ns
export SLICE_CLOCK_INSERTION = 2.35
export SLICE_SRAM_CLOCK_LEAD = 0.5
# flat timing reads hold inside the partition a few picoseconds worse than the partition alone, and 0.05 ns
# left 0.011 ns at sign-off
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/post_grt.tcl
export SKIP_ANTENNA_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(SLICE_DIR)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(SLICE_DIR)/post_detail_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# repair on the extracted routes, as the last stage. the density fill step's session erases FILL_CELLS.
export POST_DENSITY_FILL_TCL = $(SLICE_DIR)/eco.tcl
export ECO_FILL_CELLS = $(FILL_CELLS)

# final report
export PRE_FINAL_REPORT_TCL = $(SLICE_DIR)/pre_final.tcl
