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

# Fail where a log tells of a constraint that matches nothing
# SDC-002 is gatesyn's word for an SDC line that it drops. STA warnings that an object is not found, or that
# an exception does nothing, come from laypnr.
UNMATCHED_MESSAGES := \[SDC-002\]|\[WARNING STA-[0-9]+\] .*(not found|does nothing)
unmatched_constraints = ! grep -H -E '$(UNMATCHED_MESSAGES)' $(1)

# Simulate a testbench
# $(call simulate,file list,top,seed)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS)

# Prove a netlist equal to its RTL
# $(call prove,top,RTL files,netlist,folder,clocks,held inputs,outputs left out,Liberty,synthesis stages)
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so the job runs in the
# real folder with its inputs one folder below. The outputs left out are taken off the reference here
# and must already be off the netlist. Where the reference's findings name an x (an index past the end
# of a vector, say), the job takes golden_x: dont_care, as gatesyn's help on ref asks, and says so. Only
# exit 0 is a proof: 1 is a difference and 2 no answer.
EQUIV_BUDGET ?= 300
comma := ,
space := $(subst ,, )
quote_list = $(subst ' ','$(comma) ',$(foreach word,$(1),'$(word)'))
prove = rm -rf $(4) && mkdir -p $(4)/in && \
  $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(8)) $(addprefix --remove-port ,$(7)) \
    -o $(4)/in/reference.v --findings $(4)/reference.findings $(2) > $(4)/reference.log 2>&1 \
    || { tail -n 20 $(4)/reference.log; false; } && \
  golden_x=free && \
  if grep -E '^(x|undriven|full_case|parallel_case) ' $(4)/reference.findings; then golden_x=dont_care; fi && \
  echo "reference: golden_x $$golden_x" && \
  cp $(3) $(4)/in/netlist.v && cp -r $(9) $(4)/in/stages && \
  sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call quote_list,$(8))|" -e "s|@CLOCKS@|$(call quote_list,$(5))|" \
    -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(6))))|" -e "s|@GOLDEN_X@|$$golden_x|" \
    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equiv_job.yaml > $(4)/job.yaml && \
  cd $$(realpath $(4)) && { $(EQUIV_TOOL) --config job.yaml > prove.log 2>&1; status=$$?; \
    grep -h "Verdict" prove.log || tail -n 20 prove.log; exit $$status; }
