# Tool command lines of our own checks: scan shift and reset simulation,
# the netlist of a placed top, and equivalence. The targets are in the
# Makefile. These runs stay on CHECK_CPUS, away from the layout runs.

CHECK_CPUS ?= 8-11
CHECK_THREADS ?= 4
PIN_CHECK_CPUS = taskset -c $(CHECK_CPUS)

# Simulation, four-state. Gate netlists run with the kit's cell models and
# without their timing blocks.
SIM_TOOL = poppy
GATE_SIM = $(PIN_CHECK_CPUS) $(SIM_TOOL) sim --threads $(CHECK_THREADS) -nospecify
RTL_SIM = $(PIN_CHECK_CPUS) $(SIM_TOOL) sim --threads $(CHECK_THREADS) -nospecify --seed 1
# $(1) bench top, $(2) file of plusargs
sim_top = --top $(1)
sim_define = +define+$(1)
sim_plusargs = -f $(1)

# Netlist of a layout database: $(1) .odb, $(2) netlist
write_netlist = ODB=$(1) NETLIST=$(2) $(PIN_CHECK_CPUS) $(PNR_TOOL) -exit scripts/write_netlist.tcl

# Flat timing of the top and its banks, one mode and corner a run, with its
# inputs in the FLAT_* variables of the environment
FLAT_STA = $(PIN_CHECK_CPUS) $(PNR_TOOL) -exit scripts/flat_timing.tcl
CLOCK_REPORT = $(PIN_CHECK_CPUS) $(PNR_TOOL) -exit scripts/top_clock_report.tcl

# Port timing of a hand-off view with its own SDC, inputs in the HANDOFF_*
# variables of the environment. It runs in OpenSTA, as sign-off does:
# laypnr takes a reference pin's late arrival on the hold side and removes
# common path pessimism from it, and was 25 ps off sign-off's port slacks.
HANDOFF_STA = $(PIN_CHECK_CPUS) sta -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/handoff_port_timing.tcl

# Parasitics of the hand-off views, in OpenROAD's extraction, which sign-off
# runs. laypnr's own extraction put the bank's capacitance 8.7% over
# sign-off's and took no resistance from the cut layers.
HANDOFF_EXTRACT = $(PIN_CPUS) openroad -no_init -no_splash -threads 1 -exit

# Equivalence. The synthesis of tools/synth.tcl is run again with its inner
# stages kept as hints; it writes the same netlist as the flow's.
EQ_TOOL = eqcheck
EQ_BUDGET_S ?= 600
EQ_JOB_TEMPLATE = tools/eqcheck/job.yaml.in
EQ_STAGES_SCRIPT = tools/eqcheck/synth_stages.tcl
# $(1) level, $(2) output folder, $(3) sources
eq_stages = LEVEL=$(1) BUILD_DIR=$(2) BANK_ABSTRACT_DIR=$(abspath $(BUILD_ROOT))/bank/abstract STAGES_DIR=$(2)/stages THREADS=$(CHECK_THREADS) RTL_FILES="$(3)" \
  $(PIN_CHECK_CPUS) $(SYNTH_TOOL) $(EQ_STAGES_SCRIPT)
# $(1) top, $(2) Liberty files, $(3) black boxes, $(4) reference file, $(5) sources
eq_reference = $(PIN_CHECK_CPUS) $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(2)) \
  $(addprefix --blackbox ,$(3)) --remove-port scan_out --findings $(4).findings -o $(4) $(5)
EQCHECK = $(PIN_CHECK_CPUS) $(EQ_TOOL) --config job.yaml

eq_comma := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_list = $(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(foreach item,$(1),'$(item)')))

# One proof: $(1) folder, $(2) top, $(3) Liberty files of the reference,
# $(4) Liberty files of the netlist, $(5) black boxes, $(6) clocks,
# $(7) netlist, $(8) sources. The checker refuses a path through a
# symbolic link and inputs in its own folder, so it runs in the real folder
# with its inputs in in/. The black boxes are added to the stages, which
# name them but do not define them.
define eq_run
	rm -rf $(1)/in && mkdir -p $(1)/in
	cp -r $(1)/synth/stages $(1)/in/stages
	python3 scripts/remove_ports.py --top $(2) --port scan_out $(7) $(1)/in/net.v
	$(call eq_reference,$(2),$(3),$(5),$(1)/in/ref.v,$(8)) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	for stage in $(1)/in/stages/*.v; do tail -n +2 $(1)/in/ref.v.boxes >> $$stage; done
	sed -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$(call eq_list,$(4))|" -e "s|@CLOCKS@|$(call eq_list,$(6))|" \
	  -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" $(EQ_JOB_TEMPLATE) > $(1)/job.yaml
	cd "$$(readlink -f $(1))" && { $(EQCHECK) > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status; }
endef
