# Hand-off views of the closed design and of its ECO at both levels, in
# build/handoff/<design>. Every file is copied or written from the design's
# final database, the kit and the design's sign-off run; none is committed.

.PHONY: handoff abstract-top abstract-top-eco

handoff_dir := $(BUILD_ROOT)/handoff
handoff_corners := SS TT FF
handoff_modes := func shift
top_module := teruelo_btb

# The sign-off run of each design, which must have read the same layout.
# Its constraints as read name the register that each clock's port budgets
# count from, at every mode and corner.
HANDOFF_SIGNOFF_bank ?= $(BUILD_ROOT)/signoff/bank
HANDOFF_SIGNOFF_top ?= $(BUILD_ROOT)/signoff/top
HANDOFF_SIGNOFF_bank_eco ?= $(BUILD_ROOT)/signoff/bank_eco
HANDOFF_SIGNOFF_top_eco ?= $(BUILD_ROOT)/signoff/top_eco
handoff_signoff_files = $(HANDOFF_SIGNOFF_$(1))/report.json \
  $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(HANDOFF_SIGNOFF_$(1))/timing/$(mode)/$(corner)/effective.sdc))

# The top's abstract, as the bank's: LEF, and Liberty one session a corner
top_abstract := $(top_dir)/abstract
top_eco_abstract := $(top_eco_dir)/abstract

$(top_abstract)/$(top_module).lef: $(top_dir)/final.odb flow/abstract.tcl
	@mkdir -p $(top_abstract)
	$(call layout_stage,top,abstract,lef)

$(top_abstract)/$(top_module)_%.lib: $(top_dir)/final.odb flow/abstract.tcl
	@mkdir -p $(top_abstract)
	$(call layout_stage,top,abstract,$*)

$(top_eco_abstract)/$(top_module).lef: $(top_eco_dir)/final.odb flow/eco_abstract.tcl
	$(call eco_run,top,eco_abstract,lef)

$(top_eco_abstract)/$(top_module)_%.lib: $(top_eco_dir)/final.odb flow/eco_abstract.tcl
	$(call eco_run,top,eco_abstract,$*)

abstract-top: $(top_abstract)/$(top_module).lef $(foreach corner,$(handoff_corners),$(top_abstract)/$(top_module)_$(corner).lib)
abstract-top-eco: $(top_eco_abstract)/$(top_module).lef $(foreach corner,$(handoff_corners),$(top_eco_abstract)/$(top_module)_$(corner).lib)

