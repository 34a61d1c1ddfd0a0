# Top level stages. The top has its own floorplan and power grid, and
# shares the scan, placement, clock tree, routing and final stages with the
# bank.

.PHONY: top synth-top floorplan-top pdn-top scan-top place-top regions-top cts-top route-top finish-top final-top gds-top image-top clocks-top clean-top

top_dir := $(BUILD_ROOT)/top

# The bank's abstract from its final database. Every stage that reads the
# bank's views stamps them, and make builds them first.
bank_views := $(BUILD_ROOT)/bank/abstract/teruelo_bank.lef \
  $(foreach corner,SS TT FF,$(BUILD_ROOT)/bank/abstract/teruelo_bank_$(corner).lib) \
  $(BUILD_ROOT)/bank/abstract/teruelo_bank_SS_clocks.txt
bank_gds := $(BUILD_ROOT)/bank/final.gds

top_sdc := constraints/teruelo_btb_func.sdc constraints/teruelo_btb_shift.sdc
top_settings := flow/top.tcl flow/top_grid.tcl flow/top_bumps.tcl flow/top_bank_clocks.tcl flow/top_port_buffers.tcl flow/top_port_clocks.tcl $(flow_common) $(bank_views)

top: place-top regions-top gds-top

# The abstract's Liberty session writes the bank's clock means beside it.
$(BUILD_ROOT)/bank/abstract/teruelo_bank_%_clocks.txt: $(BUILD_ROOT)/bank/abstract/teruelo_bank_%.lib
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

$(top_dir)/synth.stamp: FORCE $(bank_views)
	$(call stamp,$(call design_files,top) $(DESIGNS)/top.json tools/synth.tcl tools/tools.mk $(top_settings) $(top_sdc),$(SYNTH_STAMP))

$(top_dir)/synth.v: $(top_dir)/synth.stamp
	@mkdir -p $(top_dir)/logs $(top_dir)/reports
	@echo "[top] synthesis"
	LEVEL=top BUILD_DIR=$(top_dir) THREADS=$(THREADS) RTL_FILES="$(call design_files,top)" \
	  $(SYNTH) > $(top_dir)/logs/synth.log 2>&1 \
	  || { tail -30 $(top_dir)/logs/synth.log; exit 1; }

$(top_dir)/floorplan.stamp: FORCE $(top_dir)/synth.v
	$(call stamp,$(top_dir)/synth.v flow/top_floorplan.tcl $(top_settings) $(top_sdc),$(PNR_STAMP))

$(top_dir)/floorplan.odb: $(top_dir)/floorplan.stamp $(top_dir)/synth.v
	$(call layout_stage,top,top_floorplan)

$(top_dir)/pdn.stamp: FORCE $(top_dir)/floorplan.odb
	$(call stamp,$(top_dir)/floorplan.odb flow/top_pdn.tcl $(top_settings),$(PNR_STAMP))

$(top_dir)/pdn.odb: $(top_dir)/pdn.stamp $(top_dir)/floorplan.odb
	$(call layout_stage,top,top_pdn)

$(top_dir)/scan_swap.stamp: FORCE $(top_dir)/pdn.odb
	$(call stamp,$(top_dir)/pdn.odb flow/scan_swap.tcl $(top_settings) $(top_sdc),$(PNR_STAMP))

$(top_dir)/scan_swap.odb: $(top_dir)/scan_swap.stamp $(top_dir)/pdn.odb
	$(call layout_stage,top,scan_swap)

$(top_dir)/global_place.stamp: FORCE $(top_dir)/scan_swap.odb
	$(call stamp,$(top_dir)/scan_swap.odb flow/top_global_place.tcl $(top_settings) $(top_sdc),$(PNR_STAMP))

$(top_dir)/global_place.odb: $(top_dir)/global_place.stamp $(top_dir)/scan_swap.odb
	$(call layout_stage,top,top_global_place)

$(top_dir)/scan_stitch.stamp: FORCE $(top_dir)/global_place.odb
	$(call stamp,$(top_dir)/global_place.odb flow/scan_stitch.tcl $(top_settings) $(top_sdc),$(PNR_STAMP))

$(top_dir)/scan_stitch.odb: $(top_dir)/scan_stitch.stamp $(top_dir)/global_place.odb
	$(call layout_stage,top,scan_stitch)

$(top_dir)/place.stamp: FORCE $(top_dir)/scan_stitch.odb
	$(call stamp,$(top_dir)/scan_stitch.odb flow/place.tcl $(top_settings) $(top_sdc),$(PNR_STAMP))

