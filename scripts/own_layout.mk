LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_WORK ?= $(LAYOUT_ROOT)/build/own_layout
LAYOUT_RULES_DIR := $(LAYOUT_ROOT)/flow/scripts
LAYOUT_SCRIPTS := $(LAYOUT_ROOT)/scripts
LAYOUT_CASES := $(LAYOUT_ROOT)/tests/cases/layout
LAYOUT_CONSTRAINTS := $(LAYOUT_ROOT)/flow/constraints
LAYOUT_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
LAYOUT_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
LAYOUT_OPENROAD := openroad -exit -no_init -no_splash
LAYOUT_STA := sta -no_init -exit
LAYOUT_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: rules-slice rules-engine rules-bad rules-bad-trunk clock-slice clock-engine clock-flat clock-bad
.PHONY: outline-slice outline-engine outline-bad flat-timing flat-timing-bad ir-sum ir-sum-bad own-layout-bad
.PHONY: abstract-bad abstract-bad-band abstract-bad-edge abstract-bad-outside

# final databases of both levels, and their sign-off runs
LAYOUT_SLICE_RESULTS := $(LAYOUT_ROOT)/build/flow/bp_slice/results/ihp-sg13g2/bp_slice/base
LAYOUT_ENGINE_RESULTS := $(LAYOUT_ROOT)/build/flow/bp_engine/results/ihp-sg13g2/bp_engine/base
LAYOUT_SLICE_ODB ?= $(LAYOUT_SLICE_RESULTS)/6_final.odb
LAYOUT_ENGINE_ODB ?= $(LAYOUT_ENGINE_RESULTS)/6_final.odb
LAYOUT_SLICE_LEF ?= $(LAYOUT_SLICE_RESULTS)/bp_slice.lef
LAYOUT_ENGINE_LEF ?= $(LAYOUT_ENGINE_RESULTS)/bp_engine.lef
LAYOUT_SLICE_SIGNOFF ?= $(LAYOUT_ROOT)/build/signoff/bp_slice
LAYOUT_ENGINE_SIGNOFF ?= $(LAYOUT_ROOT)/build/signoff/bp_engine
LAYOUT_NETLISTS := $(LAYOUT_SLICE_SIGNOFF)/layout/final.v $(LAYOUT_ENGINE_SIGNOFF)/layout/final.v
LAYOUT_PARTITIONS := u_slice_0 u_slice_1 u_slice_2 u_slice_3