# Inputs of each design's views. The late kit update keeps the kit's
# sequential Liberty as it is, but the ECO's views name the update's copy.
handoff_kit_libs := $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_cell_bank := teruelo_bank
handoff_cell_bank_eco := teruelo_bank
handoff_cell_top := $(top_module)
handoff_cell_top_eco := $(top_module)
handoff_macros_bank = $(bank_srams)
handoff_macros_bank_eco = $(bank_srams)
handoff_macros_top = $(top_srams)
handoff_macros_top_eco = $(top_srams)
handoff_block_top := bank
handoff_block_top_eco := bank_eco
handoff_block_lef_top := $(BUILD_ROOT)/bank/abstract/teruelo_bank.lef
handoff_block_lef_top_eco := $(bank_eco_abstract)/teruelo_bank.lef
handoff_kit_update_bank_eco := $(kit_update_dir)
handoff_kit_update_top_eco := $(kit_update_dir)
handoff_clock_gate_libs = $(foreach vt,LVT SLVT,$(foreach corner,$(handoff_corners),\
  $(if $(handoff_kit_update_$(1)),$(kit_update_dir)/lib,$(handoff_kit_libs))/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# Parasitics: sign-off extracts each layout once, with via resistance, from
# the kit's rules for the closed design and from the late kit update's for
# the ECO, and times all three corners on that file. The hand-off SPEF is
# the same extraction, so its three files are the same.
#
# Clock gates: with the kit's Liberty as it is, the timer leaves the
# registers behind every clock gate unclocked in scan shift, where the test
# pin holds the gates open, while sign-off times them with the condition of
# the gate's falling clock arc removed. Each folder therefore carries the
# kit's sequential Liberty of both flavours at each corner with that
# condition removed (*_SEQ_*_icg.lib), to be read in place of the kit's file.
#
# $(1) design, $(2) its build folder, $(3) cell, $(4) SDC prefix
define handoff_rules
$(handoff_dir)/$(1)/MANIFEST: $(2)/final.odb $(2)/final.def $(2)/final.gds $(2)/final.v \
    $(2)/abstract/$(3).lef $(foreach corner,$(handoff_corners),$(2)/abstract/$(3)_$(corner).lib) \
    $(handoff_block_lef_$(1)) $(if $(handoff_kit_update_$(1)),$(kit_update_files)) $(call handoff_clock_gate_libs,$(1)) \
    $(foreach mode,$(handoff_modes),constraints/$(4)_$(mode).sdc) $(call handoff_signoff_files,$(1)) \
    scripts/pin_order.py scripts/lef_outline.py scripts/handoff_sdc.py scripts/handoff_spef.tcl scripts/handoff_clock_gates.py
	@echo "[handoff] $(1)"
	@rm -rf $(handoff_dir)/$(1) && mkdir -p $(handoff_dir)/$(1) $(handoff_dir)/logs
	cp $(2)/final.odb $(handoff_dir)/$(1)/$(3).odb
	cp $(2)/final.def $(handoff_dir)/$(1)/$(3).def
	cp $(2)/final.gds $(handoff_dir)/$(1)/$(3).gds
	cp $(2)/final.v $(handoff_dir)/$(1)/$(3).v
	python3 scripts/lef_outline.py --lef $(2)/abstract/$(3).lef --def $(2)/final.def --out $(handoff_dir)/$(1)/$(3).lef
	$(foreach corner,$(handoff_corners),cp $(2)/abstract/$(3)_$(corner).lib $(handoff_dir)/$(1)/$(3)_$(corner).lib &&) true
	HANDOFF_DEF=$(2)/final.def HANDOFF_MACROS="$$(handoff_macros_$(1))" HANDOFF_BLOCK_LEF=$(handoff_block_lef_$(1)) \
	  KIT_UPDATE_DIR=$(handoff_kit_update_$(1)) HANDOFF_SPEF=$(handoff_dir)/$(1)/$(3)_SS.spef \
	  $$(HANDOFF_EXTRACT) scripts/handoff_spef.tcl > $(handoff_dir)/logs/$(1)_spef.log 2>&1 \
	  || { tail -30 $(handoff_dir)/logs/$(1)_spef.log; exit 1; }
	$(foreach corner,$(filter-out SS,$(handoff_corners)),cp $(handoff_dir)/$(1)/$(3)_SS.spef $(handoff_dir)/$(1)/$(3)_$(corner).spef &&) true
	python3 scripts/handoff_clock_gates.py --out $(handoff_dir)/$(1) $(call handoff_clock_gate_libs,$(1))
	python3 scripts/handoff_sdc.py --run $(HANDOFF_SIGNOFF_$(1)) --def $(2)/final.def --odb $(2)/final.odb --cell $(3) \
	  $(foreach mode,$(handoff_modes),--sdc $(mode)=constraints/$(4)_$(mode).sdc) $(addprefix --corner ,$(handoff_corners)) \
	  --out $(handoff_dir)/$(1)
	python3 scripts/pin_order.py --def $(2)/final.def --out $(handoff_dir)/$(1)/$(3)_pins.csv
	cd $(handoff_dir)/$(1) && md5sum $$$$(ls | grep -v MANIFEST) > MANIFEST.new && mv MANIFEST.new MANIFEST
endef

$(eval $(call handoff_rules,bank,$(BUILD_ROOT)/bank,teruelo_bank,teruelo_bank))
$(eval $(call handoff_rules,top,$(top_dir),$(top_module),teruelo_btb))
$(eval $(call handoff_rules,bank_eco,$(bank_eco_dir),teruelo_bank,teruelo_bank))
$(eval $(call handoff_rules,top_eco,$(top_eco_dir),$(top_module),teruelo_btb))

handoff: $(foreach design,bank top bank_eco top_eco,$(handoff_dir)/$(design)/MANIFEST)

# Own check of a hand-off set against the sign-off runs. For each design the
# MANIFEST must list every file of the folder with its checksum, and every
# net of each corner's SPEF must have the total capacitance and resistance
# of sign-off's extraction, within HANDOFF_SPEF_TOLERANCE of it. At every
# mode and corner a timer session then reads the hand-off netlist, SPEF and
# SDC and the Liberty that the integration notes list (the cells of the kit,
# or of the late kit update for an ECO, with the folder's *_icg.lib files in
# place of the kit's, the kit's SRAMs, and the bank's hand-off Liberty for
# the top), and fails on any message while reading and on a source of
# anything in the sign-off installation. Its worst setup and hold slack, of
# the whole design and of the port paths by direction and clock, must come
# within HANDOFF_TOLERANCE_PS of the sign-off run's, it must find as many
# registers as sign-off, and each register's clock pin must get both edges
# of a clock. A port path is the worst path of an endpoint, as the sign-off
# run lists them, that starts at an input or ends at an output.
HANDOFF_CHECK_ROOT ?= $(handoff_dir)
HANDOFF_CHECK_DESIGNS ?= bank top bank_eco top_eco
HANDOFF_CHECK_MODES ?= $(handoff_modes)
HANDOFF_CHECK_CORNERS ?= $(handoff_corners)
HANDOFF_TOLERANCE_PS := 1
HANDOFF_SPEF_TOLERANCE := 0.001
# an SDC read in place of each hand-off file, for a check of a bad input
HANDOFF_CHECK_SDC ?=
handoff_check_dir = $(check_dir)/handoff

# $(1) design
handoff_views_run = python3 -B scripts/check_handoff.py views --name "$(1) views" --folder $(HANDOFF_CHECK_ROOT)/$(1) \
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),--spef $(corner)=$(handoff_cell_$(1))_$(corner).spef) \
  --signoff $(HANDOFF_SIGNOFF_$(1))/parasitics --tolerance $(HANDOFF_SPEF_TOLERANCE) || failed=1;

