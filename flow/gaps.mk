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

# Placed cells by kind, the flow's buffers drawn by kind, and the nets of the
# netlist that these buffers split. CELL_KINDS_DEFS holds LABEL=DEF pairs,
# one column each. The picture and the list of nets are written beside the
# DEF unless REPAIR_OUT names another stem.
CELL_KINDS_DEFS ?= top=$(GAPS_TOP_DEF)
REPAIR_DEF ?= $(GAPS_TOP_DEF)
REPAIR_OUT ?= $(basename $(REPAIR_DEF))
kinds_lefs = $(gaps_lefs) $(foreach sram,$(bank_srams),$(kit_dir)/lef/$(sram).lef)

.PHONY: cell-kinds repair-image-top repair-nets-top
cell-kinds:
	python3 scripts/cell_kinds.py $(addprefix --def ,$(CELL_KINDS_DEFS)) $(addprefix --lef ,$(kinds_lefs))

repair-image-top:
	python3 scripts/repair_image.py --def $(REPAIR_DEF) $(addprefix --lef ,$(kinds_lefs)) \
	  --out $(REPAIR_OUT)_buffers.png

repair-nets-top:
	python3 scripts/repair_nets.py --def $(REPAIR_DEF) $(addprefix --lef ,$(kinds_lefs)) \
	  --nets $(REPAIR_OUT)_buffer_nets.tsv
