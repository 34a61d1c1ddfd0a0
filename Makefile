# Teruelo-BTB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD_ROOT ?= build
DESIGNS ?= designs
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/checks.mk

.PHONY: bank FORCE

bank: place-bank gds-bank abstract-bank

# Sources of a level, from its design file
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json 2>/dev/null)

# A stamp holds the checksums of a step's inputs and its settings, and is
# rewritten only when they change, so a step reruns on content alone. Every
# input that the build makes is a prerequisite of the stamp, so that it is
# made before its checksum is taken; a missing input stops the build, since
# a stamp without it would change once it exists and run the step again.
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; echo "$@: an input is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one layout stage: $(1) level, $(2) script, $(3) view of the
# abstract stage
define layout_stage
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	@echo "[$(1)] $(2) $(3)"
	LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) THREADS=$(THREADS) VIEW=$(3) PNR_HOOKS=$(abspath $(PNR_HOOKS)) \
	  $(PNR) flow/$(2).tcl > $(BUILD_ROOT)/$(1)/logs/$(2)$(if $(3),_$(3)).log 2>&1 \
	  || { tail -30 $(BUILD_ROOT)/$(1)/logs/$(2)$(if $(3),_$(3)).log; exit 1; }
endef

flow_common = flow/common.tcl flow/kit.tcl flow/report_timing.tcl $(PNR_HOOKS)

# Module of each hardened level, which names its abstract
bank_module := teruelo_bank

