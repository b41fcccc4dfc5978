# functional ECO on the released top: the patched copy of the sources, its synthesis, and the ECO stage on
# the released routed database in a flow variant of its own
ECO_SRC := $(ENGINE_ROOT)/build/eco/src
ECO_PATCHES := $(sort $(wildcard $(ENGINE_ROOT)/eco/*.patch))
ECO_COPIED := rtl tb model tests
ECO_RESULTS := $(ENGINE_WORK)/results/ihp-sg13g2/bp_engine/eco
ECO_LOGS := $(ENGINE_WORK)/logs/ihp-sg13g2/bp_engine/eco
ECO_ORFS = $(ENGINE_ORFS) FLOW_VARIANT=eco ENGINE_RTL_DIR=$(ECO_SRC)/rtl

.PHONY: eco-copy eco-synth

# the released sources with every patch of eco/ applied in name order, rewritten only when the result changes
eco-copy:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cd $(ENGINE_ROOT) && cp -r $(ECO_COPIED) $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --directory=$(ECO_SRC).new -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC).new $(ECO_SRC) > /dev/null; then \
	  rm -rf $(ECO_SRC).new; \
	else \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); \
	fi

$(eval $(call digest,eco_synth,$(ENGINE_SYNTH_INPUTS:$(ENGINE_RTL_DIR)/%=$(ECO_SRC)/rtl/%)))

$(ENGINE_STAMPS)/eco_synth: $(ENGINE_STAMPS)/eco_synth.sha1
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# the partition is released as it stands, so the ECO never starts its flow
eco-synth: eco-copy
	$(MAKE) --no-print-directory -f $(ENGINE_ROOT)/Makefile $(ENGINE_STAMPS)/eco_synth SLICE_REFRESH=0
