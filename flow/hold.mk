# Hold margins from measurement: the endpoints that each hold repair call
# buffered, against their routed hold slack at the fast corner

.PHONY: routed-hold-bank routed-hold-top hold-margin-bank hold-margin-top

hold_calls_bank := cts route
hold_calls_top := cts cts_post route route_post finish
# Sign-off's modes, and the stages' own view with scan_en free, which times
# the scan enables as well
hold_modes := func shift layout

# Guard on top of the measured cover, in ps
HOLD_GUARD ?= 3
# Folder of sign-off runs of the same layouts, one a level (bank, top).
# Where set, sign-off's own hold slack stands for the routed slack, and our
# timer is compared with it.
HOLD_SIGNOFF_ROOT ?=

define hold_rules
$(BUILD_ROOT)/$(1)/reports/routed_hold_%.txt: $(BUILD_ROOT)/$(1)/final.odb scripts/routed_hold.tcl flow/hold_endpoints.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) THREADS=$$(THREADS) HOLD_MODE=$$* $$(PNR) scripts/routed_hold.tcl \
	  > $(BUILD_ROOT)/$(1)/logs/routed_hold_$$*.log 2>&1 || { tail -20 $(BUILD_ROOT)/$(1)/logs/routed_hold_$$*.log; exit 1; }
	@grep "^routed hold" $(BUILD_ROOT)/$(1)/logs/routed_hold_$$*.log

routed-hold-$(1): $(foreach mode,$(hold_modes),$(BUILD_ROOT)/$(1)/reports/routed_hold_$(mode).txt)

hold-margin-$(1): routed-hold-$(1)
	python3 scripts/hold_margin.py --reports $(BUILD_ROOT)/$(1)/reports --calls "$(hold_calls_$(1))" \
	  $(foreach mode,$(hold_modes),--routed $(BUILD_ROOT)/$(1)/reports/routed_hold_$(mode).txt) \
	  $$(if $$(HOLD_SIGNOFF_ROOT),--signoff-run $$(HOLD_SIGNOFF_ROOT)/$(1)) --guard $$(HOLD_GUARD) \
	  --out $(BUILD_ROOT)/$(1)/reports/hold_margin.txt
endef

$(eval $(call hold_rules,bank))
$(eval $(call hold_rules,top))
