SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/engine.mk
include tests/own.mk
include scripts/own_layout.mk
include scripts/views.mk

SIGNOFF ?= signoff
SLICE_PLACED = $(SLICE_RESULTS)/3_place.odb
SLICE_CI_PLACED = $(SLICE_WORK)/results/ihp-sg13g2/bp_slice/ci/3_3_place_gp.odb
ENGINE_SYNTH = $(ENGINE_RESULTS)/1_2_yosys.v

.PHONY: help ci ci-parts ci-function ci-layout bench model-test cases-check ci-signoff ci-mutants ci-mutants-slice
.PHONY: ci-mutants-engine ci-slice-place ci-engine-synth ci-early ci-flow ci-own place signoff-early views signoff release

help:
	@echo "make ci            what CI runs: model, bench, sign-off function checks, flow through global placement, early checks"
	@echo "make bench         the testbench runs, at TILE 24 and 28"
	@echo "make place         both levels through detailed placement, with reports and pictures"
	@echo "make signoff-early signoff --early on the placed partition and the synthesized top"
	@echo "make views         hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF, SDC"
	@echo "make signoff       both levels to GDS, signoff run on each, and the own checks"
	@echo "make release       signoff run --release at both levels on what make signoff built, under runs/release"

# model and test cases
model-test:
	python3 -m unittest discover -s tests -t . -v

cases-check:
	python3 tests/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# testbench
bench:
	sh tb/run.sh

# sign-off function checks
ci-signoff:
	$(SIGNOFF) run signoff/bp_slice.toml --only lock,design,bench,coverage --out build/signoff-ci/bp_slice
	$(SIGNOFF) run signoff/bp_engine.toml --only lock,design,bench,coverage --out build/signoff-ci/bp_engine

ci-mutants: ci-mutants-slice ci-mutants-engine

ci-mutants-slice:
	$(SIGNOFF) run signoff/bp_slice.toml --only mutants --out build/signoff-ci/bp_slice_mutants

ci-mutants-engine:
	$(SIGNOFF) run signoff/bp_engine.toml --only mutants --out build/signoff-ci/bp_engine_mutants

# the partition's two placements, each in a make of its own with one job. the flow's make writes some files
# as side effects of other steps and stops on them when it runs jobs in parallel.
ci-slice-place:
	$(MAKE) --jobs=1 slice-ci-place

ci-engine-synth:
	$(MAKE) --jobs=1 engine-synth

# flow through global placement of the partition, and the floorplan checks on that placement
ci-flow: ci-slice-place
	$(SLICE_CI) run CHECK_ODB=$(SLICE_CI_PLACED) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan
	@if $(SLICE_CI) run CHECK_ODB=$(SLICE_CI_PLACED) DESIGN_CONFIG=$(CURDIR)/tests/cases/bp_slice_mirrored_sram.mk \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad; then \
	  echo "check_floorplan passed settings with mirrored tile memories"; exit 1; \
	else \
	  echo "check_floorplan rejected settings with mirrored tile memories, as it must"; \
	fi

# constraints and taps before routing
ci-early: ci-slice-place ci-engine-synth
	$(SIGNOFF) run signoff/bp_slice.toml --early $(SLICE_CI_PLACED) --out build/signoff-ci/bp_slice_early
	$(SIGNOFF) run signoff/bp_engine.toml --early $(ENGINE_SYNTH) --out build/signoff-ci/bp_engine_early

# own checks: four-state reset, scan shift of the partition placed by CI, each with its bad input
ci-own: ci-slice-place
	$(MAKE) xprop xprop-bad
	$(MAKE) scan-shift-slice scan-shift-bad SCAN_SLICE_ODB=$(SLICE_CI_PLACED) SCAN_SLICE_NETLIST=$(OWN_WORK)/netlist/bp_slice_ci.v

$(OWN_WORK)/netlist/bp_slice_ci.v: $(SLICE_CI_PLACED)
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ openroad -exit -no_init -no_splash tests/scan/write_netlist.tcl

# two lanes side by side, within 15 threads: the function lane up to 7 (two bench builds of three jobs,
# then one sign-off run at a time), the layout lane up to 8 (both placements at the flow's 4 threads, then
# the early checks). sign-off picks its own number of mutant proofs, up to 17 at once at the top, so the
# top's mutants run last and alone.
ci:
	$(MAKE) --jobs=5 --output-sync=target --no-print-directory ci-parts

ci-parts: ci-function ci-layout .WAIT ci-mutants-engine

ci-function: model-test cases-check .WAIT bench .WAIT ci-signoff .WAIT ci-mutants-slice

ci-layout: ci-flow ci-own ci-engine-synth .WAIT ci-early

place: slice-place slice-report slice-image engine-place engine-report

signoff-early: slice-place engine-place
	$(SIGNOFF) run signoff/bp_slice.toml --early $(SLICE_PLACED) --out build/signoff-early/bp_slice
	$(SIGNOFF) run signoff/bp_engine.toml --early $(ENGINE_RESULTS)/3_place.odb --out build/signoff-early/bp_engine

# every level to GDS, the whole sign-off run of each, the hand-off views with the sign-off's parasitics per
# corner, and the own checks of the layouts
# the top is made by a make of its own once the partition is routed: engine.mk picks the partition's views
# (placed or routed) when it is read, and in a fresh checkout that is before the partition's flow has run.
# the partition's make runs once: run again, it merges its GDS anew, whose new date stamp starts the top's
# finish stage again and deletes the top's abstract
signoff:
	$(MAKE) slice-views
	$(MAKE) engine-views ENGINE_SLICE_STAGE_NEEDED=routed SLICE_REFRESH=0
	$(SIGNOFF) run signoff/bp_slice.toml --out build/signoff/bp_slice
	$(MAKE) engine-signoff ENGINE_SLICE_STAGE_NEEDED=routed SLICE_REFRESH=0
	$(MAKE) views VIEWS_FLOW=0
	status=0; \
	$(MAKE) -k rules-slice rules-engine outline-slice outline-engine clock-slice clock-engine clock-flat flat-timing ir-sum \
	  || status=1; \
	$(MAKE) -k scan-shift-slice scan-shift-engine xprop xprop-netlist \
	  SCAN_SLICE_ODB=$(SLICE_RESULTS)/6_final.odb SCAN_ENGINE_ODB=$(ENGINE_FINAL_RESULTS)/6_final.odb \
	  SCAN_SLICE_NETLIST=$(OWN_WORK)/netlist/bp_slice_final.v SCAN_ENGINE_NETLIST=$(OWN_WORK)/netlist/bp_engine_final.v \
	  || status=1; \
	exit $$status

$(OWN_WORK)/netlist/bp_slice_final.v: $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ openroad -exit -no_init -no_splash tests/scan/write_netlist.tcl

$(OWN_WORK)/netlist/bp_engine_final.v: $(ENGINE_FINAL_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ openroad -exit -no_init -no_splash tests/scan/write_netlist.tcl

# the release bars at both levels, side by side, on the databases and views that make signoff built. the verdicts are kept under runs/release whatever they are; make fails if any does not pass.
RELEASE_WORK := build/signoff-release
release:
	mkdir -p $(RELEASE_WORK) runs/release
	status=0; \
	$(SIGNOFF) run signoff/bp_slice.toml --release --out $(RELEASE_WORK)/bp_slice > $(RELEASE_WORK)/bp_slice.log 2>&1 & slice=$$!; \
	$(SIGNOFF) run signoff/bp_engine.toml --release --out $(RELEASE_WORK)/bp_engine > $(RELEASE_WORK)/bp_engine.log 2>&1 & engine=$$!; \
	wait $$slice || status=1; wait $$engine || status=1; \
	for level in bp_slice bp_engine; do \
	  { echo "generated by make release from signoff run signoff/$$level.toml --release at commit $$(git rev-parse --short HEAD)"; echo; \
	    grep -E '^(PASS|FAIL|OPEN|N/A|ERROR|SKIP) |^SIGNOFF ' $(RELEASE_WORK)/$$level.log; } > runs/release/$$level.txt; \
	done; \
	exit $$status
