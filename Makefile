# Teruelo-BTB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD_ROOT ?= build
DESIGNS ?= designs
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.PHONY: bank FORCE

bank: place-bank gds-bank abstract-bank

# Sources of a level, from its design file
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json 2>/dev/null)

# A stamp holds the checksums of a step's inputs and its settings, and is
# rewritten only when they change, so a step reruns on content alone.
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(1) 2>/dev/null; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one layout stage: $(1) level, $(2) script, $(3) view of the
# abstract stage
define layout_stage
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	@echo "[$(1)] $(2) $(3)"
	LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) THREADS=$(THREADS) VIEW=$(3) \
	  $(PNR) flow/$(2).tcl > $(BUILD_ROOT)/$(1)/logs/$(2)$(if $(3),_$(3)).log 2>&1 \
	  || { tail -30 $(BUILD_ROOT)/$(1)/logs/$(2)$(if $(3),_$(3)).log; exit 1; }
endef

flow_common = flow/common.tcl flow/kit.tcl flow/report_timing.tcl

# Module of each hardened level, which names its abstract
bank_module := teruelo_bank

# Stages of one level. Each stage reads the previous checkpoint and writes
# its own .odb and .def.
define level_rules
$(1)_dir := $(BUILD_ROOT)/$(1)
$(1)_sdc ?= $$(wildcard constraints/*_$(1)_*.sdc)
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) gds-$(1) image-$(1) abstract-$(1) check-floorplan-$(1) clean-$(1)

$$($(1)_dir)/synth.stamp: FORCE
	$$(call stamp,$$(call design_files,$(1)) $(DESIGNS)/$(1).json tools/synth.tcl tools/tools.mk flow/kit.tcl flow/$(1).tcl $$($(1)_sdc),$$(SYNTH) $$(THREADS))

$$($(1)_dir)/synth.v: $$($(1)_dir)/synth.stamp
	@mkdir -p $$($(1)_dir)/logs $$($(1)_dir)/reports
	@echo "[$(1)] synthesis"
	LEVEL=$(1) BUILD_DIR=$$($(1)_dir) THREADS=$$(THREADS) RTL_FILES="$$(call design_files,$(1))" \
	  $$(SYNTH) > $$($(1)_dir)/logs/synth.log 2>&1 \
	  || { tail -30 $$($(1)_dir)/logs/synth.log; exit 1; }

$$($(1)_dir)/floorplan.stamp: FORCE
	$$(call stamp,$$($(1)_dir)/synth.v flow/floorplan.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR))

$$($(1)_dir)/floorplan.odb: $$($(1)_dir)/floorplan.stamp $$($(1)_dir)/synth.v
	$$(call layout_stage,$(1),floorplan)

$$($(1)_dir)/pdn.stamp: FORCE
	$$(call stamp,$$($(1)_dir)/floorplan.odb flow/pdn.tcl flow/$(1).tcl $$(flow_common),$$(PNR))

$$($(1)_dir)/pdn.odb: $$($(1)_dir)/pdn.stamp $$($(1)_dir)/floorplan.odb
	$$(call layout_stage,$(1),pdn)

$$($(1)_dir)/scan_swap.stamp: FORCE
	$$(call stamp,$$($(1)_dir)/pdn.odb flow/scan_swap.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR))

$$($(1)_dir)/scan_swap.odb: $$($(1)_dir)/scan_swap.stamp $$($(1)_dir)/pdn.odb
	$$(call layout_stage,$(1),scan_swap)

$$($(1)_dir)/global_place.stamp: FORCE
	$$(call stamp,$$($(1)_dir)/scan_swap.odb flow/global_place.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR))

$$($(1)_dir)/global_place.odb: $$($(1)_dir)/global_place.stamp $$($(1)_dir)/scan_swap.odb
	$$(call layout_stage,$(1),global_place)

$$($(1)_dir)/scan_stitch.stamp: FORCE
	$$(call stamp,$$($(1)_dir)/global_place.odb flow/scan_stitch.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR))

$$($(1)_dir)/scan_stitch.odb: $$($(1)_dir)/scan_stitch.stamp $$($(1)_dir)/global_place.odb
	$$(call layout_stage,$(1),scan_stitch)

$$($(1)_dir)/place.stamp: FORCE
	$$(call stamp,$$($(1)_dir)/scan_stitch.odb flow/place.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR))

$$($(1)_dir)/place.odb: $$($(1)_dir)/place.stamp $$($(1)_dir)/scan_stitch.odb
	$$(call layout_stage,$(1),place)

$$($(1)_dir)/cts.stamp: FORCE
	$$(call stamp,$$($(1)_dir)/place.odb flow/cts.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR))

$$($(1)_dir)/cts.odb: $$($(1)_dir)/cts.stamp $$($(1)_dir)/place.odb
	$$(call layout_stage,$(1),cts)

$$($(1)_dir)/route.stamp: FORCE
	$$(call stamp,$$($(1)_dir)/cts.odb flow/route.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR))

$$($(1)_dir)/route.odb: $$($(1)_dir)/route.stamp $$($(1)_dir)/cts.odb
	$$(call layout_stage,$(1),route)

$$($(1)_dir)/final.stamp: FORCE
	$$(call stamp,$$($(1)_dir)/route.odb flow/final.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR))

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

$$($(1)_dir)/check_floorplan.log: $$($(1)_dir)/place.odb scripts/check_floorplan.tcl flow/$(1).tcl signoff/$(1).limits.toml
	@echo "[$(1)] floorplan and scan check"
	LEVEL=$(1) BUILD_DIR=$$($(1)_dir) THREADS=$$(THREADS) $$(PNR) scripts/check_floorplan.tcl > $$@.new 2>&1 \
	  || { grep -E "^(ok|FAIL) |check_floorplan|Error" $$@.new; exit 1; }
	@grep -E "^(ok|FAIL) |check_floorplan" $$@.new
	@mv $$@.new $$@

$$($(1)_dir)/abstract.stamp: FORCE
	$$(call stamp,$$($(1)_dir)/final.odb flow/abstract.tcl flow/$(1).tcl $$(flow_common) $$($(1)_sdc),$$(PNR))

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
place-$(1): $$($(1)_dir)/place.odb $$($(1)_dir)/check_floorplan.log
cts-$(1): $$($(1)_dir)/cts.odb
route-$(1): $$($(1)_dir)/route.odb
final-$(1): $$($(1)_dir)/final.odb
gds-$(1): $$($(1)_dir)/final.gds
image-$(1): $$($(1)_dir)/final.png
abstract-$(1): $$($(1)_dir)/abstract/$$($(1)_module).lef $$(foreach corner,SS TT FF,$$($(1)_dir)/abstract/$$($(1)_module)_$$(corner).lib)
check-floorplan-$(1): $$($(1)_dir)/check_floorplan.log
clean-$(1):
	rm -rf $$($(1)_dir)
endef

$(eval $(call level_rules,bank))

-include flow/top.mk

FORCE:
