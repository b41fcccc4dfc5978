ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ENGINE_FLOW := $(ENGINE_ROOT)/flow/bp_engine
ENGINE_WORK := $(ENGINE_ROOT)/build/flow/bp_engine
ENGINE_STAMPS := $(ENGINE_WORK)/stamps
ENGINE_RESULTS := $(ENGINE_WORK)/results/ihp-sg13g2/bp_engine/base
ENGINE_LOGS := $(ENGINE_WORK)/logs/ihp-sg13g2/bp_engine/base
ENGINE_RUNS := $(ENGINE_ROOT)/runs/bp_engine_place
FLOW_HOME ?= /opt/orfs/flow
ENGINE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ENGINE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# rule scripts of both levels
RULES_DIR ?= $(ENGINE_ROOT)/flow/scripts

# the top's own chains are bits 16 to 19 of the scan ports
ENGINE_SCAN_TCL ?= $(RULES_DIR)/scan.tcl

PROJECT_DIR := $(ENGINE_ROOT)
include $(ENGINE_FLOW)/sources.mk

# partition views, copied into the top's work area only when their content changes. the routed
# partition's abstract, timing views and layout once its flow has written them all; until then the
# abstract of the placed partition, with timing views of the placed partition whose clock tree is an
# ideal latency, the planned 2.3 ns at the slow corner and the same buffers' delay at the others.
SLICE_RESULTS ?= $(ENGINE_ROOT)/build/flow/bp_slice/results/ihp-sg13g2/bp_slice/base
SLICE_VIEWS := $(ENGINE_WORK)/slice
SLICE_MAKE = $(MAKE) --no-print-directory -C $(ENGINE_ROOT) -f flow/flow.mk
SLICE_ROUTED := $(addprefix $(SLICE_RESULTS)/,bp_slice.lef bp_slice_slow.lib bp_slice_typ.lib bp_slice_fast.lib 6_final.gds)
ifeq ($(words $(wildcard $(SLICE_ROUTED))),5)
SLICE_STAGE := routed
SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/,bp_slice.lef bp_slice_slow.lib bp_slice_typ.lib bp_slice_fast.lib bp_slice.gds)
else
SLICE_STAGE := placed
SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/,bp_slice.lef bp_slice_slow.lib bp_slice_typ.lib bp_slice_fast.lib)
endif
# make signoff asks for the routed partition, and stops rather than build the top against the placed one
ifneq ($(ENGINE_SLICE_STAGE_NEEDED),)
ifneq ($(ENGINE_SLICE_STAGE_NEEDED),$(SLICE_STAGE))
$(error the top needs the $(ENGINE_SLICE_STAGE_NEEDED) partition's views, and $(SLICE_RESULTS) holds those of the $(SLICE_STAGE) one)
endif
endif
SLICE_LATENCY_slow := 2.3
SLICE_LATENCY_typ := 1.59
SLICE_LATENCY_fast := 1.12
SLICE_CORNER_slow := sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
SLICE_CORNER_typ := sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C
SLICE_CORNER_fast := sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C

# the partition's own make target brings its views up to date first. while its flow runs, SLICE_REFRESH=0
# takes its files as they stand, since a second make in its work area would rebuild the same stages at once.
SLICE_REFRESH ?= 1
SLICE_TARGET = $(if $(filter 1,$(SLICE_REFRESH)),$(SLICE_MAKE),@echo skipped: $(SLICE_MAKE))

# copy a file only when its content differs, so that a rewrite with equal content starts no stage
update = if cmp -s $(1) $(2); then rm -f $(1); else mv $(1) $(2); fi

.PHONY: engine-slice FORCE
FORCE:

ifeq ($(SLICE_STAGE),routed)
engine-slice:
	$(SLICE_TARGET) slice-views
	mkdir -p $(SLICE_VIEWS)
	for name in bp_slice.lef bp_slice_slow.lib bp_slice_typ.lib bp_slice_fast.lib; do \
	  cp $(SLICE_RESULTS)/$$name $(SLICE_VIEWS)/$$name.new && $(call update,$(SLICE_VIEWS)/$$name.new,$(SLICE_VIEWS)/$$name); \
	done
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/bp_slice.gds.new
	$(call update,$(SLICE_VIEWS)/bp_slice.gds.new,$(SLICE_VIEWS)/bp_slice.gds)
else
engine-slice:
	$(SLICE_TARGET) slice-place
	mkdir -p $(SLICE_VIEWS)
	SLICE_VIEW_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_VIEW_OUT=$(SLICE_VIEWS)/bp_slice_place.lef \
	  openroad -no_init -no_splash -exit $(ENGINE_FLOW)/slice_abstract.tcl > $(SLICE_VIEWS)/abstract.log 2>&1 \
	  || { cat $(SLICE_VIEWS)/abstract.log; exit 1; }
	python3 $(RULES_DIR)/abstract_bands.py $(ENGINE_PLATFORM)/lef/sg13g2_tech.lef \
	  $(SLICE_VIEWS)/bp_slice_place.lef $(SLICE_VIEWS)/bp_slice.lef.new
	$(call update,$(SLICE_VIEWS)/bp_slice.lef.new,$(SLICE_VIEWS)/bp_slice.lef)
	for corner in slow typ fast; do \
	  case $$corner in slow) set -- $(SLICE_CORNER_slow) $(SLICE_LATENCY_slow);; \
	    typ) set -- $(SLICE_CORNER_typ) $(SLICE_LATENCY_typ);; fast) set -- $(SLICE_CORNER_fast) $(SLICE_LATENCY_fast);; esac; \
	  SLICE_VIEW_LIBS="$(ENGINE_PLATFORM)/lib/$$1.lib $(ENGINE_SRAM)_$$2.lib" SLICE_VIEW_ODB=$(SLICE_RESULTS)/3_place.odb \
	  SLICE_VIEW_LATENCY=$$3 SLICE_VIEW_CORNER=$$corner SLICE_VIEW_OUT=$(SLICE_VIEWS)/bp_slice_$$corner.lib.new \
	  PLATFORM_DIR=$(ENGINE_PLATFORM) openroad -no_init -no_splash -exit $(ENGINE_FLOW)/slice_views.tcl \
	    > $(SLICE_VIEWS)/views_$$corner.log 2>&1 || { cat $(SLICE_VIEWS)/views_$$corner.log; exit 1; }; \
	  $(call update,$(SLICE_VIEWS)/bp_slice_$$corner.lib.new,$(SLICE_VIEWS)/bp_slice_$$corner.lib); \
	done
