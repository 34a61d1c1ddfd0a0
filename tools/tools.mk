# Tool command lines. Every run is pinned to CPUS and uses THREADS threads.

THREADS ?= 8
CPUS ?= 0-7
PIN_CPUS = taskset -c $(CPUS)

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr

SYNTH = $(PIN_CPUS) $(SYNTH_TOOL) tools/synth.tcl
PNR = $(PIN_CPUS) $(PNR_TOOL) -exit

# Router steps that the flow scripts call where they exist
PNR_HOOKS = tools/pnr_hooks.tcl

# What a stage's stamp records of the tools: the thread count changes the
# results, the CPUs they are pinned to do not.
SYNTH_STAMP = $(SYNTH_TOOL) tools/synth.tcl $(THREADS)
PNR_STAMP = $(PNR_TOOL) -exit $(THREADS)

# Open tools: the GDS merge (KLayout's Python module) and layout pictures
PYTHON_EXE ?= /opt/eda/bin/python3
GDS_MERGE = $(PIN_CPUS) $(PYTHON_EXE) scripts/merge_gds.py
BLOCK_GDS_INSERT = $(PIN_CPUS) $(PYTHON_EXE) scripts/insert_block_gds.py
LAYOUT_IMAGE = QT_QPA_PLATFORM=offscreen $(PIN_CPUS) openroad -no_init -exit
