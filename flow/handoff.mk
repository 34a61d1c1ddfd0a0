# Hand-off views of the closed design and of its ECO at both levels, in
# build/handoff/<design>. Every file is copied or written from the design's
# final database and its sign-off run; none is committed.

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

# $(1) design, $(2) its build folder, $(3) cell, $(4) SDC prefix, $(5) SPEF
# of a corner (% for the corner)
define handoff_rules
$(handoff_dir)/$(1)/MANIFEST: $(2)/final.odb $(2)/final.def $(2)/final.gds $(2)/final.v \
    $(2)/abstract/$(3).lef $(foreach corner,$(handoff_corners),$(2)/abstract/$(3)_$(corner).lib) \
    $(foreach corner,$(handoff_corners),$(subst %,$(corner),$(5))) \
    $(foreach mode,$(handoff_modes),constraints/$(4)_$(mode).sdc) $(call handoff_signoff_files,$(1)) \
    scripts/pin_order.py scripts/lef_outline.py scripts/handoff_sdc.py
	@echo "[handoff] $(1)"
	@rm -rf $(handoff_dir)/$(1) && mkdir -p $(handoff_dir)/$(1)
	cp $(2)/final.odb $(handoff_dir)/$(1)/$(3).odb
	cp $(2)/final.def $(handoff_dir)/$(1)/$(3).def
	cp $(2)/final.gds $(handoff_dir)/$(1)/$(3).gds
	cp $(2)/final.v $(handoff_dir)/$(1)/$(3).v
	python3 scripts/lef_outline.py --lef $(2)/abstract/$(3).lef --def $(2)/final.def --out $(handoff_dir)/$(1)/$(3).lef
	$(foreach corner,$(handoff_corners),cp $(2)/abstract/$(3)_$(corner).lib $(handoff_dir)/$(1)/$(3)_$(corner).lib &&) true
	$(foreach corner,$(handoff_corners),cp $(subst %,$(corner),$(5)) $(handoff_dir)/$(1)/$(3)_$(corner).spef &&) true
	python3 scripts/handoff_sdc.py --run $(HANDOFF_SIGNOFF_$(1)) --def $(2)/final.def --odb $(2)/final.odb --cell $(3) \
	  $(foreach mode,$(handoff_modes),--sdc $(mode)=constraints/$(4)_$(mode).sdc) $(addprefix --corner ,$(handoff_corners)) \
	  --out $(handoff_dir)/$(1)
	python3 scripts/pin_order.py --def $(2)/final.def --out $(handoff_dir)/$(1)/$(3)_pins.csv
	cd $(handoff_dir)/$(1) && md5sum $$$$(ls | grep -v MANIFEST) > MANIFEST.new && mv MANIFEST.new MANIFEST
endef

# The closed flow extracts with the kit's one set of rules, which serves
# every corner, so each corner's SPEF is the same file. The ECO writes one
# a corner from the update's rules.
$(eval $(call handoff_rules,bank,$(BUILD_ROOT)/bank,teruelo_bank,teruelo_bank,$(BUILD_ROOT)/bank/final.spef))
$(eval $(call handoff_rules,top,$(top_dir),$(top_module),teruelo_btb,$(top_dir)/final.spef))
$(eval $(call handoff_rules,bank_eco,$(bank_eco_dir),teruelo_bank,teruelo_bank,$(bank_eco_dir)/final_%.spef))
$(eval $(call handoff_rules,top_eco,$(top_eco_dir),$(top_module),teruelo_btb,$(top_eco_dir)/final_%.spef))

handoff: $(foreach design,bank top bank_eco top_eco,$(handoff_dir)/$(design)/MANIFEST)