endif
	@echo "bp_slice views: $(SLICE_STAGE) partition"

$(SLICE_VIEW_FILES): engine-slice

ENGINE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ENGINE_FLOW)/config.mk WORK_HOME=$(ENGINE_WORK) NUM_CORES=8 \
  SLICE_VIEWS_DIR=$(SLICE_VIEWS) SLICE_STAGE=$(SLICE_STAGE) RULES_DIR=$(RULES_DIR) ENGINE_SCAN_TCL=$(ENGINE_SCAN_TCL) \
  ENGINE_RTL_DIR=$(ENGINE_RTL_DIR) \
  TMPDIR=/tmp

# each stage's inputs by content: the digest is rewritten only when it changes, so a stage reruns only
# when what it reads has changed, whatever the files' dates
ENGINE_CONFIG := $(ENGINE_FLOW)/config.mk $(ENGINE_FLOW)/sources.mk
ENGINE_SYNTH_INPUTS = $(ENGINE_RTL) $(ENGINE_ROOT)/flow/constraints/bp_engine_flow.sdc $(ENGINE_CONFIG) \
  $(filter %.lib,$(SLICE_VIEW_FILES))
ENGINE_FLOORPLAN_INPUTS = $(addprefix $(ENGINE_FLOW)/,die.tcl floorplan.tcl pins.tcl tapcell.tcl pdn.tcl post_pdn.tcl) \
  $(addprefix $(RULES_DIR)/,make_tracks.tcl fastroute.tcl rules_metal5_bands.tcl scan.tcl supply_outline.tcl rail_bridges.tcl) \
  $(SLICE_VIEWS)/bp_slice.lef
ENGINE_PLACE_INPUTS = $(ENGINE_FLOW)/scan_stitch.tcl $(ENGINE_FLOW)/repair.tcl $(ENGINE_FLOW)/pre_io.tcl $(ENGINE_FLOW)/port_buffers.tcl \
  $(ENGINE_SCAN_TCL) $(RULES_DIR)/rules_padding.tcl
ENGINE_CTS_INPUTS = $(addprefix $(ENGINE_FLOW)/,clock_trunk.tcl clock_balance.tcl post_cts.tcl antenna_cells.tcl) \
  $(RULES_DIR)/rules_trunk_ndr.tcl
ENGINE_GRT_INPUTS = $(ENGINE_FLOW)/pre_route.tcl $(ENGINE_FLOW)/post_route.tcl $(ENGINE_FLOW)/antenna_cells.tcl \
  $(ENGINE_FLOW)/clock_balance.tcl $(RULES_DIR)/trunk_route.tcl $(RULES_DIR)/trunk_route_run.tcl
ENGINE_ROUTE_INPUTS = $(ENGINE_CONFIG) $(ENGINE_FLOW)/pre_detail_route.tcl $(ENGINE_FLOW)/post_detail_route.tcl \
  $(RULES_DIR)/trunk_route.tcl
ENGINE_FINISH_INPUTS = $(ENGINE_CONFIG) $(filter %.gds,$(SLICE_VIEW_FILES)) $(ENGINE_FLOW)/eco.tcl $(RULES_DIR)/eco_repair.tcl \
  $(addprefix $(ENGINE_FLOW)/,clock_skew.tcl clock_skew_select.tcl clock_skew_pins.tcl clock_skew_route.tcl) \
  $(RULES_DIR)/eco_extract.tcl $(ENGINE_FLOW)/pre_route.tcl $(RULES_DIR)/trunk_route.tcl

define digest
$(ENGINE_STAMPS)/$(1).sha1: FORCE $(2)
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new
	@$$(call update,$$@.new,$$@)
endef
$(eval $(call digest,synth,$(ENGINE_SYNTH_INPUTS)))
$(eval $(call digest,floorplan,$(ENGINE_FLOORPLAN_INPUTS)))
$(eval $(call digest,place,$(ENGINE_PLACE_INPUTS)))
$(eval $(call digest,cts,$(ENGINE_CTS_INPUTS)))
$(eval $(call digest,grt,$(ENGINE_GRT_INPUTS)))
$(eval $(call digest,route,$(ENGINE_ROUTE_INPUTS)))
$(eval $(call digest,finish,$(ENGINE_FINISH_INPUTS)))

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-grt engine-route engine-finish
.PHONY: engine-report engine-route-report engine-signoff engine-clean

