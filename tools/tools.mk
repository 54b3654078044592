# Tools of the flow

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= $(shell command -v laypnr)
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Give the stock flow the router, also where a fragment calls the flow itself
export OPENROAD_EXE := $(LAYOUT_TOOL)

# Synthesize a level
# $(call synthesize,top,file lists,sdc,output folder,hardened blocks,their Liberty,their LEF)
synthesize = mkdir -p $(4) && \
  env FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_LISTS="$(2)" SYNTH_SDC=$(3) \
    SYNTH_OUT=$(4) SYNTH_BLOCKS="$(5)" SYNTH_BLOCK_LIBS="$(6)" SYNTH_BLOCK_LEFS="$(7)" \
    $(SYNTH_TOOL) --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -n 30 $(4)/synth.log; false; }

# Run targets of the stock layout flow on a level
# $(call layout,config,level build folder,targets)
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2)/orfs PROJECT_ROOT=$(ROOT) LEVEL_BUILD=$(2) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) $(3)

# Run a layout script with its settings in the environment
# $(call layout_script,script,log,variables)
layout_script = env FLOW_HOME=$(FLOW_HOME) $(3) $(LAYOUT_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -n 30 $(2); false; }

# Simulate a testbench
# $(call simulate,file list,top,seed)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS)

# Prove a netlist equal to its reference, from the job's own folder
# $(call prove,folder,job)
prove = cd $(1) && $(EQUIV_TOOL) --config $(2) --threads $(THREADS)
