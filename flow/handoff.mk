# Hand-off views of the closed design and of its ECO at both levels, in
# build/handoff/<design>. Every file is copied or written from the design's
# final database; none is committed.

.PHONY: handoff abstract-top abstract-top-eco

handoff_dir := $(BUILD_ROOT)/handoff
handoff_corners := SS TT FF
top_module := teruelo_btb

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
# of a corner (% for the corner), $(6) files it needs beyond the database
define handoff_rules
$(handoff_dir)/$(1)/MANIFEST: $(2)/final.odb $(2)/final.def $(2)/final.gds $(2)/final.v \
    $(2)/abstract/$(3).lef $(foreach corner,$(handoff_corners),$(2)/abstract/$(3)_$(corner).lib) \
    $(foreach corner,$(handoff_corners),$(subst %,$(corner),$(5))) \
    constraints/$(4)_func.sdc constraints/$(4)_shift.sdc scripts/pin_order.py scripts/lef_outline.py
	@echo "[handoff] $(1)"
	@rm -rf $(handoff_dir)/$(1) && mkdir -p $(handoff_dir)/$(1)
	cp $(2)/final.odb $(handoff_dir)/$(1)/$(3).odb
	cp $(2)/final.def $(handoff_dir)/$(1)/$(3).def
	cp $(2)/final.gds $(handoff_dir)/$(1)/$(3).gds
	cp $(2)/final.v $(handoff_dir)/$(1)/$(3).v
	python3 scripts/lef_outline.py --lef $(2)/abstract/$(3).lef --def $(2)/final.def --out $(handoff_dir)/$(1)/$(3).lef
	$(foreach corner,$(handoff_corners),cp $(2)/abstract/$(3)_$(corner).lib $(handoff_dir)/$(1)/$(3)_$(corner).lib &&) true
	$(foreach corner,$(handoff_corners),cp $(subst %,$(corner),$(5)) $(handoff_dir)/$(1)/$(3)_$(corner).spef &&) true
	cp constraints/$(4)_func.sdc $(handoff_dir)/$(1)/$(3)_func.sdc
	cp constraints/$(4)_shift.sdc $(handoff_dir)/$(1)/$(3)_shift.sdc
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
