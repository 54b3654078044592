# Top-level floorplan and placement

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_BUILD    ?= build/flow-top
THREADS      ?= 4

# Inputs from synthesis and the partition flow
TOP_NETLIST        ?= build/flow/dedup_top/synth/dedup_top.v
TOP_SDC            ?= constraints/dedup_top.sdc
PORT_VIEW_LEF      ?= build/flow/dedup_port/dedup_port.lef
PORT_VIEW_LIB      ?= build/flow/dedup_port/dedup_port_slow.lib
PORT_VIEW_LIB_FAST ?= build/flow/dedup_port/dedup_port_fast.lib
PORT_VIEW_GDS      ?=

TOP_RESULTS := $(TOP_BUILD)/results/asap7/dedup_top/base
TOP_IMAGE   ?= doc/img/dedup_top_floorplan.png

# Run stages of the stock flow without its own date checks
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW_DIR)/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)) \
	NUM_CORES=$(THREADS) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
	TOP_SDC=$(abspath $(TOP_SDC)) \
	PORT_VIEW_LEF=$(abspath $(PORT_VIEW_LEF)) \
	PORT_VIEW_LIB=$(abspath $(PORT_VIEW_LIB)) \
	PORT_VIEW_LIB_FAST=$(abspath $(PORT_VIEW_LIB_FAST)) \
	PORT_VIEW_GDS=$(if $(PORT_VIEW_GDS),$(abspath $(PORT_VIEW_GDS)))

# Rewrite a stage's checksum file only when its inputs' content changes
define top-checksum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Show the tail of a failed stage's log
top-log-tail = || { tail -n 40 $(1); false; }

.PHONY: floorplan-top place-top image-top cts-top clock-report-top top-always
top-always:

# Floorplan: netlist into the database, die, blocks, taps and grid
$(TOP_BUILD)/floorplan.sha256: $(TOP_NETLIST) $(PORT_VIEW_LEF) $(PORT_VIEW_LIB) $(PORT_VIEW_LIB_FAST) top-always
	$(call top-checksum,$(TOP_NETLIST) $(TOP_SDC) $(PORT_VIEW_LEF) $(PORT_VIEW_LIB) $(PORT_VIEW_LIB_FAST) \
	  $(addprefix $(TOP_FLOW_DIR)/,config.mk floorplan.tcl tapcell.tcl pdn.tcl rc.tcl ../dedup_port/scan_swap.tcl))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.sha256
	$(if $(OPENROAD_EXE),,$(error OPENROAD_EXE must name the place-and-route tool, as tools/tools.mk does))
	@echo "floorplan-top: die, partitions, banks, taps and grid"
	@mkdir -p $(TOP_RESULTS)
	@cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	@cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	@$(TOP_FLOW) do-1_synth do-floorplan > $(TOP_BUILD)/floorplan.log 2>&1 $(call top-log-tail,$(TOP_BUILD)/floorplan.log)
	@grep -h "^floorplan: \|^scan: [0-9]" $(TOP_BUILD)/floorplan.log | awk '!seen[$$0]++' | sed 's/^[a-z]*: /floorplan-top: /'

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

# Placement: pins, global and detailed placement, checks
$(TOP_BUILD)/place.sha256: $(TOP_RESULTS)/2_floorplan.odb top-always
	$(call top-checksum,$(TOP_RESULTS)/2_floorplan.odb $(addprefix $(TOP_FLOW_DIR)/,config.mk pins.tcl repair_timing.tcl \
	  release_guides.tcl place.tcl ../dedup_port/scan_stitch.tcl ../dedup_port/place_checks.tcl))

$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/place.sha256
	$(if $(OPENROAD_EXE),,$(error OPENROAD_EXE must name the place-and-route tool, as tools/tools.mk does))
	@echo "place-top: pins, global and detailed placement, checks"
	@$(TOP_FLOW) do-place > $(TOP_BUILD)/place.log 2>&1 $(call top-log-tail,$(TOP_BUILD)/place.log)
	@grep -h "^pins: \|^repair: \|^place: \|^scan: chain\|^checks: " $(TOP_BUILD)/place.log | sed 's/^[a-z]*: /place-top: /'

# Placed timing at the slow corner, with the partitions by their slow view
TOP_SLOW_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(PORT_VIEW_LIB)

$(TOP_BUILD)/timing/timing_summary.txt: $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_FLOW_DIR)/report_timing.tcl \
	  $(TOP_FLOW_DIR)/../dedup_port/report_timing.tcl
	@echo "place-top: slow-corner timing of the placed top"
	@mkdir -p $(@D)
	@$(call layout_script,$(TOP_FLOW_DIR)/report_timing.tcl,$(@D)/timing.log,\
	  PLACED_ODB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=$(TOP_SDC) REPORT_DIR=$(@D) SLOW_LIBS="$(TOP_SLOW_LIBS)" \
	  REPORT_GROUPS="clk_core hclk $(addprefix clk_rx,0 1 2 3 4 5 6 7) {path delay} asynchronous")
	@sed 's/^/place-top: /' $@
	@grep -h "^timing: flush\|^timing: worst" $(@D)/timing.log | sed 's/^timing: /place-top: /'