# corners by the Liberty names of the cells, the SRAM and the partition, and by the sign-off's parasitics
LAYOUT_CORNERS := slow typical fast
LAYOUT_MODES := func shift
layout_cell_corner = $(if $(filter slow,$1),slow_1p08V_125C,$(if $(filter typical,$1),typ_1p20V_25C,fast_1p32V_m40C))
layout_sram_corner = $(if $(filter slow,$1),slow_1p08V_125C,$(if $(filter typical,$1),typ_1p20V_25C,fast_1p32V_m55C))
layout_slice_corner = $(if $(filter slow,$1),slow,$(if $(filter typical,$1),typ,fast))
layout_libs = $(LAYOUT_FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(call layout_cell_corner,$1).lib \
  $(LAYOUT_SRAM_LIBS)_$(call layout_sram_corner,$1).lib
layout_spef = $1/parasitics/$(call layout_cell_corner,$2).spef
layout_slice_spef = $(call layout_spef,$(LAYOUT_SLICE_SIGNOFF),$1)
layout_engine_spef = $(call layout_spef,$(LAYOUT_ENGINE_SIGNOFF),$1)
layout_slice_lib = $(LAYOUT_SLICE_RESULTS)/bp_slice_$(call layout_slice_corner,$1).lib
LAYOUT_SLICE_SDC := $(LAYOUT_CONSTRAINTS)/bp_slice_func.sdc
LAYOUT_ENGINE_SDC := $(LAYOUT_CONSTRAINTS)/bp_engine_func.sdc

# a check with its log kept, passing its status on
layout_run = mkdir -p $(dir $2); status=0; $1 > $2 2>&1 || status=$$?; cat $2; exit $$status

layout_comma := ,

# a check on a bad input must end with one of the given codes and write the given line into the given file
layout_expect = mkdir -p $(dir $2); status=0; $1 > $2 2>&1 || status=$$?; cat $2; \
  if echo " $3 " | grep -q " $$status " && grep -q "$4" $5; then \
    echo "$6$(layout_comma) as it must"; \
  else \
    echo "expected: $6. The check ended with $$status"; exit 1; \
  fi

# tool sessions
layout_rules = RULES_DIR=$(LAYOUT_RULES_DIR) RULES_LIBS="$(call layout_libs,slow)" RULES_ODB=$1 RULES_SDC=$2 \
  RULES_LIST=$3 $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/rules_report.tcl
layout_clock_level = CLOCK_CORNER=$1 CLOCK_LIBS="$(call layout_libs,$1) $5" CLOCK_ODB=$2 CLOCK_SPEF=$3 CLOCK_SDC=$4 \
  CLOCK_NETLISTS= CLOCK_PARTITIONS= CLOCK_MACROS="RM_IHPSG13_* bp_slice" $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/clock_report.tcl
layout_clock_flat = CLOCK_CORNER=$1 CLOCK_LIBS="$(call layout_libs,$1)" CLOCK_ODB= CLOCK_NETLISTS="$2" CLOCK_TOP=$3 \
  CLOCK_SPEF=$4 CLOCK_PARTITIONS="$5" CLOCK_PARTITION_SPEF=$6 CLOCK_SDC=$7 CLOCK_MACROS="RM_IHPSG13_*" \
  $(LAYOUT_STA) $(LAYOUT_SCRIPTS)/clock_report.tcl
layout_outline = RULES_DIR=$(LAYOUT_RULES_DIR) OUTLINE_ODB=$1 OUTLINE_LEVEL=$2 OUTLINE_PARTITION=bp_slice \
  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/outline_report.tcl
layout_abstract = RULES_DIR=$(LAYOUT_RULES_DIR) ABSTRACT_ODB=$1 ABSTRACT_LEF=$2 ABSTRACT_LEVEL=$3 ABSTRACT_PARTITION=bp_slice \
  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/abstract_report.tcl
layout_flat = FLAT_CORNER=$1 FLAT_MODE=$2 FLAT_LIBS="$(call layout_libs,$1)" FLAT_NETLISTS="$3" FLAT_TOP=$4 \
  FLAT_SPEF=$5 FLAT_PARTITIONS="$6" FLAT_PARTITION_SPEF=$7 FLAT_SDC=$8 $(LAYOUT_STA) $(LAYOUT_SCRIPTS)/flat_timing.tcl

# rule reports
rules-slice: LAYOUT_COMMAND = $(call layout_rules,$(LAYOUT_SLICE_ODB),$(LAYOUT_SLICE_SDC),$(LAYOUT_WORK)/rules/bp_slice.txt)
rules-slice: LAYOUT_LOG = $(LAYOUT_WORK)/rules/bp_slice.log
rules-engine: LAYOUT_COMMAND = $(call layout_rules,$(LAYOUT_ENGINE_ODB),$(LAYOUT_ENGINE_SDC),$(LAYOUT_WORK)/rules/bp_engine.txt)
rules-engine: LAYOUT_LOG = $(LAYOUT_WORK)/rules/bp_engine.log

# outline reports, and the LEF abstract read back against the database, each in a session of its own
outline-slice: LAYOUT_COMMAND = $(call layout_outline,$(LAYOUT_SLICE_ODB),partition)
outline-slice: LAYOUT_LOG = $(LAYOUT_WORK)/outline/bp_slice.log
outline-slice: LAYOUT_ABSTRACT = $(call layout_abstract,$(LAYOUT_SLICE_ODB),$(LAYOUT_SLICE_LEF),partition)
outline-slice: LAYOUT_ABSTRACT_LOG = $(LAYOUT_WORK)/outline/bp_slice_abstract.log
outline-engine: LAYOUT_COMMAND = $(call layout_outline,$(LAYOUT_ENGINE_ODB),top)
outline-engine: LAYOUT_LOG = $(LAYOUT_WORK)/outline/bp_engine.log
outline-engine: LAYOUT_ABSTRACT = $(call layout_abstract,$(LAYOUT_ENGINE_ODB),$(LAYOUT_ENGINE_LEF),top)
outline-engine: LAYOUT_ABSTRACT_LOG = $(LAYOUT_WORK)/outline/bp_engine_abstract.log

# static IR drop of both levels, added per rail
ir-sum: LAYOUT_COMMAND = python3 $(LAYOUT_SCRIPTS)/ir_sum.py --partition $(LAYOUT_SLICE_SIGNOFF)/report.json \
  --top $(LAYOUT_ENGINE_SIGNOFF)/report.json
ir-sum: LAYOUT_LOG = $(LAYOUT_WORK)/ir_sum.log

rules-slice rules-engine ir-sum:
	@$(call layout_run,$(LAYOUT_COMMAND),$(LAYOUT_LOG))

outline-slice outline-engine:
	@($(call layout_run,$(LAYOUT_COMMAND),$(LAYOUT_LOG))); outline=$$?; \
	($(call layout_run,$(LAYOUT_ABSTRACT),$(LAYOUT_ABSTRACT_LOG))); abstract=$$?; \
	exit $$(( outline > abstract ? outline : abstract ))

# clock reports, each corner in a session of its own
clock-slice-%: LAYOUT_COMMAND = CLOCK_CLOCKS=clk CLOCK_SKEW_MAX=0.25 CLOCK_INSERTION_MAX= CLOCK_INSERTION_SHARE=2.3 \
  $(call layout_clock_level,$*,$(LAYOUT_SLICE_ODB),$(call layout_slice_spef,$*),$(LAYOUT_SLICE_SDC))
clock-slice-%:
	@$(call layout_run,$(LAYOUT_COMMAND),$(LAYOUT_WORK)/clock/bp_slice_$*.log)

clock-engine-%: LAYOUT_COMMAND = CLOCK_CLOCKS="clk axi_clk" CLOCK_SKEW_MAX=0.35 CLOCK_INSERTION_MAX= CLOCK_INSERTION_SHARE= \
  $(call layout_clock_level,$*,$(LAYOUT_ENGINE_ODB),$(call layout_engine_spef,$*),$(LAYOUT_ENGINE_SDC),$(call layout_slice_lib,$*))
clock-engine-%:
	@$(call layout_run,$(LAYOUT_COMMAND),$(LAYOUT_WORK)/clock/bp_engine_$*.log)

clock-flat-%: LAYOUT_COMMAND = CLOCK_CLOCKS="clk axi_clk" CLOCK_SKEW_MAX=0.6 CLOCK_INSERTION_MAX=5.1 CLOCK_INSERTION_SHARE= \
  $(call layout_clock_flat,$*,$(LAYOUT_NETLISTS),bp_engine,$(call layout_engine_spef,$*),$(LAYOUT_PARTITIONS),$(call layout_slice_spef,$*),$(LAYOUT_ENGINE_SDC))
clock-flat-%:
	@$(call layout_run,$(LAYOUT_COMMAND),$(LAYOUT_WORK)/clock/flat_$*.log)

clock-slice clock-engine clock-flat:
	@status=0; for corner in $(LAYOUT_CORNERS); do $(LAYOUT_MAKE) $@-$$corner || status=1; done; exit $$status

# flat timing, each mode and corner in a session of its own
define layout_flat_mode
flat-timing-$1-%: LAYOUT_COMMAND = \
  $$(call layout_flat,$$*,$1,$$(LAYOUT_NETLISTS),bp_engine,$$(call layout_engine_spef,$$*),$$(LAYOUT_PARTITIONS),$$(call layout_slice_spef,$$*),$$(LAYOUT_CONSTRAINTS)/bp_engine_$1.sdc)
flat-timing-$1-%:
	@$$(call layout_run,$$(LAYOUT_COMMAND),$$(LAYOUT_WORK)/flat/$1_$$*.log)
endef
$(foreach mode,$(LAYOUT_MODES),$(eval $(call layout_flat_mode,$(mode))))

flat-timing:
	@status=0; \
	for corner in $(LAYOUT_CORNERS); do \
	  for mode in $(LAYOUT_MODES); do \
	    $(LAYOUT_MAKE) flat-timing-$$mode-$$corner || status=1; \
	  done; \
	done; \
	grep -h "^flat timing\|^ERROR" $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_WORK)/flat/$(mode)_$(corner).log)); \
	exit $$status

# the partition with one padded cell moved against its left neighbour, which must be named
RULES_BAD_SOURCE ?= $(firstword $(wildcard $(LAYOUT_SLICE_ODB)) $(LAYOUT_SLICE_RESULTS)/3_place.odb)
RULES_BAD := $(LAYOUT_WORK)/rules_bad
rules-bad: LAYOUT_COMMAND = $(call layout_rules,$(RULES_BAD)/bp_slice_moved.odb,$(LAYOUT_SLICE_SDC),$(RULES_BAD)/offenders.txt)
rules-bad: LAYOUT_LOG = $(RULES_BAD)/rules.log
rules-bad: LAYOUT_CODES = 1 2
rules-bad: LAYOUT_LINE = ^padding $$(cat $(RULES_BAD)/moved.txt) (
rules-bad: LAYOUT_FILE = $(RULES_BAD)/offenders.txt
rules-bad: LAYOUT_EXPECT = rule report named the moved cell as placed without its padding
rules-bad:
	mkdir -p $(RULES_BAD)
	RULES_DIR=$(LAYOUT_RULES_DIR) RULES_LIBS="$(call layout_libs,slow)" SOURCE_ODB=$(RULES_BAD_SOURCE) \
	  BAD_ODB=$(RULES_BAD)/bp_slice_moved.odb BAD_CELL=$(RULES_BAD)/moved.txt \
	  $(LAYOUT_OPENROAD) $(LAYOUT_CASES)/move_padded_cell.tcl > $(RULES_BAD)/move.log 2>&1 || { cat $(RULES_BAD)/move.log; exit 1; }
	@tail -1 $(RULES_BAD)/move.log
	@$(call layout_expect,$(LAYOUT_COMMAND),$(LAYOUT_LOG),$(LAYOUT_CODES),$(LAYOUT_LINE),$(LAYOUT_FILE),$(LAYOUT_EXPECT))

# the partition with a Metal3 wire added to one trunk net at a via's landing, which must be named
RULES_TRUNK_BAD := $(LAYOUT_WORK)/rules_trunk_bad
rules-bad-trunk: LAYOUT_COMMAND = $(call layout_rules,$(RULES_TRUNK_BAD)/bp_slice_jog.odb,$(LAYOUT_SLICE_SDC),$(RULES_TRUNK_BAD)/offenders.txt)
rules-bad-trunk: LAYOUT_LOG = $(RULES_TRUNK_BAD)/rules.log
rules-bad-trunk: LAYOUT_CODES = 1
rules-bad-trunk: LAYOUT_LINE = ^trunk $$(cat $(RULES_TRUNK_BAD)/net.txt):.*wire on Metal3 .* beyond its via's landing
rules-bad-trunk: LAYOUT_FILE = $(RULES_TRUNK_BAD)/offenders.txt
rules-bad-trunk: LAYOUT_EXPECT = rule report named the trunk net with the Metal3 wire
rules-bad-trunk:
	mkdir -p $(RULES_TRUNK_BAD)
	RULES_DIR=$(LAYOUT_RULES_DIR) RULES_LIBS="$(call layout_libs,slow)" SOURCE_ODB=$(LAYOUT_SLICE_ODB) \
	  BAD_ODB=$(RULES_TRUNK_BAD)/bp_slice_jog.odb BAD_NET=$(RULES_TRUNK_BAD)/net.txt \
	  $(LAYOUT_OPENROAD) $(LAYOUT_CASES)/trunk_jog.tcl > $(RULES_TRUNK_BAD)/jog.log 2>&1 || { cat $(RULES_TRUNK_BAD)/jog.log; exit 1; }
	@tail -1 $(RULES_TRUNK_BAD)/jog.log
	@$(call layout_expect,$(LAYOUT_COMMAND),$(LAYOUT_LOG),$(LAYOUT_CODES),$(LAYOUT_LINE),$(LAYOUT_FILE),$(LAYOUT_EXPECT))

# two partition copies, one clocked ten buffers late, which must fail on skew and on hold
LAYOUT_FLAT_CASE := $(LAYOUT_WORK)/flat_case
LAYOUT_FLAT_NETLISTS := $(LAYOUT_FLAT_CASE)/flat_part.v $(LAYOUT_FLAT_CASE)/flat_top.v
LAYOUT_FLAT_SPEF := $(LAYOUT_FLAT_CASE)/flat_top.spef
LAYOUT_FLAT_PARTITION_SPEF := $(LAYOUT_FLAT_CASE)/flat_part.spef
LAYOUT_FLAT_SDC := $(LAYOUT_CASES)/flat.sdc
clock-bad: LAYOUT_COMMAND = CLOCK_CLOCKS=clk CLOCK_SKEW_MAX=0.6 CLOCK_INSERTION_MAX=5.1 CLOCK_INSERTION_SHARE= \
  $(call layout_clock_flat,slow,$(LAYOUT_FLAT_NETLISTS),flat_top,$(LAYOUT_FLAT_SPEF),u_part_0 u_part_1,$(LAYOUT_FLAT_PARTITION_SPEF),$(LAYOUT_FLAT_SDC))
clock-bad: LAYOUT_LOG = $(LAYOUT_WORK)/clock_bad.log
clock-bad: LAYOUT_CODES = 1
clock-bad: LAYOUT_LINE = ^FAIL  skew
clock-bad: LAYOUT_FILE = $(LAYOUT_LOG)
clock-bad: LAYOUT_EXPECT = clock report rejected the copy clocked late on skew

flat-timing-bad: LAYOUT_COMMAND = \
  $(call layout_flat,slow,func,$(LAYOUT_FLAT_NETLISTS),flat_top,$(LAYOUT_FLAT_SPEF),u_part_0 u_part_1,$(LAYOUT_FLAT_PARTITION_SPEF),$(LAYOUT_FLAT_SDC))
flat-timing-bad: LAYOUT_LOG = $(LAYOUT_WORK)/flat_timing_bad.log
flat-timing-bad: LAYOUT_CODES = 1
flat-timing-bad: LAYOUT_LINE = ^flat timing func slow: FAIL, worst setup [0-9.]* ns, worst hold -
flat-timing-bad: LAYOUT_FILE = $(LAYOUT_LOG)
flat-timing-bad: LAYOUT_EXPECT = flat timing rejected the copy clocked late on hold

$(LAYOUT_FLAT_NETLISTS) $(LAYOUT_FLAT_SPEF) $(LAYOUT_FLAT_PARTITION_SPEF) &: $(LAYOUT_CASES)/flat_case.py
	python3 $< $(LAYOUT_FLAT_CASE)

clock-bad flat-timing-bad: $(LAYOUT_FLAT_NETLISTS) $(LAYOUT_FLAT_SPEF) $(LAYOUT_FLAT_PARTITION_SPEF)
	@$(call layout_expect,$(LAYOUT_COMMAND),$(LAYOUT_LOG),$(LAYOUT_CODES),$(LAYOUT_LINE),$(LAYOUT_FILE),$(LAYOUT_EXPECT))

# the top with the south-west partition one row up, off the band grid, which must fail on its origin
OUTLINE_BAD_SOURCE ?= $(firstword $(wildcard $(LAYOUT_ENGINE_ODB)) $(LAYOUT_ENGINE_RESULTS)/3_place.odb)
OUTLINE_BAD := $(LAYOUT_WORK)/outline_bad
outline-bad: LAYOUT_COMMAND = $(call layout_outline,$(OUTLINE_BAD)/bp_engine_shifted.odb,top)
outline-bad: LAYOUT_LOG = $(OUTLINE_BAD)/outline.log
outline-bad: LAYOUT_CODES = 1
outline-bad: LAYOUT_LINE = ^FAIL  u_slice_2 south, origin
outline-bad: LAYOUT_FILE = $(LAYOUT_LOG)
outline-bad: LAYOUT_EXPECT = outline report rejected the partition off the band grid
outline-bad:
	mkdir -p $(OUTLINE_BAD)
	SOURCE_ODB=$(OUTLINE_BAD_SOURCE) PARTITION=u_slice_2 BAD_ODB=$(OUTLINE_BAD)/bp_engine_shifted.odb \
	  $(LAYOUT_OPENROAD) $(LAYOUT_CASES)/shift_partition.tcl
	@$(call layout_expect,$(LAYOUT_COMMAND),$(LAYOUT_LOG),$(LAYOUT_CODES),$(LAYOUT_LINE),$(LAYOUT_FILE),$(LAYOUT_EXPECT))

# the partition's abstract with a Metal5 obstruction across its third band, which must fail on that band, and
# with its clock pin mirrored onto the west edge, which must fail on that pin, and with the clock pin taken
# across the outline, which must fail on that shape
ABSTRACT_BAD := $(LAYOUT_WORK)/abstract_bad
abstract-bad-band: ABSTRACT_OPTIONS = --tech-lef $(LAYOUT_FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --band 3
abstract-bad-band: LAYOUT_LINE = ^FAIL  [0-9]* Metal5 bands open.* blocked: band 3 (
abstract-bad-band: LAYOUT_EXPECT = abstract report rejected the obstruction across band 3
abstract-bad-edge: ABSTRACT_OPTIONS = --pin clk
abstract-bad-edge: LAYOUT_LINE = ^FAIL  .* signal pins on the east edge.* astray: clk at [0-9. ]* on west edge$$
abstract-bad-edge: LAYOUT_EXPECT = abstract report rejected the clock pin on the west edge
abstract-bad-outside: ABSTRACT_OPTIONS = --pin clk
abstract-bad-outside: LAYOUT_LINE = ^FAIL  every pin and obstruction shape inside the outline, 1 across it: clk at
abstract-bad-outside: LAYOUT_EXPECT = abstract report rejected the clock pin across the outline
abstract-bad-band abstract-bad-edge abstract-bad-outside: LAYOUT_COMMAND = \
  $(call layout_abstract,$(LAYOUT_SLICE_ODB),$(ABSTRACT_BAD)/bp_slice_$(@:abstract-bad-%=%).lef,partition)
abstract-bad-band abstract-bad-edge abstract-bad-outside: LAYOUT_LOG = $(ABSTRACT_BAD)/$(@:abstract-bad-%=%).log
abstract-bad-band abstract-bad-edge abstract-bad-outside: LAYOUT_CODES = 1
abstract-bad-band abstract-bad-edge abstract-bad-outside: LAYOUT_FILE = $(LAYOUT_LOG)

abstract-bad-band abstract-bad-edge abstract-bad-outside: abstract-bad-%:
	mkdir -p $(ABSTRACT_BAD)
	python3 $(LAYOUT_CASES)/bad_abstract.py $* $(LAYOUT_SLICE_LEF) $(ABSTRACT_BAD)/bp_slice_$*.lef $(ABSTRACT_OPTIONS)
	@$(call layout_expect,$(LAYOUT_COMMAND),$(LAYOUT_LOG),$(LAYOUT_CODES),$(LAYOUT_LINE),$(LAYOUT_FILE),$(LAYOUT_EXPECT))

abstract-bad: abstract-bad-band abstract-bad-edge abstract-bad-outside

# reports whose VDD drops add up to 3.1%, which must fail on VDD
ir-sum-bad: LAYOUT_COMMAND = python3 $(LAYOUT_SCRIPTS)/ir_sum.py --partition $(LAYOUT_CASES)/ir/bp_slice.json \
  --top $(LAYOUT_CASES)/ir/bp_engine.json
ir-sum-bad: LAYOUT_LOG = $(LAYOUT_WORK)/ir_sum_bad.log
ir-sum-bad: LAYOUT_CODES = 1
ir-sum-bad: LAYOUT_LINE = ^ir sum: FAIL on VDD$$
ir-sum-bad: LAYOUT_FILE = $(LAYOUT_LOG)
ir-sum-bad: LAYOUT_EXPECT = ir sum rejected the drops of 3.1% on VDD
ir-sum-bad:
	@$(call layout_expect,$(LAYOUT_COMMAND),$(LAYOUT_LOG),$(LAYOUT_CODES),$(LAYOUT_LINE),$(LAYOUT_FILE),$(LAYOUT_EXPECT))

own-layout-bad: rules-bad rules-bad-trunk clock-bad outline-bad abstract-bad flat-timing-bad ir-sum-bad
