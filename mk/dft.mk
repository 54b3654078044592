# Scan and threshold checks

include tools/dft.mk

DFT ?= build/dft
SCAN_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

.PHONY: scan-port scan-top slvt

# Trace the chains of a netlist, write its bench and shift every chain in the simulator
# Extra arguments go to the tracer, such as --simulate-netlist to run a changed copy against the chains of
# the original.
# $(call scan_check,target,netlists,models,folder,extra arguments)
scan_check = \
  if [ -z "$(SCAN_MODELS)" ]; then echo "$(1): no cell models under $(FLOW_HOME)"; exit 1; fi; \
  python3 scripts/scan_bench.py $(2) --out $(4) --models $(3) $(5) || exit 1; \
  echo "$(1): shifting every chain in the simulator"; \
  $(call scan_simulate,$(4)/files.f,scan_tb,$(4)/simulate.log); status=$$?; \
  grep -h "^scan: \(PASS\|FAIL\|[0-9]* passed\)" $(4)/simulate.log | sed 's/^scan: /$(1): /'; \
  if [ $$status -ne 0 ] || ! grep -q "^scan: [1-9][0-9]* passed, 0 failed$$" $(4)/simulate.log; then \
    grep -q "^scan: [0-9]* passed" $(4)/simulate.log || tail -n 20 $(4)/simulate.log; \
    echo "$(1): failed, see $(4)/simulate.log"; exit 1; fi

# Partition
SCAN_PORT_NETLIST ?= $(PORT)/placed.v
SCAN_PORT_OUT ?= $(DFT)/port

scan-port: $(SCAN_PORT_NETLIST)
	@echo "scan-port: chains of $(SCAN_PORT_NETLIST)"
	@$(call scan_check,scan-port,$(SCAN_PORT_NETLIST),$(SCAN_MODELS),$(SCAN_PORT_OUT),$(SCAN_PORT_ARGS))

# Top, with the partition's own netlist in each of its eight places
# The placed top database holds the partition as a block, so the partition's netlist is read after the
# top's and the chains are traced through it.
SCAN_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
SCAN_TOP_NETLIST ?= $(DFT)/top/placed.v
SCAN_TOP_BLOCKS ?= $(PORT)/placed.v
SCAN_TOP_MODELS = $(SCAN_MODELS) tb/models/fakeram_256x128.v
SCAN_TOP_OUT ?= $(DFT)/top/bench

# Write the top's netlist from a copy of its placed or final database
$(SCAN_TOP_NETLIST): $(SCAN_TOP_ODB) $(PORT_SCRIPTS)/export_netlist.tcl
	@echo "scan-top: netlist of $(SCAN_TOP_ODB)"
	@mkdir -p $(@D)
	@cp $(SCAN_TOP_ODB) $(@D)/placed.odb
	@$(call layout_script,$(PORT_SCRIPTS)/export_netlist.tcl,$(@D)/export_netlist.log,\
	  PLACED_ODB=$(@D)/placed.odb PLACED_NETLIST=$@ EQUIV_NETLIST=$(@D)/placed_copy.v SCAN_OUTPUTS=)

scan-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_BLOCKS)
	@echo "scan-top: chains of $(SCAN_TOP_NETLIST) with $(SCAN_TOP_BLOCKS) in each partition"
	@$(call scan_check,scan-top,$(SCAN_TOP_NETLIST) $(SCAN_TOP_BLOCKS),$(SCAN_TOP_MODELS),$(SCAN_TOP_OUT),\
	  --top dedup_top $(SCAN_TOP_ARGS))

# SLVT share of each level's latest netlist or placed design
# The newest existing file of a level stands for its latest stage.
latest = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))))
SLVT_PORT_FILES ?= $(addprefix $(PORT_RESULTS)/,6_final.v 6_final.def) $(PORT)/placed.v $(PORT)/placed.def $(PORT_NETLIST)
SLVT_TOP_FILES ?= $(addprefix $(TOP_RESULTS)/,6_final.v 6_final.def 3_place.def) $(DFT)/top/placed.v $(TOP_NETLIST)

slvt:
	@port="$(call latest,$(SLVT_PORT_FILES))"; top="$(call latest,$(SLVT_TOP_FILES))"; \
	[ -n "$$port" ] || { echo "slvt: no netlist of dedup_port"; exit 1; }; \
	[ -n "$$top" ] || { echo "slvt: no netlist of dedup_top"; exit 1; }; \
	python3 scripts/slvt_share.py $$port $$top