# Port timing of the hand-off SDC at every mode and corner, in a timer
# session that reads the level's hand-off netlist, the kit's Liberty of the
# corner as the flow reads it (the late kit update's for an ECO, the bank's
# hand-off Liberty for the top) and parasitics, and in which a source of
# anything in the sign-off installation fails. The worst setup and hold
# slack of the port paths, by direction and clock, must come within 1 ps of
# the sign-off run's. A port path is the worst path of an endpoint, as the
# sign-off run lists them, that starts at an input or ends at an output.
#
# With HANDOFF_CHECK_VIEWS = signoff the session reads the sign-off run's
# own extraction, and its copies of the kit's Liberty in place of the
# kit's. With handoff it reads the hand-off SPEF and the kit's files, as
# chip integration will. That cannot match sign-off: the flow's extraction
# has no via resistance, and the kit's clock gates carry a condition on
# their clock arc that leaves the gated registers unclocked in shift mode.
HANDOFF_CHECK_ROOT ?= $(handoff_dir)
HANDOFF_CHECK_DESIGNS ?= bank top bank_eco top_eco
HANDOFF_CHECK_MODES ?= $(handoff_modes)
HANDOFF_CHECK_CORNERS ?= $(handoff_corners)
HANDOFF_CHECK_VIEWS ?= signoff
# an SDC read in place of each hand-off file, for a check of a bad input
HANDOFF_CHECK_SDC ?=
handoff_check_dir = $(check_dir)/handoff_sdc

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
handoff_kit_update_bank_eco := $(kit_update_dir)
handoff_kit_update_top_eco := $(kit_update_dir)

# $(1) design, $(2) mode, $(3) corner
handoff_spef_signoff = $(HANDOFF_SIGNOFF_$(1))/parasitics/$(3).spef
handoff_spef_handoff = $(HANDOFF_CHECK_ROOT)/$(1)/$(handoff_cell_$(1))_$(3).spef
handoff_liberty_signoff = $(HANDOFF_SIGNOFF_$(1))/liberty
handoff_liberty_handoff =
handoff_check_out = $(handoff_check_dir)/$(1)/$(2)_$(3)
handoff_check_run = rm -f $(call handoff_check_out,$(1),$(2),$(3)).tsv; \
  HANDOFF_NETLIST=$(HANDOFF_CHECK_ROOT)/$(1)/$(handoff_cell_$(1)).v HANDOFF_CELL=$(handoff_cell_$(1)) HANDOFF_CORNER=$(3) \
  HANDOFF_SPEF=$(call handoff_spef_$(HANDOFF_CHECK_VIEWS),$(1),$(2),$(3)) HANDOFF_SDC=$(or $(HANDOFF_CHECK_SDC),$(HANDOFF_CHECK_ROOT)/$(1)/$(handoff_cell_$(1))_$(2)_$(3).sdc) \
  HANDOFF_MACROS="$(handoff_macros_$(1))" KIT_UPDATE_DIR=$(handoff_kit_update_$(1)) \
  HANDOFF_LIBERTY_COPIES=$(call handoff_liberty_$(HANDOFF_CHECK_VIEWS),$(1)) \
  HANDOFF_EXTRA_LIBERTY=$(if $(handoff_block_$(1)),$(HANDOFF_CHECK_ROOT)/$(handoff_block_$(1))/$(handoff_cell_$(handoff_block_$(1)))_$(3).lib) \
  HANDOFF_ROWS=$(call handoff_check_out,$(1),$(2),$(3)).tsv \
  $(HANDOFF_STA) > $(call handoff_check_out,$(1),$(2),$(3)).log 2>&1; \
  python3 -B scripts/check_handoff_sdc.py --name "$(1) $(2) $(3)" --rows $(call handoff_check_out,$(1),$(2),$(3)).tsv \
  --log $(call handoff_check_out,$(1),$(2),$(3)).log --signoff $(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(3) \
  --report $(call handoff_check_out,$(1),$(2),$(3)).txt || failed=1;
handoff_check_runs = $(foreach design,$(HANDOFF_CHECK_DESIGNS),$(foreach mode,$(HANDOFF_CHECK_MODES),\
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call handoff_check_run,$(design),$(mode),$(corner)))))

.PHONY: check-handoff-sdc
check-handoff-sdc:
	@case "$(HANDOFF_CHECK_VIEWS)" in signoff|handoff) ;; *) echo "HANDOFF_CHECK_VIEWS must be signoff or handoff"; exit 1;; esac
	@rm -rf $(handoff_check_dir) && mkdir -p $(addprefix $(handoff_check_dir)/,$(HANDOFF_CHECK_DESIGNS))
	@echo "hand-off SDC of $(HANDOFF_CHECK_ROOT) on the $(HANDOFF_CHECK_VIEWS) views (ps, sign-off's in brackets)"
	@failed=0; $(handoff_check_runs) exit $$failed