$(top_dir)/place.odb: $(top_dir)/place.stamp $(top_dir)/scan_stitch.odb
	$(call layout_stage,top,place)

# The hub must stay at or under its density limit after placement.
$(top_dir)/reports/regions.txt: $(top_dir)/place.odb flow/top_regions.tcl
	$(call layout_stage,top,top_regions)

$(top_dir)/cts.stamp: FORCE $(top_dir)/place.odb
	$(call stamp,$(top_dir)/place.odb flow/cts.tcl flow/scan_order.tcl flow/hold_endpoints.tcl $(top_settings) $(top_sdc),$(PNR_STAMP))

$(top_dir)/cts.odb: $(top_dir)/cts.stamp $(top_dir)/place.odb
	$(call layout_stage,top,cts)

$(top_dir)/route.stamp: FORCE $(top_dir)/cts.odb
	$(call stamp,$(top_dir)/cts.odb flow/route.tcl flow/top_channel.tcl flow/hold_endpoints.tcl $(top_settings) $(top_sdc),$(PNR_STAMP))

$(top_dir)/route.odb: $(top_dir)/route.stamp $(top_dir)/cts.odb
	$(call layout_stage,top,route)

$(top_dir)/finish.stamp: FORCE $(top_dir)/route.odb
	$(call stamp,$(top_dir)/route.odb flow/top_finish.tcl flow/top_spares.tcl flow/hold_endpoints.tcl $(top_settings) $(top_sdc),$(PNR_STAMP))

$(top_dir)/finish.odb: $(top_dir)/finish.stamp $(top_dir)/route.odb
	$(call layout_stage,top,top_finish)

$(top_dir)/final.stamp: FORCE $(top_dir)/finish.odb
	$(call stamp,$(top_dir)/finish.odb flow/final.tcl $(top_settings) $(top_sdc),$(PNR_STAMP))

$(top_dir)/final.odb: $(top_dir)/final.stamp $(top_dir)/finish.odb
	$(call layout_stage,top,final)

# The top's cells are streamed as for the bank, which leaves the banks empty.
# The bank's own GDS then fills the bank cell.
$(top_dir)/final.gds: $(top_dir)/final.odb $(bank_gds) scripts/merge_gds.py scripts/insert_block_gds.py flow/kit.tcl
	@echo "[top] GDS"
	$(GDS_MERGE) --def $(top_dir)/final.def --out $(top_dir)/cells.gds \
	  > $(top_dir)/logs/gds.log 2>&1 || { tail -30 $(top_dir)/logs/gds.log; exit 1; }
	$(BLOCK_GDS_INSERT) --layout $(top_dir)/cells.gds --block $(bank_gds) --cell teruelo_bank --out $@ \
	  >> $(top_dir)/logs/gds.log 2>&1 || { tail -30 $(top_dir)/logs/gds.log; exit 1; }
	@rm -f $(top_dir)/cells.gds

$(top_dir)/final.png: $(top_dir)/final.odb scripts/layout_image.tcl
	BUILD_DIR=$(top_dir) IMAGE=$@ IMAGE_WIDTH=480 $(LAYOUT_IMAGE) scripts/layout_image.tcl \
	  > $(top_dir)/logs/image.log 2>&1 || { tail -30 $(top_dir)/logs/image.log; exit 1; }

# Clock arrivals on the extracted layout, to hold the tree to the banks'
# insertion delay and the port registers to the mean
$(top_dir)/reports/clock_balance.txt: $(top_dir)/final.odb scripts/top_clock_report.tcl
	LEVEL=top BUILD_DIR=$(top_dir) THREADS=$(THREADS) $(PNR) scripts/top_clock_report.tcl \
	  > $(top_dir)/logs/clock_report.log 2>&1 || { tail -30 $(top_dir)/logs/clock_report.log; exit 1; }

synth-top: $(top_dir)/synth.v
floorplan-top: $(top_dir)/floorplan.odb
pdn-top: $(top_dir)/pdn.odb
scan-top: $(top_dir)/scan_stitch.odb
place-top: $(top_dir)/place.odb
regions-top: $(top_dir)/reports/regions.txt
cts-top: $(top_dir)/cts.odb
route-top: $(top_dir)/route.odb
finish-top: $(top_dir)/finish.odb
final-top: $(top_dir)/final.odb
gds-top: $(top_dir)/final.gds
image-top: $(top_dir)/final.png
clocks-top: $(top_dir)/reports/clock_balance.txt
	@grep -E "^clock balance:" $< && grep -q "^clock balance:.*PASS$$" $<

clean-top:
	rm -rf $(top_dir)