# stages, each restarted on its own from the database of the stage before
$(ENGINE_STAMPS)/synth: $(ENGINE_STAMPS)/synth.sha1
	$(ENGINE_ORFS) clean_synth
	$(ENGINE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(ENGINE_STAMPS)/floorplan: $(ENGINE_STAMPS)/synth $(ENGINE_STAMPS)/floorplan.sha1
	$(ENGINE_ORFS) clean_floorplan
	$(ENGINE_ORFS) do-floorplan
	touch $@

$(ENGINE_STAMPS)/place: $(ENGINE_STAMPS)/floorplan $(ENGINE_STAMPS)/place.sha1
	$(ENGINE_ORFS) clean_place
	$(ENGINE_ORFS) do-place
	touch $@

$(ENGINE_STAMPS)/cts: $(ENGINE_STAMPS)/place $(ENGINE_STAMPS)/cts.sha1
	$(ENGINE_ORFS) clean_cts
	$(ENGINE_ORFS) do-cts
	touch $@

$(ENGINE_STAMPS)/grt: $(ENGINE_STAMPS)/cts $(ENGINE_STAMPS)/grt.sha1
	$(ENGINE_ORFS) clean_route
	$(ENGINE_ORFS) do-grt
	touch $@

$(ENGINE_STAMPS)/route: $(ENGINE_STAMPS)/grt $(ENGINE_STAMPS)/route.sha1
	rm -f $(ENGINE_RESULTS)/5_2_route.odb $(ENGINE_RESULTS)/5_3_fillcell.odb $(ENGINE_RESULTS)/5_route.odb
	$(ENGINE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# repair on the extracted routes in the density fill step (eco.tcl), then the final report and GDS
$(ENGINE_STAMPS)/finish: $(ENGINE_STAMPS)/route $(ENGINE_STAMPS)/finish.sha1
	rm -f $(ENGINE_RESULTS)/bp_engine.lef
	$(ENGINE_ORFS) clean_finish
	$(ENGINE_ORFS) do-finish
	$(ENGINE_ORFS) do-gds
	touch $@

ENGINE_FINAL_RESULTS := $(ENGINE_RESULTS)

engine-synth: $(ENGINE_STAMPS)/synth
engine-floorplan: $(ENGINE_STAMPS)/floorplan
engine-place: $(ENGINE_STAMPS)/place
engine-cts: $(ENGINE_STAMPS)/cts
engine-grt: $(ENGINE_STAMPS)/grt
engine-route: $(ENGINE_STAMPS)/route
engine-finish: $(ENGINE_STAMPS)/finish

# placed timing, utilization, trial global route and layout picture, with excerpts kept under runs/
ENGINE_REPORT := $(ENGINE_WORK)/report
engine-report: $(ENGINE_STAMPS)/place
	mkdir -p $(ENGINE_REPORT) $(ENGINE_RUNS)
	$(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_FLOW)/report.tcl RUN_LOG_NAME_STEM=report_shift ENGINE_MODE=shift \
	  ENGINE_SDC=$(ENGINE_ROOT)/flow/constraints/bp_engine_shift.sdc ENGINE_REPORT=$(ENGINE_REPORT)
	$(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_FLOW)/report.tcl RUN_LOG_NAME_STEM=report_func ENGINE_MODE=func \
	  ENGINE_SDC=$(ENGINE_ROOT)/flow/constraints/bp_engine_func.sdc ENGINE_REPORT=$(ENGINE_REPORT)
	sed -n '/Final congestion report/,/^Total/p' $(ENGINE_WORK)/logs/ihp-sg13g2/bp_engine/base/report_func.log \
	  >> $(ENGINE_REPORT)/congestion.txt
	echo "generated by make -f flow/engine.mk engine-report from the flow's logs" > $(ENGINE_REPORT)/runtime.txt
	python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(ENGINE_WORK)/logs/ihp-sg13g2/bp_engine/base \
	  | tail -n +2 | grep -v '^report' >> $(ENGINE_REPORT)/runtime.txt
	python3 $(ENGINE_FLOW)/layout_picture.py $(ENGINE_REPORT)/shapes.txt $(ENGINE_REPORT)/layout.png
	cp $(ENGINE_REPORT)/layout.png $(ENGINE_REPORT)/timing_*.txt $(ENGINE_REPORT)/paths_setup_func.txt $(ENGINE_REPORT)/paths_setup_grt.txt \
	  $(ENGINE_REPORT)/paths_hold_func.txt $(ENGINE_REPORT)/utilization.txt $(ENGINE_REPORT)/congestion.txt $(ENGINE_REPORT)/checks.txt \
	  $(ENGINE_REPORT)/runtime.txt $(ENGINE_RUNS)/

engine-clean:
	rm -rf $(ENGINE_WORK)/results $(ENGINE_WORK)/logs $(ENGINE_WORK)/reports $(ENGINE_WORK)/objects $(ENGINE_STAMPS)

# routed timing by mode and corner, clock latency, utilization, congestion, router violations, the rule
# report and the layout picture, with short excerpts kept under runs/
ENGINE_ROUTE_REPORT := $(ENGINE_WORK)/report_route
ENGINE_ROUTE_RUNS := $(ENGINE_ROOT)/runs/bp_engine_route
ENGINE_REPORTS := $(ENGINE_WORK)/reports/ihp-sg13g2/bp_engine/base
ENGINE_CORNER_LIBS_slow = $(ENGINE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ENGINE_SRAM)_slow_1p08V_125C.lib \
  $(SLICE_VIEWS)/bp_slice_slow.lib
ENGINE_CORNER_LIBS_fast = $(ENGINE_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ENGINE_SRAM)_fast_1p32V_m55C.lib \
  $(SLICE_VIEWS)/bp_slice_fast.lib
ENGINE_ROUTE_EXCERPTS := timing_func_slow timing_func_fast timing_shift_slow timing_shift_fast \
  paths_func_slow_max paths_func_fast_min paths_shift_fast_min clock_slow clock_fast clock_report_slow clock_report_fast \
  utilization congestion drc rules runtime

# the picture of the whole top from its GDS, the partitions' own layout in it: Activ, GatPoly, Metal1 to Metal5
ENGINE_PYTHON ?= $(or $(PYTHON_EXE),python3)
ENGINE_PICTURE_LAYERS := 1/0,5/0,8/0,10/0,30/0,50/0,67/0
engine-route-report: $(ENGINE_STAMPS)/finish
	mkdir -p $(ENGINE_ROUTE_REPORT) $(ENGINE_ROUTE_RUNS)
	for corner in slow fast; do \
	  for mode in func shift; do \
	    $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_FLOW)/report_route.tcl RUN_LOG_NAME_STEM=report_route_$${mode}_$$corner \
	      ENGINE_MODE=$$mode ENGINE_CORNER=$$corner ENGINE_REPORT_DB=6_final.odb ENGINE_REPORT=$(ENGINE_ROUTE_REPORT) \
	      ENGINE_SDC=$(ENGINE_ROOT)/flow/constraints/bp_engine_$$mode.sdc > /dev/null || exit 1; \
	  done; \
	done
	$(foreach corner,slow fast,CLOCK_CORNER=$(corner) CLOCK_LIBS="$(ENGINE_CORNER_LIBS_$(corner))" \
	  CLOCK_ODB=$(ENGINE_FINAL_RESULTS)/6_final.odb CLOCK_SPEF=$(ENGINE_FINAL_RESULTS)/6_final.spef \
	  CLOCK_SDC=$(ENGINE_ROOT)/flow/constraints/bp_engine_func.sdc CLOCK_MACROS="bp_slice RM_IHPSG13_2P_512x32_c2_bm_bist" \
	  CLOCK_SKEW_MAX=0.35 openroad -no_init -no_splash -exit $(ENGINE_ROOT)/scripts/clock_report.tcl \
	  > $(ENGINE_ROUTE_REPORT)/clock_report_$(corner).txt 2>&1; \
	  echo "exit status $$?" >> $(ENGINE_ROUTE_REPORT)/clock_report_$(corner).txt;)
	RULES_DIR=$(RULES_DIR) RULES_LIBS="$(ENGINE_CORNER_LIBS_slow)" RULES_ODB=$(ENGINE_FINAL_RESULTS)/6_final.odb \
	  RULES_SDC=$(ENGINE_ROOT)/flow/constraints/bp_engine_func.sdc \
	  openroad -no_init -no_splash -exit $(ENGINE_ROOT)/scripts/rules_report.tcl > $(ENGINE_ROUTE_REPORT)/rules.txt 2>&1; \
	  echo "exit status $$?" >> $(ENGINE_ROUTE_REPORT)/rules.txt
	QT_QPA_PLATFORM=offscreen $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_FLOW)/image_route.tcl RUN_LOG_NAME_STEM=image_route \
	  ENGINE_REPORT=$(ENGINE_ROUTE_REPORT) > /dev/null
	sed -n '/Final congestion report/,/^Total/p' $(ENGINE_LOGS)/5_1_grt.log > $(ENGINE_ROUTE_REPORT)/congestion.txt
	{ echo "router violations in 5_route_drc.rpt: $$(grep -c 'violation type' $(ENGINE_REPORTS)/5_route_drc.rpt)"; \
	  grep -E 'Number of violations|DRT-0199' $(ENGINE_LOGS)/5_2_route.log | tail -3; } > $(ENGINE_ROUTE_REPORT)/drc.txt
	cd $(ENGINE_ROOT) && python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(ENGINE_LOGS:$(ENGINE_ROOT)/%=%) \
	  | grep -v '^report\|^image' > $(ENGINE_ROUTE_REPORT)/runtime.txt
	for name in $(ENGINE_ROUTE_EXCERPTS); do \
	  { echo "generated by make -f flow/engine.mk engine-route-report from the routed top"; echo; \
	    cat $(ENGINE_ROUTE_REPORT)/$$name.txt; } > $(ENGINE_ROUTE_RUNS)/$$name.txt || exit 1; \
	done
	cp $(ENGINE_ROUTE_REPORT)/layout.png $(ENGINE_ROUTE_RUNS)/layout.png
	$(ENGINE_PYTHON) $(ENGINE_ROOT)/scripts/gds_picture.py $(ENGINE_FINAL_RESULTS)/6_final.gds $(ENGINE_ROUTE_REPORT)/layout_gds.png \
	  --layers $(ENGINE_PLATFORM)/sg13g2.lyp --show $(ENGINE_PICTURE_LAYERS)
	cp $(ENGINE_ROUTE_REPORT)/layout_gds.png $(ENGINE_ROUTE_RUNS)/layout_gds.png