place-top: $(TOP_BUILD)/timing/timing_summary.txt

# Picture of the placed top, drawn from its DEF
$(TOP_IMAGE): $(TOP_RESULTS)/3_place.odb $(TOP_FLOW_DIR)/image.tcl
	@echo "image-top: $@"
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen \
	TOP_IMAGE_DEF=$(TOP_RESULTS)/3_place.def \
	TOP_IMAGE_LEFS="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) $(PORT_VIEW_LEF)" \
	TOP_IMAGE=$@ \
	openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW_DIR)/image.tcl > $(TOP_BUILD)/image.log 2>&1 $(call top-log-tail,$(TOP_BUILD)/image.log)

image-top: $(TOP_IMAGE)

# Clock tree: trunk, hub gates, branch trees and their padding
# The tree is balanced against the partition's clock-tree view where the partition flow has written one, since
# the placed view carries no clock latency. The stage times the top with that view alone, copied beside the
# tree because the partition flow can rewrite it at any time.
PORT_TREE_LIB ?= $(firstword $(wildcard build/flow/dedup_port/routed/dedup_port_slow.lib) $(PORT_VIEW_LIB))
TREE_LIMITS   := $(TOP_FLOW_DIR)/clock_limits.tcl
TOP_CTS_ODB   := $(TOP_RESULTS)/4_cts.odb
TOP_CTS_VIEW  := $(TOP_RESULTS)/4_cts_dedup_port_slow.lib
TOP_TREE_LIBS  = $(filter-out $(PORT_VIEW_LIB),$(TOP_SLOW_LIBS)) $(TOP_CTS_VIEW)

$(TOP_BUILD)/cts.sha256: $(TOP_RESULTS)/3_place.odb top-always
	$(call top-checksum,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(PORT_TREE_LIB) $(TREE_LIMITS) \
	  tools/trunk_layers.tcl $(addprefix $(TOP_FLOW_DIR)/,cts.tcl cts_balance.tcl clock_leaves.tcl rc.tcl))

$(TOP_CTS_ODB): $(TOP_BUILD)/cts.sha256
	@echo "cts-top: trunk, hub gates, branch trees and padding, balanced with $(PORT_TREE_LIB)"
	@cp $(PORT_TREE_LIB) $(TOP_CTS_VIEW)
	@$(call layout_script,$(TOP_FLOW_DIR)/cts.tcl,$(TOP_BUILD)/cts.log,\
	  PLACED_ODB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=$(TOP_SDC) SLOW_LIBS="$(TOP_TREE_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TRUNK_LAYERS_TCL=tools/trunk_layers.tcl \
	  TREE_ODB=$(TOP_RESULTS)/4_1_cts_tree.odb)
	@$(call layout_script,$(TOP_FLOW_DIR)/cts_balance.tcl,$(TOP_BUILD)/cts_balance.log,\
	  TREE_ODB=$(TOP_RESULTS)/4_1_cts_tree.odb TIMING_SDC=$(TOP_SDC) SLOW_LIBS="$(TOP_TREE_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PORT_TREE_LIB=$(TOP_CTS_VIEW) CLOCK_LIMITS=$(TREE_LIMITS) \
	  CTS_ODB=$@ CTS_DEF=$(TOP_RESULTS)/4_cts.def)
	@grep -h "^cts: " $(TOP_BUILD)/cts.log $(TOP_BUILD)/cts_balance.log | sed 's/^cts: /cts-top: /'

cts-top: $(TOP_CTS_ODB)

# Clock figures of the tree against their limits, at the slow corner in mode func
CLOCK_ODB    ?= $(TOP_CTS_ODB)
CLOCK_LIMITS ?= $(TREE_LIMITS)
CLOCK_REPORT ?= $(TOP_BUILD)/clock/clock_report.txt

clock-report-top: $(CLOCK_ODB)
	@echo "clock-report-top: $(CLOCK_ODB) against $(CLOCK_LIMITS)"
	@mkdir -p $(dir $(CLOCK_REPORT))
	@$(call layout_script,scripts/clock_report.tcl,$(basename $(CLOCK_REPORT)).log,\
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SDC=$(TOP_SDC) CLOCK_LIBS="$(TOP_TREE_LIBS)" CLOCK_LIMITS=$(CLOCK_LIMITS) \
	  CLOCK_RC=$(TOP_FLOW_DIR)/rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PORT_VIEW_LIB=$(TOP_CTS_VIEW) \
	  CLOCK_REPORT=$(CLOCK_REPORT))
	@sed 's/^/clock-report-top: /' $(CLOCK_REPORT)
