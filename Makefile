# Dhaulagiri-DEDUP build

THREADS ?= 4
ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow

include tools/tools.mk

.PHONY: all synth-port synth-top floorplan-port place-port views-port equiv-port ci-flow ci-steps FORCE
all: place-port synth-top
FORCE:

# Files that the file lists name, with the lists themselves
# A path in a list counts from the repository root, or else from the list's folder.
sources = $(foreach list,$(1),$(list) $(foreach file,$(shell sed -e 's:\(//\|\#\).*$$::' $(list) 2>/dev/null),$(firstword $(wildcard $(file) $(dir $(list))$(file)) $(file))))

# Rewrite the target's stamp when the hash of these inputs changes
# A stage's output depends on its stamp, so it runs again only when the content of its inputs changes.
stamp = mkdir -p $(@D) && sha256sum $(1) | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs of $(notdir $(@D:/stamps=)) changed"; fi

PORT_LISTS ?= rtl/dedup_port.f
TOP_LISTS ?= rtl/dedup_top.f $(PORT_LISTS)

# Port partition
PORT := $(BUILD)/dedup_port
PORT_NETLIST := $(PORT)/synth/dedup_port.v
PORT_RESULTS := $(PORT)/orfs/results/asap7/dedup_port/base
PORT_CONFIG := $(ROOT)/flow/dedup_port/config.mk
PORT_SDC := constraints/dedup_port.sdc
PORT_SCRIPTS := flow/dedup_port
PORT_SLOW_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*))
PORT_TYPICAL_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_TT_nldm_2*.lib*))
PORT_FAST_LIBS = $(filter-out %_250407.lib.gz,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_FF_nldm_2*.lib*)))

$(PORT)/stamps/synth: FORCE
	@$(call stamp,$(call sources,$(PORT_LISTS)) tools/synth.tcl tools/tools.mk $(PORT_SDC))

$(PORT_NETLIST): $(PORT)/stamps/synth
	@echo "synth-port: synthesizing dedup_port with $(THREADS) threads"
	@$(call synthesize,dedup_port,$(PORT_LISTS),$(PORT_SDC),$(PORT)/synth,,)
	@grep -h "FLOW-040" $(PORT)/synth/synth.log | sed 's/^/synth-port: /'

synth-port: $(PORT_NETLIST)

$(PORT)/stamps/floorplan: $(PORT_NETLIST) FORCE
	@$(call stamp,$(PORT_NETLIST) $(PORT_SDC) flow/dedup_port/config.mk tools/tools.mk \
	  $(addprefix $(PORT_SCRIPTS)/,floorplan.tcl pins.tcl pdn.tcl rx_gate.tcl scan_swap.tcl))

$(PORT_RESULTS)/2_floorplan.odb: $(PORT)/stamps/floorplan
	@echo "floorplan-port: floorplan, pins, scan flops, taps and grid"
	@mkdir -p $(PORT_RESULTS)
	@cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	@cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	@$(call layout,$(PORT_CONFIG),$(ROOT)/$(PORT),do-1_synth do-floorplan) > $(PORT)/floorplan.log 2>&1 \
	  || { tail -n 40 $(PORT)/floorplan.log; false; }
	@grep -h "^floorplan: \|^scan: [0-9]" $(PORT)/floorplan.log | sed 's/^/floorplan-port: /'

floorplan-port: $(PORT_RESULTS)/2_floorplan.odb

$(PORT)/stamps/place: $(PORT_RESULTS)/2_floorplan.odb FORCE
	@$(call stamp,$(PORT_RESULTS)/2_floorplan.odb flow/dedup_port/config.mk tools/tools.mk \
	  $(PORT_SCRIPTS)/scan_stitch.tcl)

$(PORT_RESULTS)/3_place.odb: $(PORT)/stamps/place
	@echo "place-port: global placement, scan stitching, repair and detailed placement"
	@$(call layout,$(PORT_CONFIG),$(ROOT)/$(PORT),do-place) > $(PORT)/place.log 2>&1 \
	  || { tail -n 40 $(PORT)/place.log; false; }
	@grep -h "^scan: chain\|^checks: " $(PORT)/place.log | sed 's/^/place-port: /'

$(PORT)/stamps/report: $(PORT_RESULTS)/3_place.odb FORCE
	@$(call stamp,$(PORT_RESULTS)/3_place.odb $(PORT_SDC) $(PORT_SCRIPTS)/report_timing.tcl $(PORT_SCRIPTS)/export_def.tcl)