# $(1) design, $(2) mode, $(3) corner
handoff_check_out = $(handoff_check_dir)/$(1)/$(2)_$(3)
handoff_timing_run = rm -f $(call handoff_check_out,$(1),$(2),$(3)).tsv; \
  HANDOFF_NETLIST=$(HANDOFF_CHECK_ROOT)/$(1)/$(handoff_cell_$(1)).v HANDOFF_CELL=$(handoff_cell_$(1)) HANDOFF_CORNER=$(3) \
  HANDOFF_SPEF=$(HANDOFF_CHECK_ROOT)/$(1)/$(handoff_cell_$(1))_$(3).spef \
  HANDOFF_SDC=$(or $(HANDOFF_CHECK_SDC),$(HANDOFF_CHECK_ROOT)/$(1)/$(handoff_cell_$(1))_$(2)_$(3).sdc) \
  HANDOFF_MACROS="$(handoff_macros_$(1))" KIT_UPDATE_DIR=$(handoff_kit_update_$(1)) \
  HANDOFF_EXTRA_LIBERTY=$(if $(handoff_block_$(1)),$(HANDOFF_CHECK_ROOT)/$(handoff_block_$(1))/$(handoff_cell_$(handoff_block_$(1)))_$(3).lib) \
  HANDOFF_ROWS=$(call handoff_check_out,$(1),$(2),$(3)).tsv \
  $(HANDOFF_STA) > $(call handoff_check_out,$(1),$(2),$(3)).log 2>&1; \
  python3 -B scripts/check_handoff.py timing --name "$(1) $(2) $(3)" --rows $(call handoff_check_out,$(1),$(2),$(3)).tsv \
  --log $(call handoff_check_out,$(1),$(2),$(3)).log --signoff $(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(3) \
  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --report $(call handoff_check_out,$(1),$(2),$(3)).txt || failed=1;

handoff_check_runs = $(foreach design,$(HANDOFF_CHECK_DESIGNS),$(call handoff_views_run,$(design)) \
  $(foreach mode,$(HANDOFF_CHECK_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call handoff_timing_run,$(design),$(mode),$(corner)))))

.PHONY: check-handoff check-handoff-sdc
check-handoff:
	@rm -rf $(handoff_check_dir) && mkdir -p $(addprefix $(handoff_check_dir)/,$(HANDOFF_CHECK_DESIGNS))
	@echo "hand-off views of $(HANDOFF_CHECK_ROOT) against sign-off (ps, sign-off's in brackets)"
	@failed=0; $(handoff_check_runs) exit $$failed

# The older name, which times the SDC with the rest
check-handoff-sdc: check-handoff
