VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR := $(VIEWS_ROOT)/build/views
VIEWS_CONSTRAINTS := $(VIEWS_ROOT)/flow/constraints
VIEWS_SCRIPTS := $(VIEWS_ROOT)/scripts
VIEWS_OPENROAD := openroad -exit -no_init -no_splash -threads 1
VIEWS_LEVELS := bp_slice bp_engine
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
views_results = $(VIEWS_ROOT)/build/flow/$1/results/ihp-sg13g2/$1/base

.PHONY: views views-files

# hand-off views of both levels. The flows first bring each level to GDS and write its abstract and timing
# views. VIEWS_FLOW=0 takes the final databases and the flows' views as they stand, so that no flow stage starts.
VIEWS_FLOW ?= 1
views: $(if $(filter 1,$(VIEWS_FLOW)),slice-views engine-views)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-files

# a flow's file is taken only when it was written from the final database or after it
define views_copy
@mkdir -p $(@D)
@if [ $< -ot $(VIEWS_DATABASE) ]; then echo "$< is older than $(VIEWS_DATABASE)"; exit 1; fi
cp $< $@
endef

# the kit's OpenRCX rules hold one corner, the nominal one, which the flows extract with. The sign-off run
# extracts the final database once with those rules and writes each corner's SPEF from that extraction with the
# capacitance unit scaled (1.12 at slow, 0.88 at fast), so the slow and fast files are those of the level's
# sign-off run, and make views must follow it.
VIEWS_SIGNOFF_slow := slow_1p08V_125C
VIEWS_SIGNOFF_fast := fast_1p32V_m40C
# each set of views: its folder, the level's name, its flow results and its sign-off run
define views_level
VIEWS_FILES += $(addprefix $(VIEWS_DIR)/$1/,$2.gds $2.lef $(foreach corner,$(VIEWS_CORNERS),$2_$(corner).lib) \
  $2.v $2_pg.v $2_typ.spef $2_slow.spef $2_fast.spef $(foreach mode,$(VIEWS_MODES),$2_$(mode).sdc))

$(VIEWS_DIR)/$1/%: VIEWS_DATABASE = $3/6_final.odb

$(VIEWS_DIR)/$1/$2.gds: $3/6_final.gds $3/6_final.odb
	$$(views_copy)

$(VIEWS_DIR)/$1/$2.lef: $3/$2.lef $3/6_final.odb
	$$(views_copy)

$(VIEWS_DIR)/$1/$2_%.lib: $3/$2_%.lib $3/6_final.odb
	$$(views_copy)

$(VIEWS_DIR)/$1/$2.v: $3/6_final.v $3/6_final.odb
	$$(views_copy)

$(VIEWS_DIR)/$1/$2_typ.spef: $3/6_final.spef $3/6_final.odb
	$$(views_copy)

$(VIEWS_DIR)/$1/$2_slow.spef $(VIEWS_DIR)/$1/$2_fast.spef: $(VIEWS_DIR)/$1/$2_%.spef: $3/6_final.odb
	@mkdir -p $$(@D)
	@source=$4/parasitics/$$(VIEWS_SIGNOFF_$$*).spef; \
	if [ ! -s $$$$source ] || [ $$$$source -ot $$< ]; then echo "no sign-off extraction of $1 newer than its final database: $$$$source"; exit 1; fi; \
	cp $$$$source $$@

$(VIEWS_DIR)/$1/$2_pg.v: $3/6_final.odb $(VIEWS_SCRIPTS)/views_netlist.tcl
	@mkdir -p $$(@D) $(VIEWS_DIR)/logs
	VIEWS_ODB=$$< VIEWS_NETLIST=$$@.new $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_netlist.tcl \
	  > $(VIEWS_DIR)/logs/$1_pg.log 2>&1 || { cat $(VIEWS_DIR)/logs/$1_pg.log; exit 1; }
	mv $$@.new $$@

$(VIEWS_DIR)/$1/$2_%.sdc: $(VIEWS_CONSTRAINTS)/$2_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level),$(level),$(call views_results,$(level)),$(VIEWS_ROOT)/build/signoff/$(level))))

views-files: $(VIEWS_FILES)
	@echo "views of $(VIEWS_LEVELS) in $(VIEWS_DIR)"

