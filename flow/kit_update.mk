# Late kit update: the updated kit, the check of a layout after the ECO, and
# the timing of the closed layouts with the update

.PHONY: kit-update check-eco-bank check-eco-top update-timing-bank update-timing-top eco-clocks-top

kit_update_dir := $(BUILD_ROOT)/kit_update
kit_update_timing_dir := $(BUILD_ROOT)/kit_update_timing
kit_update_platform := $(FLOW_HOME)/platforms/asap7
kit_update_inputs := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(kit_update_platform)/lib/NLDM/asap7sc7p5t_$(group)_*VT_*_nldm_*.lib*)) \
  $(kit_update_platform)/setRC.tcl $(kit_update_platform)/rcx_patterns.rules
kit_update_files := $(kit_update_dir)/READY

# The script writes READY last, once every file is written and measured back.
$(kit_update_files): scripts/kit_update.py $(kit_update_inputs)
	@mkdir -p $(@D)
	$(PIN_CPUS) python3 scripts/kit_update.py --kit $(kit_update_platform) --out $(@D) --jobs $(THREADS) | tee $(@D)/kit_update.log

kit-update: $(kit_update_files)

# Banned instances left after the ECO, and macros, pins and die area against
# the closed layout
check-eco-bank check-eco-top: check-eco-%: $(kit_update_files)
	@test -n "$(ECO_DEF)" || { echo "check-eco-$*: ECO_DEF must name the DEF after the ECO"; exit 1; }
	$(PIN_CPUS) python3 scripts/check_eco.py --name $* --eco $(ECO_DEF) \
	  --closed $(or $(CLOSED_DEF),$(BUILD_ROOT)/$*/final.def) --banned $(kit_update_dir)/banned.txt

# Timing of a closed layout, base kit against the update: one run for each
# kit, mode and corner (setup at the slow corner, hold at the fast one).
# The top's banks keep their base abstract.
update_timing_runs := $(foreach kit,base update,$(foreach check,func_slow func_fast shift_slow shift_fast,$(kit)_$(check)))
update_timing_env = LEVEL=$(1) BUILD_DIR=$(kit_update_timing_dir)/$(1)/$(2) THREADS=$(THREADS) \
  BANK_ABSTRACT_DIR=$(abspath $(BUILD_ROOT))/bank/abstract KIT_UPDATE_DIR=$(kit_update_dir) \
  TIMING_ODB=$(BUILD_ROOT)/$(1)/final.odb

# The closed layouts are read only. They enter by checksum, so that make
# never takes their own rules, which would build them again.
define update_timing_rules
$(kit_update_timing_dir)/$(1)/inputs.stamp: FORCE
	$$(call stamp,$(BUILD_ROOT)/$(1)/final.odb $(3),)

$(kit_update_timing_dir)/$(1)/%/result.txt: $(kit_update_timing_dir)/$(1)/inputs.stamp scripts/update_timing.tcl $(kit_update_files) \
  $(flow_common) flow/$(1).tcl $$(wildcard constraints/*_$(2)_*.sdc)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "[$(1)] update timing $$*"
	run=$$*; kit=$$$${run%%_*}; rest=$$$${run#*_}; \
	$$(call update_timing_env,$(1),$$*) TIMING_KIT=$$$$kit TIMING_MODE=$$$${rest%_*} TIMING_CORNER=$$$${rest#*_} \
	  $$(PNR) scripts/update_timing.tcl > $$(@D)/update_timing.log 2>&1 \
	  || { tail -30 $$(@D)/update_timing.log; exit 1; }
	@grep -E "^(base|update) " $$(@D)/update_timing.log

$(kit_update_dir)/timing_$(1).txt: $(foreach run,$(update_timing_runs),$(kit_update_timing_dir)/$(1)/$(run)/result.txt)
	LEVEL=$(1) TIMING_RUNS=$(kit_update_timing_dir)/$(1) TIMING_SUMMARY=$$@ $$(PNR) scripts/update_timing.tcl \
	  > $(kit_update_timing_dir)/$(1)/summary.log 2>&1 || { tail -20 $(kit_update_timing_dir)/$(1)/summary.log; exit 1; }
	@cat $$@

update-timing-$(1): $(kit_update_dir)/timing_$(1).txt
endef

$(eval $(call update_timing_rules,bank,bank))
$(eval $(call update_timing_rules,top,btb,$(BUILD_ROOT)/bank/abstract/teruelo_bank.lef $(foreach corner,SS FF,$(BUILD_ROOT)/bank/abstract/teruelo_bank_$(corner).lib)))

# Clock balance of the top after the ECO, read with the update's views and
# its extraction a corner: the report and bound of clocks-top. The layouts
# are read only, so that make never takes their rules.
eco_clock_dir := $(BUILD_ROOT)/checks_eco/clocks
eco-clocks-top: $(kit_update_files)
	@rm -rf $(eco_clock_dir) && mkdir -p $(eco_clock_dir)
	LEVEL=top BUILD_DIR=$(eco_clock_dir) THREADS=$(CHECK_THREADS) BANK_ABSTRACT_DIR=$(abspath $(BUILD_ROOT))/bank_eco/abstract \
	  CLOCK_KIT_UPDATE_DIR=$(kit_update_dir) CLOCK_ODB=$(BUILD_ROOT)/top_eco/final.odb CLOCK_SPEF=$(BUILD_ROOT)/top_eco/final_@.spef \
	  $(CLOCK_REPORT) > $(eco_clock_dir)/clock_report.log 2>&1 || { tail -30 $(eco_clock_dir)/clock_report.log; exit 1; }
	@grep -E "^clock balance:" $(eco_clock_dir)/reports/clock_balance.txt && grep -q "^clock balance:.*PASS$$" $(eco_clock_dir)/reports/clock_balance.txt