# the whole sign-off run on the routed top, its summary lines kept under runs/
ENGINE_SIGNOFF_RUNS := $(ENGINE_ROOT)/runs/bp_engine_signoff
engine-signoff: $(ENGINE_STAMPS)/finish
	mkdir -p $(ENGINE_SIGNOFF_RUNS)
	-cd $(ENGINE_ROOT) && signoff run signoff/bp_engine.toml --out build/signoff/bp_engine > $(ENGINE_WORK)/signoff.log 2>&1
	{ echo "generated by make -f flow/engine.mk engine-signoff from signoff run signoff/bp_engine.toml"; echo; \
	  grep -E '^(PASS|FAIL|OPEN|N/A|ERROR|SKIP) |^SIGNOFF ' $(ENGINE_WORK)/signoff.log; } > $(ENGINE_SIGNOFF_RUNS)/summary.txt

# hand-off views of the routed top: a timing view per corner, each in a session of its own, and the
# abstract with the Metal5 bands left open
ENGINE_VIEW_CORNERS := slow typ fast
ENGINE_FINAL_OBJECTS := $(ENGINE_WORK)/objects/ihp-sg13g2/bp_engine/base
.PHONY: engine-views
engine-views: $(ENGINE_STAMPS)/finish
	for corner in $(ENGINE_VIEW_CORNERS); do \
	  $(ENGINE_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(ENGINE_FLOW)/write_views.tcl \
	    RUN_LOG_NAME_STEM=write_views_$$corner ENGINE_VIEW_CORNER=$$corner || exit 1; \
	done
	$(ENGINE_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(ENGINE_FLOW)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=write_abstract
	python3 $(RULES_DIR)/abstract_bands.py $(ENGINE_PLATFORM)/lef/sg13g2_tech.lef \
	  $(ENGINE_FINAL_OBJECTS)/bp_engine_abstract.lef $(ENGINE_FINAL_RESULTS)/bp_engine.lef --clip --open TopMetal1 \
	  --block $(ENGINE_FINAL_OBJECTS)/bp_engine_abstract_blocked.txt
