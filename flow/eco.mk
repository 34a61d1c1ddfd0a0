# Late kit update ECO of the closed layouts. Each level's ECO starts from
# its final database, which it only reads, and writes to <level>_eco. The
# top reads the banks' views from the bank's ECO.

.PHONY: eco-bank eco-top clean-eco-bank clean-eco-top

eco_update_dir ?= $(BUILD_ROOT)/kit_update
eco_update_ready := $(eco_update_dir)/READY
eco_scripts := flow/eco.tcl flow/eco_setup.tcl flow/eco_edits.tcl
bank_eco_abstract := $(BUILD_ROOT)/bank_eco/abstract

# Runs one ECO session: $(1) level, $(2) script, $(3) view of the abstract
define eco_run
	@mkdir -p $(BUILD_ROOT)/$(1)_eco/logs $(BUILD_ROOT)/$(1)_eco/reports
	@echo "[$(1) eco] $(2) $(3)"
	LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1)_eco START_DIR=$(BUILD_ROOT)/$(1) KIT_UPDATE_DIR=$(eco_update_dir) \
	  BANK_ABSTRACT_DIR=$(abspath $(bank_eco_abstract)) THREADS=$(THREADS) VIEW=$(3) PNR_HOOKS=$(abspath $(PNR_HOOKS)) \
	  $(PNR) flow/$(2).tcl > $(BUILD_ROOT)/$(1)_eco/logs/$(2)$(if $(3),_$(3)).log 2>&1 \
	  || { tail -30 $(BUILD_ROOT)/$(1)_eco/logs/$(2)$(if $(3),_$(3)).log; exit 1; }
endef

# $(1) level, $(2) its SDC files, $(3) views of other levels that it reads
define eco_rules
$(1)_eco_dir := $(BUILD_ROOT)/$(1)_eco

# The closed database enters by checksum, so that make never runs the
# level's own stages.
$$($(1)_eco_dir)/eco.stamp: FORCE $(eco_update_ready) $(3)
	$$(call stamp,$(BUILD_ROOT)/$(1)/final.odb $(eco_update_dir)/kit_update.tcl $(eco_update_dir)/banned.txt \
	  $(eco_scripts) $(PNR_HOOKS) flow/$(1).tcl $(wildcard flow/eco_$(1).tcl) $(flow_common) $(2) $(3),$$(PNR_STAMP))

$$($(1)_eco_dir)/final.odb: $$($(1)_eco_dir)/eco.stamp $(eco_update_ready) $(3)
	$$(call eco_run,$(1),eco)

# No banned instance, and the closed layout's macros, pins and die
$$($(1)_eco_dir)/reports/check_eco.txt: $$($(1)_eco_dir)/final.odb scripts/check_eco.py
	$$(PIN_CPUS) python3 scripts/check_eco.py --name $(1) --eco $$($(1)_eco_dir)/final.def \
	  --closed $(BUILD_ROOT)/$(1)/final.def --banned $(eco_update_dir)/banned.txt > $$@.new 2>&1 \
	  || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

clean-eco-$(1):
	rm -rf $$($(1)_eco_dir)
endef

$(eval $(call eco_rules,bank,$(bank_sdc)))

# The bank's abstract under the update, one session a corner
bank_eco_views := $(bank_eco_abstract)/teruelo_bank.lef \
  $(foreach corner,SS TT FF,$(bank_eco_abstract)/teruelo_bank_$(corner).lib)

$(bank_eco_abstract)/teruelo_bank.lef: $(bank_eco_dir)/final.odb flow/eco_abstract.tcl
	$(call eco_run,bank,eco_abstract,lef)

$(bank_eco_abstract)/teruelo_bank_%.lib: $(bank_eco_dir)/final.odb flow/eco_abstract.tcl
	$(call eco_run,bank,eco_abstract,$*)

$(bank_eco_dir)/final.gds: $(bank_eco_dir)/final.odb scripts/merge_gds.py
	@echo "[bank eco] GDS"
	$(GDS_MERGE) --def $(bank_eco_dir)/final.def --out $@ \
	  > $(bank_eco_dir)/logs/gds.log 2>&1 || { tail -30 $(bank_eco_dir)/logs/gds.log; exit 1; }

eco-bank: $(bank_eco_dir)/final.gds $(bank_eco_views) $(bank_eco_dir)/reports/check_eco.txt

# The top, with the banks' views and GDS from the bank's ECO
$(eval $(call eco_rules,top,$(top_sdc),$(bank_eco_views)))

$(top_eco_dir)/final.gds: $(top_eco_dir)/final.odb $(bank_eco_dir)/final.gds scripts/merge_gds.py scripts/insert_block_gds.py
	@echo "[top eco] GDS"
	$(GDS_MERGE) --def $(top_eco_dir)/final.def --out $(top_eco_dir)/cells.gds \
	  > $(top_eco_dir)/logs/gds.log 2>&1 || { tail -30 $(top_eco_dir)/logs/gds.log; exit 1; }
	$(BLOCK_GDS_INSERT) --layout $(top_eco_dir)/cells.gds --block $(bank_eco_dir)/final.gds --cell teruelo_bank --out $@ \
	  >> $(top_eco_dir)/logs/gds.log 2>&1 || { tail -30 $(top_eco_dir)/logs/gds.log; exit 1; }
	@rm -f $(top_eco_dir)/cells.gds

eco-top: $(top_eco_dir)/final.gds $(top_eco_dir)/reports/check_eco.txt

# The moved cells of each level's ECO, as the [frozen] exceptions of its
# sign-off
.PHONY: frozen-except check-frozen-except

frozen-except: $(bank_eco_dir)/final.odb $(top_eco_dir)/final.odb
	python3 scripts/frozen_except.py --changes $(bank_eco_dir)/reports/eco_changes.txt --config signoff/bank_eco.toml
	python3 scripts/frozen_except.py --changes $(top_eco_dir)/reports/eco_changes.txt --config signoff/top_eco.toml

check-frozen-except: $(bank_eco_dir)/final.odb $(top_eco_dir)/final.odb
	python3 scripts/frozen_except.py --changes $(bank_eco_dir)/reports/eco_changes.txt --config signoff/bank_eco.toml --check
	python3 scripts/frozen_except.py --changes $(top_eco_dir)/reports/eco_changes.txt --config signoff/top_eco.toml --check

# Pictures of the ECO layouts
$(BUILD_ROOT)/%_eco/final.png: $(BUILD_ROOT)/%_eco/final.odb scripts/layout_image.tcl
	BUILD_DIR=$(BUILD_ROOT)/$*_eco IMAGE=$@ IMAGE_WIDTH=480 $(LAYOUT_IMAGE) scripts/layout_image.tcl \
	  > $(BUILD_ROOT)/$*_eco/logs/image.log 2>&1 || { tail -30 $(BUILD_ROOT)/$*_eco/logs/image.log; exit 1; }