$(PORT)/placed.def: $(PORT)/stamps/report
	@echo "place-port: placed DEF and slow-corner timing"
	@mkdir -p $(PORT)/reports
	@$(call layout_script,$(PORT_SCRIPTS)/export_def.tcl,$(PORT)/export_def.log,\
	  PLACED_ODB=$(PORT_RESULTS)/3_place.odb PLACED_DEF=$@)
	@$(call layout_script,$(PORT_SCRIPTS)/report_timing.tcl,$(PORT)/reports/timing.log,\
	  PLACED_ODB=$(PORT_RESULTS)/3_place.odb TIMING_SDC=$(PORT_SDC) REPORT_DIR=$(PORT)/reports \
	  SLOW_LIBS="$(PORT_SLOW_LIBS)" REPORT_GROUPS="clk_core clk_rx {path delay} asynchronous")
	@sed 's/^/place-port: /' $(PORT)/reports/timing_summary.txt

place-port: $(PORT)/placed.def

# Partition views from the placed database, which later stages replace
# Each corner is written in a session of its own, so that no view carries another corner's delays. The
# SDC goes in without its driving cell, whose delay the model would otherwise add to every arc. Sign-off
# times the top at the typical corner as well, so that view is written too.
PORT_VIEW_ODB ?= $(PORT_RESULTS)/3_place.odb
PORT_VIEW_LEF ?= $(PORT)/dedup_port.lef
PORT_VIEW_LIB ?= $(PORT)/dedup_port_slow.lib
PORT_VIEW_LIB_TYPICAL ?= $(PORT)/dedup_port_typical.lib
PORT_VIEW_LIB_FAST ?= $(PORT)/dedup_port_fast.lib
PORT_VIEWS := $(PORT_VIEW_LEF) $(PORT_VIEW_LIB) $(PORT_VIEW_LIB_TYPICAL) $(PORT_VIEW_LIB_FAST)
PORT_VIEW_TREE = $(if $(filter 1_% 2_% 3_%,$(notdir $(PORT_VIEW_ODB))),0,1)

# Write one corner's view
# $(call port_view,corner,Liberty,view,more variables)
port_view = $(call layout_script,$(PORT_SCRIPTS)/views.tcl,$(PORT)/views/$(1).log,\
  VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_ODB=$(PORT_VIEW_ODB) VIEW_SDC=$(PORT)/views/dedup_port.sdc \
  VIEW_CLOCK_TREE=$(PORT_VIEW_TREE) VIEW_LIB=$(3) $(4))

$(PORT)/stamps/views: $(PORT_VIEW_ODB) FORCE
	@$(call stamp,$(PORT_VIEW_ODB) $(PORT_SDC) $(PORT_SCRIPTS)/views.tcl tools/tools.mk)

$(PORT_VIEWS) &: $(PORT)/stamps/views
	@echo "views-port: abstract and timing views of $(notdir $(PORT_VIEW_ODB)), one corner a session"
	@mkdir -p $(PORT)/views
	@grep -v '^[[:space:]]*set_driving_cell' $(PORT_SDC) > $(PORT)/views/dedup_port.sdc
	@$(call port_view,slow,$(PORT_SLOW_LIBS),$(PORT_VIEW_LIB),VIEW_LEF=$(PORT_VIEW_LEF))
	@$(call port_view,typical,$(PORT_TYPICAL_LIBS),$(PORT_VIEW_LIB_TYPICAL))
	@$(call port_view,fast,$(PORT_FAST_LIBS),$(PORT_VIEW_LIB_FAST))
	@grep -h "^views: " $(addprefix $(PORT)/views/,slow.log typical.log fast.log) | sed 's/^views: /views-port: /'

views-port: $(PORT_VIEWS)

# Placed partition against its RTL
# The scan outputs are left out of both sides, because the RTL ties them low until the chains exist.
PORT_EQUIV ?= $(PORT)/equiv
PORT_EQUIV_NETLIST ?= $(PORT)/placed_equiv.v
PORT_SCAN_OUTPUTS := scan_out_rx scan_out_core

$(PORT)/stamps/netlist: $(PORT_RESULTS)/3_place.odb FORCE
	@$(call stamp,$(PORT_RESULTS)/3_place.odb $(PORT_SCRIPTS)/export_netlist.tcl)

$(PORT)/placed.v $(PORT)/placed_equiv.v &: $(PORT)/stamps/netlist
	@echo "equiv-port: netlists of the placed partition"
	@$(call layout_script,$(PORT_SCRIPTS)/export_netlist.tcl,$(PORT)/export_netlist.log,\
	  PLACED_ODB=$(PORT_RESULTS)/3_place.odb PLACED_NETLIST=$(PORT)/placed.v EQUIV_NETLIST=$(PORT)/placed_equiv.v \
	  SCAN_OUTPUTS="$(PORT_SCAN_OUTPUTS)")

