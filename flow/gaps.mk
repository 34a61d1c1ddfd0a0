# Widest gap without logic in the top's arms and channels, on its routed
# layout. A gap over GAPS_LIMIT fails.

.PHONY: check-gaps-top

GAPS_TOP_DEF ?= $(BUILD_ROOT)/top/final.def
GAPS_BANK_LEF ?= $(BUILD_ROOT)/bank/abstract/teruelo_bank.lef
GAPS_LIMIT ?= 12.0

gaps_lefs = $(kit_dir)/lef/asap7_tech_1x_201209.lef $(kit_cell_lefs) \
  $(foreach sram,$(top_srams),$(kit_dir)/lef/$(sram).lef) $(GAPS_BANK_LEF)

check-gaps-top:
	python3 scripts/check_gaps.py --def $(GAPS_TOP_DEF) $(addprefix --lef ,$(gaps_lefs)) --limit $(GAPS_LIMIT)

# Picture of the logic cells and macros, spare gates marked
.PHONY: cells-image-top
cells-image-top:
	python3 scripts/cells_image.py --def $(GAPS_TOP_DEF) $(addprefix --lef ,$(gaps_lefs)) --out $(dir $(GAPS_TOP_DEF))final_cells.png
