# Top-level floorplan and placement

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_BUILD    ?= build/flow-top
THREADS      ?= 4

# Inputs from synthesis and the partition flow
# The top is laid out around the routed partition: its abstract, its timing views written from the extracted
# wires, and its GDS, which the route stage of the partition makes.
TOP_NETLIST       ?= build/flow/dedup_top/synth/dedup_top.v
TOP_SDC           ?= constraints/dedup_top.sdc
TOP_SHIFT_SDC     ?= constraints/dedup_top_shift.sdc
TOP_PORT_DIR      ?= build/flow/dedup_port/routed
TOP_PORT_LEF      ?= $(TOP_PORT_DIR)/dedup_port.lef
TOP_PORT_LIB      ?= $(TOP_PORT_DIR)/dedup_port_slow.lib
TOP_PORT_LIB_FAST ?= $(TOP_PORT_DIR)/dedup_port_fast.lib
TOP_PORT_GDS      ?= $(TOP_PORT_DIR)/dedup_port.gds

TOP_RESULTS := $(TOP_BUILD)/results/asap7/dedup_top/base
TOP_IMAGE   ?= doc/img/dedup_top_floorplan.png

# Run stages of the stock flow without its own date checks
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW_DIR)/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)) \
	NUM_CORES=$(THREADS) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
	TOP_SDC=$(abspath $(TOP_SDC)) \
	PORT_VIEW_LEF=$(abspath $(TOP_PORT_LEF)) \
	PORT_VIEW_LIB=$(abspath $(TOP_PORT_LIB)) \
	PORT_VIEW_LIB_FAST=$(abspath $(TOP_PORT_LIB_FAST)) \
	PORT_VIEW_GDS=$(abspath $(TOP_PORT_GDS)) \
	TOP_HOLD_SETUP_MARGIN=$(TOP_HOLD_SETUP_MARGIN)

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
$(TOP_BUILD)/floorplan.sha256: $(TOP_NETLIST) $(TOP_PORT_LEF) $(TOP_PORT_LIB) $(TOP_PORT_LIB_FAST) top-always
	$(call top-checksum,$(TOP_NETLIST) $(TOP_SDC) $(TOP_PORT_LEF) $(TOP_PORT_LIB) $(TOP_PORT_LIB_FAST) \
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
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(TOP_PORT_LIB)
TOP_FAST_LIBS = $(filter-out %_250407.lib.gz,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_FF_nldm_2*.lib*))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(TOP_PORT_LIB_FAST)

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
	TOP_IMAGE_LEFS="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) $(TOP_PORT_LEF)" \
	TOP_IMAGE=$@ \
	openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW_DIR)/image.tcl > $(TOP_BUILD)/image.log 2>&1 $(call top-log-tail,$(TOP_BUILD)/image.log)

image-top: $(TOP_IMAGE)

# Clock tree: trunk, hub gates, branch trees and their padding
# The tree is balanced against the routed partition's slow view, whose arcs carry the partition's own tree.
# The stage times the top with that view, copied beside the tree because the partition flow can rewrite it
# at any time.
PORT_TREE_LIB ?= $(TOP_PORT_LIB)
TREE_LIMITS   := $(TOP_FLOW_DIR)/clock_limits.tcl
TOP_TREE_ODB  := $(TOP_RESULTS)/4_2_cts_balanced.odb
TOP_CTS_ODB   := $(TOP_RESULTS)/4_cts.odb
TOP_CTS_VIEW  := $(TOP_RESULTS)/4_cts_dedup_port_slow.lib
TOP_TREE_LIBS  = $(filter-out $(TOP_PORT_LIB),$(TOP_SLOW_LIBS)) $(TOP_CTS_VIEW)

$(TOP_BUILD)/cts.sha256: $(TOP_RESULTS)/3_place.odb top-always
	$(call top-checksum,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(PORT_TREE_LIB) $(TREE_LIMITS) \
	  tools/trunk_layers.tcl tools/wire_estimate.tcl $(addprefix $(TOP_FLOW_DIR)/,cts.tcl cts_balance.tcl clock_leaves.tcl rc.tcl))