equiv-port: $(PORT_NETLIST) $(PORT_EQUIV_NETLIST)
	@echo "equiv-port: $(PORT_EQUIV_NETLIST) against the RTL, scan_en held at 0, $(THREADS) threads"
	@$(call prove,dedup_port,$(filter-out %.f,$(call sources,$(PORT_LISTS))),$(PORT_EQUIV_NETLIST),$(PORT_EQUIV),\
	  clk_rx clk_core,scan_en=0,$(PORT_SCAN_OUTPUTS),$(PORT_SLOW_LIBS),$(PORT)/synth/stages)

# Partition clock tree, routing and GDS
include flow/dedup_port/route.mk

# Top
TOP := $(BUILD)/dedup_top
TOP_NETLIST := $(TOP)/synth/dedup_top.v
TOP_SDC := constraints/dedup_top.sdc

# The top is synthesized around the routed partition's views, as it is laid out.
$(TOP)/stamps/synth: $(PORT_ROUTED_VIEWS) FORCE
	@$(call stamp,$(call sources,$(TOP_LISTS)) tools/synth.tcl tools/tools.mk $(TOP_SDC) $(PORT_ROUTED_LIB) $(PORT_ROUTED_LEF))

$(TOP_NETLIST): $(TOP)/stamps/synth
	@echo "synth-top: synthesizing dedup_top with the routed dedup_port views as a block, $(THREADS) threads"
	@$(call synthesize,dedup_top,$(TOP_LISTS),$(TOP_SDC),$(TOP)/synth,dedup_port,$(PORT_ROUTED_LIB),$(PORT_ROUTED_LEF))
	@grep -h "FLOW-040" $(TOP)/synth/synth.log | sed 's/^/synth-top: /'

synth-top: $(TOP_NETLIST)

# Top floorplan and placement
-include flow/dedup_top/top.mk

# Continuous integration
# It runs from an empty build folder and fails on a layout fault, a difference from the RTL, a constraint
# that matches nothing, an unconstrained endpoint, an illegal macro or an open supply.
SIGNOFF_EARLY := build/signoff-early

# Run the early sign-off of a level, which passes only as PARTIAL
# $(call early_signoff,level,placed DEF or netlist)
early_signoff = mkdir -p $(SIGNOFF_EARLY) && \
  { signoff run signoff/$(1).toml --early $(2) --out $(SIGNOFF_EARLY)/$(1) -j 4 > $(SIGNOFF_EARLY)/$(1).log 2>&1; \
    status=$$?; tail -n 1 $(SIGNOFF_EARLY)/$(1).log | sed 's/^/ci-flow: /'; \
    if [ $$status -ne 0 ] || ! tail -n 1 $(SIGNOFF_EARLY)/$(1).log | grep -q '^SIGNOFF PARTIAL'; then \
      grep -h "^FAIL\|^ERROR\|^ *error\|^ *fail" $(SIGNOFF_EARLY)/$(1).log; false; fi; }

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-steps || { echo "ci-flow: failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "ci-flow: passed in $$(( $$(date +%s) - start )) s with $(THREADS) threads"

ci-steps: place-port equiv-port routed-views-port synth-top
	@echo "ci-flow: layout check of the placed partition"
	@FLOW_HOME=$(FLOW_HOME) python3 scripts/check_layout.py --level port --def $(PORT)/placed.def --config $(PORT_CONFIG)
	@echo "ci-flow: constraints that match nothing, in the flow's logs"
	@$(call unmatched_constraints,$(PORT)/synth/synth.log $(TOP)/synth/synth.log $(PORT)/floorplan.log \
	  $(PORT)/reports/timing.log $(addprefix $(PORT)/views/,slow.log typical.log fast.log))
	@echo "ci-flow: early sign-off of dedup_port on its placed DEF"
	@$(call early_signoff,dedup_port,$(PORT)/placed.def)
	@echo "ci-flow: early sign-off of dedup_top on its netlist"
	@$(call early_signoff,dedup_top,$(TOP_NETLIST))

# Verification
include mk/verify.mk
include mk/dft.mk
include mk/power.mk
include mk/flat.mk
include mk/handoff.mk
include mk/signoff.mk
include mk/eco.mk
include mk/trunk.mk
include mk/spare.mk
include mk/fix.mk