# Stages of one level. Each stage reads the previous checkpoint and writes
# its own .odb and .def.
define level_rules
$(1)_dir := $(BUILD_ROOT)/$(1)
$(1)_sdc ?= $$(wildcard constraints/*_$(1)_*.sdc)
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) gds-$(1) image-$(1) abstract-$(1) clean-$(1)

$$($(1)_dir)/synth.stamp: FORCE
	$$(call stamp,$$(call design_files,$(1)) $(DESIGNS)/$(1).json tools/synth.tcl tools/tools.mk flow/kit.tcl flow/$(1).tcl $$($(1)_sdc),$$(SYNTH_STAMP))

$$($(1)_dir)/synth.v: $$($(1)_dir)/synth.stamp
	@mkdir -p $$($(1)_dir)/logs $$($(1)_dir)/reports
	@echo "[$(1)] synthesis"
	LEVEL=$(1) BUILD_DIR=$$($(1)_dir) THREADS=$$(THREADS) RTL_FILES="$$(call design_files,$(1))" \
	  $$(SYNTH) > $$($(1)_dir)/logs/synth.log 2>&1 \
	  || { tail -30 $$($(1)_dir)/logs/synth.log; exit 1; }

$$($(1)_dir)/floorplan.stamp: FORCE $$($(1)_dir)/synth.v
	$$(call stamp,$$($(1)_dir)/synth.v flow/floorplan.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR_STAMP))

$$($(1)_dir)/floorplan.odb: $$($(1)_dir)/floorplan.stamp $$($(1)_dir)/synth.v
	$$(call layout_stage,$(1),floorplan)

$$($(1)_dir)/pdn.stamp: FORCE $$($(1)_dir)/floorplan.odb
	$$(call stamp,$$($(1)_dir)/floorplan.odb flow/pdn.tcl flow/$(1).tcl $$(flow_common),$$(PNR_STAMP))

$$($(1)_dir)/pdn.odb: $$($(1)_dir)/pdn.stamp $$($(1)_dir)/floorplan.odb
	$$(call layout_stage,$(1),pdn)

$$($(1)_dir)/scan_swap.stamp: FORCE $$($(1)_dir)/pdn.odb
	$$(call stamp,$$($(1)_dir)/pdn.odb flow/scan_swap.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR_STAMP))

$$($(1)_dir)/scan_swap.odb: $$($(1)_dir)/scan_swap.stamp $$($(1)_dir)/pdn.odb
	$$(call layout_stage,$(1),scan_swap)

$$($(1)_dir)/global_place.stamp: FORCE $$($(1)_dir)/scan_swap.odb
	$$(call stamp,$$($(1)_dir)/scan_swap.odb flow/global_place.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR_STAMP))

$$($(1)_dir)/global_place.odb: $$($(1)_dir)/global_place.stamp $$($(1)_dir)/scan_swap.odb
	$$(call layout_stage,$(1),global_place)

$$($(1)_dir)/scan_stitch.stamp: FORCE $$($(1)_dir)/global_place.odb
	$$(call stamp,$$($(1)_dir)/global_place.odb flow/scan_stitch.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR_STAMP))

$$($(1)_dir)/scan_stitch.odb: $$($(1)_dir)/scan_stitch.stamp $$($(1)_dir)/global_place.odb
	$$(call layout_stage,$(1),scan_stitch)

$$($(1)_dir)/place.stamp: FORCE $$($(1)_dir)/scan_stitch.odb
	$$(call stamp,$$($(1)_dir)/scan_stitch.odb flow/place.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR_STAMP))

$$($(1)_dir)/place.odb: $$($(1)_dir)/place.stamp $$($(1)_dir)/scan_stitch.odb
	$$(call layout_stage,$(1),place)

$$($(1)_dir)/cts.stamp: FORCE $$($(1)_dir)/place.odb
	$$(call stamp,$$($(1)_dir)/place.odb flow/cts.tcl flow/scan_order.tcl flow/hold_endpoints.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR_STAMP))

$$($(1)_dir)/cts.odb: $$($(1)_dir)/cts.stamp $$($(1)_dir)/place.odb
	$$(call layout_stage,$(1),cts)

$$($(1)_dir)/route.stamp: FORCE $$($(1)_dir)/cts.odb
	$$(call stamp,$$($(1)_dir)/cts.odb flow/route.tcl flow/hold_endpoints.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR_STAMP))

$$($(1)_dir)/route.odb: $$($(1)_dir)/route.stamp $$($(1)_dir)/cts.odb
	$$(call layout_stage,$(1),route)

$$($(1)_dir)/final.stamp: FORCE $$($(1)_dir)/route.odb
	$$(call stamp,$$($(1)_dir)/route.odb flow/final.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR_STAMP))

# The final stage writes the netlist and parasitics beside its .odb and .def.
$$($(1)_dir)/final.odb: $$($(1)_dir)/final.stamp $$($(1)_dir)/route.odb
	$$(call layout_stage,$(1),final)

# Cells stay instances of the kit's GDS. The fakeram macros have no GDS, so
# they stay empty cells.
$$($(1)_dir)/final.gds: $$($(1)_dir)/final.odb scripts/merge_gds.py flow/kit.tcl
	@echo "[$(1)] GDS"
	$$(GDS_MERGE) --def $$($(1)_dir)/final.def --out $$@ \
	  > $$($(1)_dir)/logs/gds.log 2>&1 || { tail -30 $$($(1)_dir)/logs/gds.log; exit 1; }

$$($(1)_dir)/final.png: $$($(1)_dir)/final.odb scripts/layout_image.tcl
	BUILD_DIR=$$($(1)_dir) IMAGE=$$@ IMAGE_WIDTH=480 $$(LAYOUT_IMAGE) scripts/layout_image.tcl \
	  > $$($(1)_dir)/logs/image.log 2>&1 || { tail -30 $$($(1)_dir)/logs/image.log; exit 1; }

$$($(1)_dir)/abstract.stamp: FORCE $$($(1)_dir)/final.odb
	$$(call stamp,$$($(1)_dir)/final.odb flow/abstract.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR_STAMP))

# The abstract: LEF, and Liberty written in one session for each corner
$$($(1)_dir)/abstract/$$($(1)_module).lef: $$($(1)_dir)/abstract.stamp $$($(1)_dir)/final.odb
	@mkdir -p $$($(1)_dir)/abstract
	$$(call layout_stage,$(1),abstract,lef)

$$($(1)_dir)/abstract/$$($(1)_module)_%.lib: $$($(1)_dir)/abstract.stamp $$($(1)_dir)/final.odb
	@mkdir -p $$($(1)_dir)/abstract
	$$(call layout_stage,$(1),abstract,$$*)

synth-$(1): $$($(1)_dir)/synth.v
floorplan-$(1): $$($(1)_dir)/floorplan.odb
pdn-$(1): $$($(1)_dir)/pdn.odb
scan-$(1): $$($(1)_dir)/scan_stitch.odb
place-$(1): $$($(1)_dir)/place.odb
cts-$(1): $$($(1)_dir)/cts.odb
route-$(1): $$($(1)_dir)/route.odb
final-$(1): $$($(1)_dir)/final.odb
gds-$(1): $$($(1)_dir)/final.gds
image-$(1): $$($(1)_dir)/final.png
abstract-$(1): $$($(1)_dir)/abstract/$$($(1)_module).lef $$(foreach corner,SS TT FF,$$($(1)_dir)/abstract/$$($(1)_module)_$$(corner).lib)
clean-$(1):
	rm -rf $$($(1)_dir)
endef

$(eval $(call level_rules,bank))

-include flow/top.mk
-include flow/kit_update.mk
-include flow/eco.mk
-include flow/gaps.mk
-include flow/handoff.mk
-include flow/hold.mk

# Floorplan and scan check of each level's placed layout, which its
# placement target waits for. The top's check reads the bank's settings for
# the chains through the banks. FLOORPLAN_EDITS may name a script that
# changes the loaded layout first, to see the check fail on a bad input;
# that run checks the placed layout as it stands and keeps its log in the
# checks folder.
FLOORPLAN_EDITS ?=

# $(1) level, $(2) log, $(3) script of edits
define floorplan_check
	LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) THREADS=$(THREADS) CHECK_EDITS=$(3) $(PNR) scripts/check_floorplan.tcl > $(2).new 2>&1 \
	  || { grep -E "^(ok|FAIL) |check_floorplan|Error" $(2).new; exit 1; }
	@grep -E "^(ok|FAIL) |check_floorplan" $(2).new
	@mv $(2).new $(2)
endef

define floorplan_check_rules
.PHONY: check-floorplan-$(1) check-floorplan-edited-$(1)

$(BUILD_ROOT)/$(1)/check_floorplan.log: $(BUILD_ROOT)/$(1)/place.odb scripts/check_floorplan.tcl flow/$(1).tcl flow/bank.tcl signoff/$(1).limits.toml
	@echo "[$(1)] floorplan and scan check"
	$$(call floorplan_check,$(1),$$@)

place-$(1): $(BUILD_ROOT)/$(1)/check_floorplan.log

check-floorplan-$(1): $(BUILD_ROOT)/$(1)/check_floorplan.log
	@grep -E "^(ok|FAIL) |check_floorplan" $$<

check-floorplan-edited-$(1):
	@test -f "$$(FLOORPLAN_EDITS)" || { echo "FLOORPLAN_EDITS names no script"; exit 1; }
	@mkdir -p $$(check_dir)
	$$(call floorplan_check,$(1),$$(check_dir)/check_floorplan_edited_$(1).log,$$(abspath $$(FLOORPLAN_EDITS)))
endef

$(foreach level,bank top,$(eval $(call floorplan_check_rules,$(level))))

FORCE:


# Own checks: scan shift and reset simulation, SLVT share, equivalence.
# The top's files are copied first, since its build folder may be rewritten
# while a check runs.

.PHONY: checks scan-sim-bank scan-sim-top reset-sim slvt-bank slvt-top equivalence-bank equivalence-top flat-timing ir-levels

checks: scan-sim-bank scan-sim-top reset-sim slvt-bank slvt-top equivalence-bank equivalence-top

check_dir := $(BUILD_ROOT)/checks
kit_dir := $(FLOW_HOME)/platforms/asap7
kit_cell_libs = $(addprefix $(kit_dir)/lib/NLDM/asap7sc7p5t_,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
  OA_$(1)_SS_nldm_211120.lib.gz SIMPLE_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib)
kit_macro_libs = $(foreach macro,$(1),$(kit_dir)/lib/NLDM/$(macro).lib)
kit_cell_lefs = $(kit_dir)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(kit_dir)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
design_clocks = $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGNS)/$(1).json)

bank_srams := fakeram_256x128
top_srams := fakeram_256x64 fakeram7_64x256 fakeram7_64x28
slvt_limit := 0.28

# Inputs, which a check of a bad input can replace. The bank's netlist and
# scan report serve the top's scan check as well. CHECK_BANK_DIR and
# CHECK_TOP_DIR name the layouts checked: the closed design's or its ECO's,
# whose scan chains are those of the closed design.
CHECK_BANK_DIR ?= $(BUILD_ROOT)/bank
CHECK_TOP_DIR ?= $(BUILD_ROOT)/top
SCAN_BANK_NETLIST ?= $(CHECK_BANK_DIR)/final.v
SCAN_BANK_REPORT ?= $(BUILD_ROOT)/bank/reports/scan_chains.txt
SCAN_TOP_REPORT ?= $(BUILD_ROOT)/top/reports/scan_chains.txt
EQ_BANK_NETLIST ?= $(CHECK_BANK_DIR)/final.v
SLVT_BANK_DEF ?= $(CHECK_BANK_DIR)/final.def
SLVT_TOP_DEF ?= $(check_dir)/top/layout.def
EQ_TOP_NETLIST ?= $(check_dir)/top/netlist.v
RESET_SIM_REPLACE ?=

cell_models := $(check_dir)/cells/asap7_cells.v

$(cell_models): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(kit_dir)/verilog/stdcell --flavour L --flavour SL --out $@

# Snapshot of the top: its final netlist, or one written from its latest
# layout database, the scan report and the latest DEF
top_snapshot := $(check_dir)/top/snapshot.txt

$(top_snapshot): FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/netlist.v $(@D)/layout.odb $(@D)/layout.def $@
	@if [ -f $(CHECK_TOP_DIR)/final.v ]; then \
	  cp $(CHECK_TOP_DIR)/final.v $(@D)/netlist.v && echo "netlist $(CHECK_TOP_DIR)/final.v" > $@.new; \
	else \
	  for stage in route cts place; do \
	    if [ -f $(CHECK_TOP_DIR)/$$stage.odb ]; then cp $(CHECK_TOP_DIR)/$$stage.odb $(@D)/layout.odb; echo "netlist $(CHECK_TOP_DIR)/$$stage.odb" > $@.new; break; fi; \
	  done; \
	  [ -f $(@D)/layout.odb ] || { echo "no top layout in $(CHECK_TOP_DIR)"; exit 1; }; \
	  $(call write_netlist,$(@D)/layout.odb,$(@D)/netlist.v) > $(@D)/write_netlist.log 2>&1 \
	    || { tail -20 $(@D)/write_netlist.log; exit 1; }; \
	fi
	@for stage in final route cts place; do \
	  if [ -f $(CHECK_TOP_DIR)/$$stage.def ]; then cp $(CHECK_TOP_DIR)/$$stage.def $(@D)/layout.def; echo "def $(CHECK_TOP_DIR)/$$stage.def" >> $@.new; break; fi; \
	done
	@cp $(SCAN_TOP_REPORT) $(@D)/scan_chains.txt
	@mv $@.new $@
	@sed 's/^/[top snapshot] /' $@

# Scan shift simulation. The chain trace gives each chain's polarity from
# the netlist and its length from the scan reports, and fails where the two
# disagree on a length.
scan-sim-bank: $(cell_models)
	@mkdir -p $(check_dir)/bank
	python3 scripts/scan_chains.py --top teruelo_bank --netlist $(SCAN_BANK_NETLIST) \
	  $(addprefix --liberty ,$(call kit_cell_libs,LVT) $(call kit_cell_libs,SLVT) $(call kit_macro_libs,$(bank_srams))) \
	  --report teruelo_bank=$(SCAN_BANK_REPORT) --plusargs $(check_dir)/bank/chains.f
	$(GATE_SIM) $(cell_models) $(addprefix models/,$(addsuffix .sv,$(bank_srams))) $(SCAN_BANK_NETLIST) tb/scan_shift_tb.sv \
	  $(call sim_top,scan_shift_tb) $(call sim_plusargs,$(check_dir)/bank/chains.f) > $(check_dir)/bank/scan_shift.log 2>&1 \
	  || { grep -v "^scan shift: chain" $(check_dir)/bank/scan_shift.log | tail -20; exit 1; }
	@grep -q "^SCAN SHIFT PASS" $(check_dir)/bank/scan_shift.log
	@grep -E "^scan shift|^SCAN SHIFT" $(check_dir)/bank/scan_shift.log

scan-sim-top: $(cell_models) $(top_snapshot)
	python3 scripts/scan_chains.py --top teruelo_btb --netlist $(check_dir)/top/netlist.v --netlist $(SCAN_BANK_NETLIST) \
	  $(addprefix --liberty ,$(call kit_cell_libs,LVT) $(call kit_cell_libs,SLVT) $(call kit_macro_libs,$(bank_srams) $(top_srams))) \
	  --report teruelo_btb=$(check_dir)/top/scan_chains.txt --report teruelo_bank=$(SCAN_BANK_REPORT) \
	  --plusargs $(check_dir)/top/chains.f
	$(GATE_SIM) $(call sim_define,SCAN_TOP) $(cell_models) $(wildcard models/*.sv) $(SCAN_BANK_NETLIST) $(check_dir)/top/netlist.v \
	  tb/scan_shift_tb.sv $(call sim_top,scan_shift_tb) $(call sim_plusargs,$(check_dir)/top/chains.f) > $(check_dir)/top/scan_shift.log 2>&1 \
	  || { grep -v "^scan shift: chain" $(check_dir)/top/scan_shift.log | tail -20; exit 1; }
	@grep -q "^SCAN SHIFT PASS" $(check_dir)/top/scan_shift.log
	@grep -E "^scan shift|^SCAN SHIFT" $(check_dir)/top/scan_shift.log

# Four-state reset simulation of the top's RTL. RESET_SIM_REPLACE names
# files that stand in for the RTL files of the same name.
reset_sim_sources = $(filter-out $(addprefix %/,$(notdir $(RESET_SIM_REPLACE))),$(call design_files,top)) $(RESET_SIM_REPLACE)

reset-sim: $(cell_models)
	@mkdir -p $(check_dir)/reset
	$(RTL_SIM) $(cell_models) $(wildcard models/*.sv) $(reset_sim_sources) tb/reset_xcheck_tb.sv \
	  $(call sim_top,reset_xcheck_tb) > $(check_dir)/reset/reset_xcheck.log 2>&1 \
	  || { tail -20 $(check_dir)/reset/reset_xcheck.log; exit 1; }
	@grep -q "^RESET XCHECK PASS" $(check_dir)/reset/reset_xcheck.log
	@grep -E "^reset:|^RESET XCHECK" $(check_dir)/reset/reset_xcheck.log

# SLVT share of the standard cells
slvt-bank:
	python3 scripts/slvt_share.py --name bank --def $(SLVT_BANK_DEF) $(addprefix --lef ,$(kit_cell_lefs)) --limit $(slvt_limit)

slvt-top: $(top_snapshot)
	python3 scripts/slvt_share.py --name top --def $(SLVT_TOP_DEF) $(addprefix --lef ,$(kit_cell_lefs)) \
	  --block teruelo_bank=$(CHECK_BANK_DIR)/final.def --limit $(slvt_limit)

# Equivalence of each level's last netlist with its RTL
eq_settings = $(call design_files,$(1)) $(DESIGNS)/$(1).json tools/synth.tcl $(EQ_STAGES_SCRIPT) tools/checks.mk \
  flow/kit.tcl flow/$(1).tcl $(wildcard constraints/*.sdc)

$(check_dir)/eq_bank/synth.stamp: FORCE
	$(call stamp,$(call eq_settings,bank),$(SYNTH_TOOL))

$(check_dir)/eq_top/synth.stamp: FORCE
	$(call stamp,$(call eq_settings,top) $(wildcard $(BUILD_ROOT)/bank/abstract/*),$(SYNTH_TOOL))

$(check_dir)/eq_%/synth/synth.v: $(check_dir)/eq_%/synth.stamp
	@rm -rf $(@D) && mkdir -p $(@D)/reports
	@echo "[$*] synthesis with stages"
	$(call eq_stages,$*,$(@D),$(call design_files,$*)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

equivalence-bank: $(check_dir)/eq_bank/synth/synth.v
	$(call eq_run,$(check_dir)/eq_bank,teruelo_bank,$(call kit_cell_libs,LVT) $(call kit_macro_libs,$(bank_srams)),\
	  $(call kit_cell_libs,LVT) $(call kit_cell_libs,SLVT) $(call kit_macro_libs,$(bank_srams)),,$(call design_clocks,bank),\
	  $(EQ_BANK_NETLIST),$(call design_files,bank))

equivalence-top: $(check_dir)/eq_top/synth/synth.v $(top_snapshot)
	$(call eq_run,$(check_dir)/eq_top,teruelo_btb,$(call kit_cell_libs,LVT) $(call kit_macro_libs,$(top_srams)),\
	  $(call kit_cell_libs,LVT) $(call kit_cell_libs,SLVT) $(call kit_macro_libs,$(top_srams)),teruelo_bank,$(call design_clocks,top),\
	  $(EQ_TOP_NETLIST),$(call design_files,top))

# Flat timing of the top with the banks' own netlists and parasitics, in
# both modes at the slow and the fast corner. All four runs are made before
# the target fails on any of them.
FLAT_TOP_NETLIST ?= $(BUILD_ROOT)/top/final.v
FLAT_TOP_SPEF ?= $(BUILD_ROOT)/top/final.spef
FLAT_BANK_NETLIST ?= $(BUILD_ROOT)/bank/final.v
FLAT_BANK_SPEF ?= $(BUILD_ROOT)/bank/final.spef
FLAT_FUNC_SDC ?= constraints/teruelo_btb_func.sdc
FLAT_SHIFT_SDC ?= constraints/teruelo_btb_shift.sdc
# the late kit update's views, for the layouts after the ECO
FLAT_KIT_UPDATE_DIR ?=

flat_runs := func_slow func_fast shift_slow shift_fast

flat-timing:
	@failed=0; for run in $(flat_runs); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  sdc=$(FLAT_FUNC_SDC); [ $$mode = func ] || sdc=$(FLAT_SHIFT_SDC); \
	  rm -rf $(check_dir)/flat/$$run && mkdir -p $(check_dir)/flat/$$run; \
	  LEVEL=top BUILD_DIR=$(check_dir)/flat/$$run BANK_ABSTRACT_DIR=$(abspath $(BUILD_ROOT))/bank/abstract THREADS=$(CHECK_THREADS) KIT_UPDATE_DIR=$(FLAT_KIT_UPDATE_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$$sdc \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
	    $(FLAT_STA) > $(check_dir)/flat/$$run/flat_timing.log 2>&1 || failed=1; \
	  grep -E "^(FLAT|flat timing:)" $(check_dir)/flat/$$run/flat_timing.log; \
	done; exit $$failed

# Static IR drop of the top at each bank's pins plus the bank's own drop,
# per rail, against the specification's share for both levels together
IR_TOP_RUN ?= $(BUILD_ROOT)/signoff/top
IR_BANK_RUN ?= $(BUILD_ROOT)/signoff/bank
IR_TOP_DEF ?= $(BUILD_ROOT)/top/final.def
IR_BANK_LEF ?= $(BUILD_ROOT)/bank/abstract/teruelo_bank.lef

ir-levels:
	python3 scripts/ir_levels.py --top-run $(IR_TOP_RUN) --bank-run $(IR_BANK_RUN) --def $(IR_TOP_DEF) --lef $(IR_BANK_LEF) \
	  --limit-pct 3.0 --volts 0.7

# Quick static drop of the top's layout, with the cells' power from the
# last sign-off workload run and the SRAMs and banks as sign-off loads them.
# It serves to compare grids; sign-off's drop decides.
QIR_ODB ?= $(BUILD_ROOT)/top/final.odb
QIR_POWER ?= $(BUILD_ROOT)/signoff/top/power/instances.tsv
QIR_BUMPS ?= $(BUILD_ROOT)/top/reports/bumps.txt
QIR_GRID ?=
qir_dir := $(BUILD_ROOT)/quick_ir

.PHONY: quick-ir
quick-ir:
	@rm -rf $(qir_dir) && mkdir -p $(qir_dir)
	loads="$$(python3 scripts/quick_ir_report.py --loads --bank-run $(BUILD_ROOT)/signoff/bank)" || exit 1; \
	LEVEL=top BUILD_DIR=$(qir_dir) BANK_ABSTRACT_DIR=$(abspath $(BUILD_ROOT))/bank/abstract THREADS=$(THREADS) \
	  QIR_ODB=$(QIR_ODB) QIR_OUT=$(qir_dir) QIR_POWER=$(QIR_POWER) QIR_BUMPS=$(QIR_BUMPS) QIR_GRID=$(QIR_GRID) QIR_MACRO_MW="$$loads" \
	  $(PNR) scripts/quick_ir.tcl > $(qir_dir)/quick_ir.log 2>&1 || { tail -20 $(qir_dir)/quick_ir.log; exit 1; }
	@grep "^quick ir" $(qir_dir)/quick_ir.log
	python3 scripts/quick_ir_report.py --out $(qir_dir)

# C4 bump points of the top's power grid, written into its sign-off
# configuration
.PHONY: power-sources check-power-sources signoff

power-sources: $(BUILD_ROOT)/top/pdn.odb
	python3 scripts/power_sources.py --bumps $(BUILD_ROOT)/top/reports/bumps.txt --config signoff/top.toml
	python3 scripts/power_sources.py --bumps $(BUILD_ROOT)/top/reports/bumps.txt --config signoff/top_eco.toml

check-power-sources: $(BUILD_ROOT)/top/pdn.odb
	python3 scripts/power_sources.py --bumps $(BUILD_ROOT)/top/reports/bumps.txt --config signoff/top.toml --check
	python3 scripts/power_sources.py --bumps $(BUILD_ROOT)/top/reports/bumps.txt --config signoff/top_eco.toml --check

# Sign-off of the closed design and of its ECO at both levels: every layout
# built, the sign-off command on each configuration, the bank ahead of the
# top, and our own checks on both designs. Every step runs, and the target
# fails if any of them failed. A sign-off run takes its own cores beside the
# layout runs that do not feed it, one sign-off at a time: the bank's while
# the top and the bank's ECO are built, the bank ECO's while the top's ECO
# is built, and the top ECO's beside our checks on the closed design.
# SIGNOFF_MODE is --record while working (the runs renew runs/signoff.csv)
# and --release for a release, which compares the figures with that file and
# allows nothing open.
SIGNOFF_CPUS ?= 8-14
SIGNOFF_JOBS ?= 7
SIGNOFF_MODE ?= --record
signoff_configs := bank top bank_eco top_eco
signoff_steps := check-floorplan-top check-power-sources checks flat-timing clocks-top ir-levels check-gaps-top
eco_signoff_steps := check-frozen-except checks check-gaps-top flat-timing
eco_check_vars = CHECK_BANK_DIR=$(BUILD_ROOT)/bank_eco CHECK_TOP_DIR=$(BUILD_ROOT)/top_eco check_dir=$(BUILD_ROOT)/checks_eco \
  IR_TOP_RUN=$(BUILD_ROOT)/signoff/top_eco IR_BANK_RUN=$(BUILD_ROOT)/signoff/bank_eco IR_TOP_DEF=$(BUILD_ROOT)/top_eco/final.def \
  IR_BANK_LEF=$(BUILD_ROOT)/bank_eco/abstract/teruelo_bank.lef GAPS_TOP_DEF=$(BUILD_ROOT)/top_eco/final.def \
  FLAT_KIT_UPDATE_DIR=$(BUILD_ROOT)/kit_update FLAT_TOP_NETLIST=$(BUILD_ROOT)/top_eco/final.v \
  FLAT_TOP_SPEF=$(BUILD_ROOT)/top_eco/final_@.spef FLAT_BANK_NETLIST=$(BUILD_ROOT)/bank_eco/final.v \
  FLAT_BANK_SPEF=$(BUILD_ROOT)/bank_eco/final_@.spef

signoff:
	@case "$(SIGNOFF_MODE)" in --record|--release) ;; *) echo "SIGNOFF_MODE must be --record or --release"; exit 1;; esac
	@mkdir -p $(BUILD_ROOT)/signoff
	@failed=""; \
	start() { echo "[signoff] $$1"; taskset -c $(SIGNOFF_CPUS) signoff run signoff/$$1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) \
	  > $(BUILD_ROOT)/signoff/$$1.log 2>&1 & run=$$!; }; \
	finish() { wait $$run; grep -E "^(FAIL|SIGNOFF)" $(BUILD_ROOT)/signoff/$$1.log; \
	  grep -q "^SIGNOFF PASS" $(BUILD_ROOT)/signoff/$$1.log || failed="$$failed signoff-$$1"; }; \
	build() { $(MAKE) --no-print-directory "$$@" || { wait; echo "make signoff: failed to build $$*"; exit 1; }; }; \
	check() { label=$$1; shift; echo "[signoff] $$label"; \
	  $(MAKE) --no-print-directory CHECK_CPUS=$(CPUS) "$$@" || failed="$$failed $$label"; }; \
	build bank; \
	start bank; build top eco-bank; finish bank; \
	start bank_eco; build eco-top; finish bank_eco; \
	start top; finish top; \
	start top_eco; \
	for step in $(signoff_steps); do check $$step $$step; done; \
	for step in $(eco_signoff_steps); do check eco-$$step $(eco_check_vars) $$step; done; \
	check eco-clocks-top eco-clocks-top; \
	finish top_eco; \
	check eco-ir-levels $(eco_check_vars) ir-levels; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"