$(TOP_TREE_ODB): $(TOP_BUILD)/cts.sha256
	@echo "cts-top: trunk, hub gates, branch trees and padding, balanced with $(PORT_TREE_LIB)"
	@cp $(PORT_TREE_LIB) $(TOP_CTS_VIEW)
	@$(call layout_script,$(TOP_FLOW_DIR)/cts.tcl,$(TOP_BUILD)/cts.log,\
	  PLACED_ODB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=$(TOP_SDC) SLOW_LIBS="$(TOP_TREE_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TRUNK_LAYERS_TCL=tools/trunk_layers.tcl \
	  TREE_ODB=$(TOP_RESULTS)/4_1_cts_tree.odb)
	@$(call layout_script,$(TOP_FLOW_DIR)/cts_balance.tcl,$(TOP_BUILD)/cts_balance.log,\
	  TREE_ODB=$(TOP_RESULTS)/4_1_cts_tree.odb TIMING_SDC=$(TOP_SDC) SLOW_LIBS="$(TOP_TREE_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PORT_TREE_LIB=$(TOP_CTS_VIEW) CLOCK_LIMITS=$(TREE_LIMITS) \
	  WIRE_ESTIMATE_TCL=tools/wire_estimate.tcl \
	  CTS_ODB=$@ CTS_DEF=$(TOP_RESULTS)/4_2_cts_balanced.def)
	@grep -h "^cts: " $(TOP_BUILD)/cts.log $(TOP_BUILD)/cts_balance.log | sed 's/^cts: /cts-top: /'

# Repair setup and hold at both corners against the constraints read with the tree built
# The stock flow's global route loads 4_cts.odb with 4_cts.sdc, a copy of the constraints that its hook reads
# again once the tree counts.
TOP_SETUP_MARGIN ?= 0
TOP_HOLD_MARGIN  ?= 15
TOP_HOLD_SETUP_MARGIN ?= 30

$(TOP_BUILD)/repair.sha256: $(TOP_TREE_ODB) top-always
	$(call top-checksum,$(TOP_TREE_ODB) $(TOP_SDC) $(TOP_PORT_LIB_FAST) tools/wire_estimate.tcl $(addprefix $(TOP_FLOW_DIR)/,repair.tcl rc.tcl))

$(TOP_CTS_ODB): $(TOP_BUILD)/repair.sha256
	@echo "repair-top: setup and hold repair after the tree at both corners, hold margin $(TOP_HOLD_MARGIN) ps," \
	  "$(TOP_HOLD_SETUP_MARGIN) ps of setup kept in hold repair"
	@$(call layout_script,$(TOP_FLOW_DIR)/repair.tcl,$(TOP_BUILD)/repair.log,\
	  TREE_ODB=$(TOP_TREE_ODB) TIMING_SDC=$(TOP_SDC) SLOW_LIBS="$(TOP_TREE_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  HOLD_SETUP_MARGIN=$(TOP_HOLD_SETUP_MARGIN) WIRE_ESTIMATE_TCL=tools/wire_estimate.tcl \
	  REPAIRED_ODB=$@)
	@cp $(TOP_SDC) $(TOP_RESULTS)/4_cts.sdc
	@grep -h "^repair: " $(TOP_BUILD)/repair.log | sed 's/^repair: /repair-top: /'

cts-top: $(TOP_CTS_ODB)

# Clock figures of the tree against their limits, at the slow corner in mode func
CLOCK_ODB    ?= $(TOP_CTS_ODB)
CLOCK_LIMITS ?= $(TREE_LIMITS)
CLOCK_REPORT ?= $(TOP_BUILD)/clock/clock_report.txt
CLOCK_SPEF   ?=

clock-report-top: $(CLOCK_ODB)
	@echo "clock-report-top: $(CLOCK_ODB) against $(CLOCK_LIMITS)"
	@mkdir -p $(dir $(CLOCK_REPORT))
	@$(call layout_script,scripts/clock_report.tcl,$(basename $(CLOCK_REPORT)).log,\
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SDC=$(TOP_SDC) CLOCK_LIBS="$(TOP_TREE_LIBS)" CLOCK_LIMITS=$(CLOCK_LIMITS) \
	  CLOCK_RC=$(TOP_FLOW_DIR)/rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PORT_VIEW_LIB=$(TOP_CTS_VIEW) \
	  CLOCK_REPORT=$(CLOCK_REPORT) CLOCK_SPEF=$(CLOCK_SPEF) WIRE_ESTIMATE_TCL=tools/wire_estimate.tcl)
	@sed 's/^/clock-report-top: /' $(CLOCK_REPORT)

# Global route, with the stock flow's repair on its wires and antenna repair
.PHONY: grt-top route-top eco-top finish-top views-top image-routed-top
$(TOP_BUILD)/grt.sha256: $(TOP_CTS_ODB) top-always
	$(call top-checksum,$(TOP_CTS_ODB) $(TOP_SDC) $(addprefix $(TOP_FLOW_DIR)/,config.mk pre_grt.tcl post_grt.tcl summary.tcl))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_BUILD)/grt.sha256
	@echo "grt-top: global route, repair on its wires and antenna repair"
	@$(TOP_FLOW) do-5_1_grt > $(TOP_BUILD)/grt.log 2>&1 $(call top-log-tail,$(TOP_BUILD)/grt.log)
	@grep -h "^grt: " $(TOP_BUILD)/grt.log | sed 's/^grt: /grt-top: /'
	@$(call route_overflow,$(TOP_BUILD)/grt.log,grt-top)

grt-top: $(TOP_RESULTS)/5_1_grt.odb

# Detailed route, antenna repair and filler cells
$(TOP_BUILD)/route.sha256: $(TOP_RESULTS)/5_1_grt.odb top-always
	$(call top-checksum,$(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW_DIR)/config.mk)

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_BUILD)/route.sha256
	@echo "route-top: detailed route, antenna repair and filler cells"
	@$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route.sdc > $(TOP_BUILD)/route.log 2>&1 \
	  $(call top-log-tail,$(TOP_BUILD)/route.log)
	@$(call router_violations,$(TOP_BUILD)/route.log,route-top)

# Trim of the tree on the routed database
# The balance works from estimates, which put the routed branches up to about 5 ps off. The trim moves every branch
# whose leaf window lies more than ECO_TOLERANCE off the centre of the limits back toward it, within ECO_AIM where its
# pads allow. It changes the threshold voltage of pads in place, and resizes or adds pads with an incremental route
# of their nets, over at most ECO_ROUNDS rounds of routing, extraction and measurement.
ECO_TOLERANCE ?= 1
ECO_AIM       ?= 0.5
ECO_ROUNDS    ?= 3

$(TOP_BUILD)/eco.sha256: $(TOP_RESULTS)/5_3_fillcell.odb top-always
	$(call top-checksum,$(TOP_RESULTS)/5_3_fillcell.odb $(TOP_SDC) $(TOP_CTS_VIEW) $(TREE_LIMITS) \
	  $(addprefix $(TOP_FLOW_DIR)/,eco_clock.tcl clock_leaves.tcl rc.tcl))

$(TOP_RESULTS)/5_route.odb: $(TOP_BUILD)/eco.sha256
	@echo "eco-top: trim of the clock branches toward the centre of the leaf window, on the extracted wires"
	@$(call layout_script,$(TOP_FLOW_DIR)/eco_clock.tcl,$(TOP_BUILD)/eco_clock.log,\
	  ROUTED_ODB=$(TOP_RESULTS)/5_3_fillcell.odb ECO_ODB=$@ TIMING_SDC=$(TOP_SDC) SLOW_LIBS="$(TOP_TREE_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PORT_TREE_LIB=$(TOP_CTS_VIEW) CLOCK_LIMITS=$(TREE_LIMITS) \
	  ECO_TOLERANCE=$(ECO_TOLERANCE) ECO_AIM=$(ECO_AIM) ECO_ROUNDS=$(ECO_ROUNDS) ECO_SPEF=$(TOP_BUILD)/eco_clock.spef)
	@grep -h "^eco: " $(TOP_BUILD)/eco_clock.log | sed 's/^eco: /eco-top: /'
	@$(call router_violations,$(TOP_BUILD)/eco_clock.log,eco-top,optional)

eco-top route-top: $(TOP_RESULTS)/5_route.odb

# Final database, GDS with the partitions' layout merged in, routed DEF, extraction and timing at both corners
TOP_ROUTED     := $(TOP_BUILD)/routed
TOP_FINAL_ODB  := $(TOP_RESULTS)/6_final.odb
TOP_ROUTED_DEF := $(TOP_ROUTED)/dedup_top.def
TOP_ROUTED_GDS := $(TOP_ROUTED)/dedup_top.gds
TOP_ROUTED_V   := $(TOP_ROUTED)/dedup_top.v
TOP_SPEF       := $(TOP_ROUTED)/dedup_top.spef

$(TOP_BUILD)/finish.sha256: $(TOP_RESULTS)/5_route.odb $(TOP_PORT_GDS) top-always
	$(call top-checksum,$(TOP_RESULTS)/5_route.odb $(TOP_PORT_GDS) $(TOP_SDC) \
	  $(addprefix $(TOP_FLOW_DIR)/,config.mk report_routed.tcl summary.tcl export.tcl))

$(TOP_FINAL_ODB) $(TOP_ROUTED_DEF) $(TOP_ROUTED_GDS) $(TOP_ROUTED_V) $(TOP_SPEF) &: $(TOP_BUILD)/finish.sha256
	@echo "finish-top: final database and GDS with the partitions and banks"
	@$(TOP_FLOW) do-finish do-gds > $(TOP_BUILD)/finish.log 2>&1 $(call top-log-tail,$(TOP_BUILD)/finish.log)
	@mkdir -p $(TOP_ROUTED)
	@cp $(TOP_RESULTS)/6_final.gds $(TOP_ROUTED_GDS)
	@$(call layout_script,$(TOP_FLOW_DIR)/export.tcl,$(TOP_ROUTED)/export.log,\
	  FINAL_ODB=$(TOP_FINAL_ODB) FINAL_DEF=$(TOP_ROUTED_DEF) FINAL_NETLIST=$(TOP_ROUTED_V))
	@echo "finish-top: extraction and timing at both corners"
	@$(call layout_script,$(TOP_FLOW_DIR)/report_routed.tcl,$(TOP_ROUTED)/timing.log,\
	  ROUTED_ODB=$(TOP_FINAL_ODB) TIMING_SDC=$(TOP_SDC) REPORT_DIR=$(TOP_ROUTED) SPEF=$(TOP_SPEF) \
	  SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)")
	@sed 's/^/finish-top: /' $(TOP_ROUTED)/timing_summary.txt

finish-top: $(TOP_ROUTED_DEF) $(TOP_ROUTED_GDS)

# Hand-off views of the top: abstract and one timing view a corner, each corner in a session of its own from
# the constraints without their driving cell, and the routed netlist, SPEF, GDS and both modes' constraints
TOP_VIEWS_DIR := $(TOP_BUILD)/views
TOP_TYPICAL_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_TT_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(TOP_PORT_DIR)/dedup_port_typical.lib
TOP_VIEW_RETIME ?= 0
top_view = $(call layout_script,flow/dedup_port/views.tcl,$(TOP_VIEWS_DIR)/$(1).log,\
  VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_ODB=$(TOP_FINAL_ODB) VIEW_SDC=$(TOP_VIEWS_DIR)/dedup_top_view.sdc \
  VIEW_CLOCK_TREE=1 VIEW_CELL=dedup_top VIEW_SPEF=$(TOP_SPEF) VIEW_LIB=$(TOP_VIEWS_DIR)/dedup_top_$(1).lib \
  VIEW_RETIME_CHECKS=$(TOP_VIEW_RETIME) $(3))

$(TOP_BUILD)/views.sha256: $(TOP_FINAL_ODB) $(TOP_SPEF) top-always
	$(call top-checksum,$(TOP_FINAL_ODB) $(TOP_SPEF) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/dedup_port/views.tcl \
	  $(TOP_PORT_LIB) $(TOP_PORT_DIR)/dedup_port_typical.lib $(TOP_PORT_LIB_FAST))

$(TOP_VIEWS_DIR)/dedup_top.lef: $(TOP_BUILD)/views.sha256
	@echo "views-top: abstract and timing views of the routed top, one corner a session"
	@mkdir -p $(TOP_VIEWS_DIR)
	@grep -v '^[[:space:]]*set_driving_cell' $(TOP_SDC) > $(TOP_VIEWS_DIR)/dedup_top_view.sdc
	@$(call top_view,slow,$(TOP_SLOW_LIBS),VIEW_LEF=$@)
	@$(call top_view,typical,$(TOP_TYPICAL_LIBS))
	@$(call top_view,fast,$(TOP_FAST_LIBS))
	@cp $(TOP_ROUTED_GDS) $(TOP_ROUTED_V) $(TOP_SPEF) $(TOP_VIEWS_DIR)/
	@cp $(TOP_SDC) $(TOP_VIEWS_DIR)/dedup_top_func.sdc
	@cp $(TOP_SHIFT_SDC) $(TOP_VIEWS_DIR)/dedup_top_shift.sdc
	@grep -h "^views: " $(addprefix $(TOP_VIEWS_DIR)/,slow.log typical.log fast.log) | sed 's/^views: /views-top: /'

views-top: $(TOP_VIEWS_DIR)/dedup_top.lef handoff-sdc

# Picture of the routed top
TOP_ROUTED_IMAGE ?= doc/img/dedup_top_routed.png
$(TOP_ROUTED_IMAGE): $(TOP_ROUTED_DEF) $(TOP_FLOW_DIR)/image.tcl
	@echo "image-routed-top: $@"
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen \
	TOP_IMAGE_DEF=$(TOP_ROUTED_DEF) \
	TOP_IMAGE_LEFS="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) $(TOP_PORT_LEF)" \
	TOP_IMAGE=$@ \
	openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW_DIR)/image.tcl > $(TOP_BUILD)/image_routed.log 2>&1 $(call top-log-tail,$(TOP_BUILD)/image_routed.log)

image-routed-top: $(TOP_ROUTED_IMAGE)

# Slow-corner timing of the routed top by path group, with the paths that the design review names
.PHONY: paths-routed-top
paths-routed-top: $(TOP_FINAL_ODB) $(TOP_SPEF)
	@echo "paths-routed-top: slow-corner timing of the routed top"
	@mkdir -p $(TOP_ROUTED)/paths
	@$(call layout_script,$(TOP_FLOW_DIR)/report_timing.tcl,$(TOP_ROUTED)/paths/timing.log,\
	  PLACED_ODB=$(TOP_FINAL_ODB) ROUTED_SPEF=$(TOP_SPEF) TIMING_SDC=$(TOP_SDC) REPORT_DIR=$(TOP_ROUTED)/paths \
	  SLOW_LIBS="$(TOP_SLOW_LIBS)" REPORT_GROUPS="clk_core hclk $(addprefix clk_rx,0 1 2 3 4 5 6 7) {path delay} asynchronous")
	@sed 's/^/paths-routed-top: /' $(TOP_ROUTED)/paths/timing_summary.txt
	@grep -h "^timing: flush\|^timing: worst" $(TOP_ROUTED)/paths/timing.log | sed 's/^timing: /paths-routed-top: /'
