# Top level stages. The top has its own floorplan and power grid, and
# shares the scan and placement stages with the bank.

.PHONY: top synth-top floorplan-top pdn-top scan-top place-top regions-top clean-top

top_dir := $(BUILD_ROOT)/top
top_sdc := constraints/teruelo_btb_func.sdc constraints/teruelo_btb_shift.sdc
top_settings := flow/top.tcl $(flow_common)
bank_views := $(BUILD_ROOT)/bank/abstract/teruelo_bank.lef $(wildcard $(BUILD_ROOT)/bank/abstract/teruelo_bank_*.lib)

top: place-top regions-top

$(top_dir)/synth.stamp: FORCE
	$(call stamp,$(call design_files,top) $(DESIGNS)/top.json tools/synth.tcl tools/tools.mk $(top_settings) $(top_sdc) $(bank_views),$(SYNTH) $(THREADS))

$(top_dir)/synth.v: $(top_dir)/synth.stamp
	@mkdir -p $(top_dir)/logs $(top_dir)/reports
	@echo "[top] synthesis"
	LEVEL=top BUILD_DIR=$(top_dir) THREADS=$(THREADS) RTL_FILES="$(call design_files,top)" \
	  $(SYNTH) > $(top_dir)/logs/synth.log 2>&1 \
	  || { tail -30 $(top_dir)/logs/synth.log; exit 1; }

$(top_dir)/floorplan.stamp: FORCE
	$(call stamp,$(top_dir)/synth.v flow/top_floorplan.tcl $(top_settings) $(top_sdc) $(bank_views),$(PNR))

$(top_dir)/floorplan.odb: $(top_dir)/floorplan.stamp $(top_dir)/synth.v
	$(call layout_stage,top,top_floorplan)

$(top_dir)/pdn.stamp: FORCE
	$(call stamp,$(top_dir)/floorplan.odb flow/top_pdn.tcl $(top_settings),$(PNR))

$(top_dir)/pdn.odb: $(top_dir)/pdn.stamp $(top_dir)/floorplan.odb
	$(call layout_stage,top,top_pdn)

$(top_dir)/scan_swap.stamp: FORCE
	$(call stamp,$(top_dir)/pdn.odb flow/scan_swap.tcl $(top_settings) $(top_sdc),$(PNR))

$(top_dir)/scan_swap.odb: $(top_dir)/scan_swap.stamp $(top_dir)/pdn.odb
	$(call layout_stage,top,scan_swap)

$(top_dir)/global_place.stamp: FORCE
	$(call stamp,$(top_dir)/scan_swap.odb flow/top_global_place.tcl $(top_settings) $(top_sdc),$(PNR))

$(top_dir)/global_place.odb: $(top_dir)/global_place.stamp $(top_dir)/scan_swap.odb
	$(call layout_stage,top,top_global_place)

$(top_dir)/scan_stitch.stamp: FORCE
	$(call stamp,$(top_dir)/global_place.odb flow/scan_stitch.tcl $(top_settings) $(top_sdc),$(PNR))

$(top_dir)/scan_stitch.odb: $(top_dir)/scan_stitch.stamp $(top_dir)/global_place.odb
	$(call layout_stage,top,scan_stitch)

$(top_dir)/place.stamp: FORCE
	$(call stamp,$(top_dir)/scan_stitch.odb flow/place.tcl $(top_settings) $(top_sdc),$(PNR))

$(top_dir)/place.odb: $(top_dir)/place.stamp $(top_dir)/scan_stitch.odb
	$(call layout_stage,top,place)

# The hub must stay at or under its density limit after placement.
$(top_dir)/reports/regions.txt: $(top_dir)/place.odb flow/top_regions.tcl
	$(call layout_stage,top,top_regions)

synth-top: $(top_dir)/synth.v
floorplan-top: $(top_dir)/floorplan.odb
pdn-top: $(top_dir)/pdn.odb
scan-top: $(top_dir)/scan_stitch.odb
place-top: $(top_dir)/place.odb
regions-top: $(top_dir)/reports/regions.txt

clean-top:
	rm -rf $(top_dir)
