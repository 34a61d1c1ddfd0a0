# Tool command lines. Every run is pinned to CPUS and uses THREADS threads.

THREADS ?= 8
CPUS ?= 0-7
PIN_CPUS = taskset -c $(CPUS)

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr

SYNTH = $(PIN_CPUS) $(SYNTH_TOOL) tools/synth.tcl
PNR = $(PIN_CPUS) $(PNR_TOOL) -exit
