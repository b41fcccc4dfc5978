OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_WORK ?= $(OWN_ROOT)/build/ownsim

.PHONY: scan-shift-slice scan-shift-engine scan-shift-bad xprop xprop-bad xprop-netlist xprop-netlist-bad

# scan shift, on the placed netlists unless other netlists are given
SCAN_SLICE_ODB ?= $(OWN_ROOT)/build/flow/bp_slice/results/ihp-sg13g2/bp_slice/base/3_place.odb
SCAN_ENGINE_ODB ?= $(OWN_ROOT)/build/flow/bp_engine/results/ihp-sg13g2/bp_engine/base/3_place.odb
SCAN_SLICE_NETLIST ?= $(OWN_WORK)/netlist/bp_slice_place.v
SCAN_ENGINE_NETLIST ?= $(OWN_WORK)/netlist/bp_engine_place.v

$(OWN_WORK)/netlist/bp_slice_place.v: $(SCAN_SLICE_ODB)
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ openroad -exit -no_init -no_splash $(OWN_ROOT)/tests/scan/write_netlist.tcl

$(OWN_WORK)/netlist/bp_engine_place.v: $(SCAN_ENGINE_ODB)
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ openroad -exit -no_init -no_splash $(OWN_ROOT)/tests/scan/write_netlist.tcl

scan-shift-slice: $(SCAN_SLICE_NETLIST)
	python3 $(OWN_ROOT)/tests/scan/scan_shift.py --top bp_slice --netlist $(SCAN_SLICE_NETLIST) \
	  --work $(OWN_WORK)/scan_slice

scan-shift-engine: $(SCAN_ENGINE_NETLIST) $(SCAN_SLICE_NETLIST)
	python3 $(OWN_ROOT)/tests/scan/scan_shift.py --top bp_engine --netlist $(SCAN_ENGINE_NETLIST) \
	  --partition $(SCAN_SLICE_NETLIST) --work $(OWN_WORK)/scan_engine

# the partition with the scan input of one flop tied low, which must fail as a chain fault
scan-shift-bad: $(SCAN_SLICE_NETLIST)
	python3 $(OWN_ROOT)/tests/scan/break_chain.py $(SCAN_SLICE_NETLIST) $(OWN_WORK)/scan_bad/bp_slice_broken.v
	@status=0; \
	python3 $(OWN_ROOT)/tests/scan/scan_shift.py --top bp_slice --netlist $(OWN_WORK)/scan_bad/bp_slice_broken.v \
	  --work $(OWN_WORK)/scan_bad || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "scan shift rejected the netlist with a broken chain, as it must"; \
	elif [ $$status -eq 0 ]; then \
	  echo "scan shift passed the netlist with a broken chain"; exit 1; \
	else \
	  echo "scan shift could not run on the netlist with a broken chain"; exit 1; \
	fi

# four-state reset check of the RTL
XPROP_RTL ?= $(OWN_ROOT)/rtl

xprop:
	cd $(OWN_ROOT) && bash tests/xprop/xprop.sh $(XPROP_RTL) $(OWN_WORK)/xprop

# the RTL without the reset of vox_valid, which must fail on vox_valid
xprop-bad:
	cd $(OWN_ROOT) && bash tests/xprop/drop_reset.sh $(XPROP_RTL) $(OWN_WORK)/xprop_bad/rtl
	@cd $(OWN_ROOT); status=0; \
	bash tests/xprop/xprop.sh $(OWN_WORK)/xprop_bad/rtl $(OWN_WORK)/xprop_bad \
	  > $(OWN_WORK)/xprop_bad/check.log 2>&1 || status=$$?; \
	cat $(OWN_WORK)/xprop_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q '^xprop: vox_valid' $(OWN_WORK)/xprop_bad/check.log; then \
	  echo "xprop rejected the RTL without the reset of vox_valid, as it must"; \
	elif [ $$status -eq 0 ]; then \
	  echo "xprop passed the RTL without the reset of vox_valid"; exit 1; \
	elif [ $$status -eq 1 ]; then \
	  echo "xprop failed the RTL without the reset of vox_valid, but not on vox_valid"; exit 1; \
	else \
	  echo "xprop could not run on the RTL without the reset of vox_valid"; exit 1; \
	fi

# four-state reset check of the netlists, the placed ones unless others are given as for scan shift
xprop-netlist: $(SCAN_ENGINE_NETLIST) $(SCAN_SLICE_NETLIST)
	python3 $(OWN_ROOT)/tests/xprop/xprop_netlist.py --netlist $(SCAN_ENGINE_NETLIST) --partition $(SCAN_SLICE_NETLIST) \
	  --rtl $(XPROP_RTL) --work $(OWN_WORK)/xprop_netlist

# the top netlist with the register of vox_valid holding its value in reset, which must fail on vox_valid
xprop-netlist-bad: $(SCAN_ENGINE_NETLIST) $(SCAN_SLICE_NETLIST)
	python3 $(OWN_ROOT)/tests/xprop/break_reset.py $(SCAN_ENGINE_NETLIST) $(OWN_WORK)/xprop_netlist_bad/bp_engine_broken.v
	@status=0; \
	python3 $(OWN_ROOT)/tests/xprop/xprop_netlist.py --netlist $(OWN_WORK)/xprop_netlist_bad/bp_engine_broken.v \
	  --partition $(SCAN_SLICE_NETLIST) --rtl $(XPROP_RTL) --work $(OWN_WORK)/xprop_netlist_bad \
	  > $(OWN_WORK)/xprop_netlist_bad/check.log 2>&1 || status=$$?; \
	cat $(OWN_WORK)/xprop_netlist_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q '^xprop: vox_valid' $(OWN_WORK)/xprop_netlist_bad/check.log; then \
	  echo "xprop rejected the netlist without the reset of vox_valid, as it must"; \
	elif [ $$status -eq 0 ]; then \
	  echo "xprop passed the netlist without the reset of vox_valid"; exit 1; \
	elif [ $$status -eq 1 ]; then \
	  echo "xprop failed the netlist without the reset of vox_valid, but not on vox_valid"; exit 1; \
	else \
	  echo "xprop could not run on the netlist without the reset of vox_valid"; exit 1; \
	fi
