# Dhaulagiri-DEDUP build

THREADS ?= 4
ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow

include tools/tools.mk

.PHONY: all synth-port synth-top floorplan-port place-port FORCE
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

$(PORT)/stamps/synth: FORCE
	@$(call stamp,$(call sources,$(PORT_LISTS)) tools/synth.tcl tools/tools.mk $(PORT_SDC))

$(PORT_NETLIST): $(PORT)/stamps/synth
	@echo "synth-port: synthesizing dedup_port with $(THREADS) threads"
	@$(call synthesize,dedup_port,$(PORT_LISTS),$(PORT_SDC),$(PORT)/synth,,)
	@grep -h "FLOW-040" $(PORT)/synth/synth.log | sed 's/^/synth-port: /'

synth-port: $(PORT_NETLIST)

$(PORT)/stamps/floorplan: $(PORT_NETLIST) FORCE
	@$(call stamp,$(PORT_NETLIST) $(PORT_SDC) flow/dedup_port/config.mk tools/tools.mk \
	  $(addprefix $(PORT_SCRIPTS)/,floorplan.tcl pins.tcl pdn.tcl scan_swap.tcl))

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
	@grep -h "^scan: chain" $(PORT)/place.log | sed 's/^/place-port: /'

$(PORT)/stamps/report: $(PORT_RESULTS)/3_place.odb FORCE
	@$(call stamp,$(PORT_RESULTS)/3_place.odb $(PORT_SDC) $(PORT_SCRIPTS)/report_timing.tcl $(PORT_SCRIPTS)/export_def.tcl)

$(PORT)/placed.def: $(PORT)/stamps/report
	@echo "place-port: placed DEF and slow-corner timing"
	@mkdir -p $(PORT)/reports
	@$(call layout_script,$(PORT_SCRIPTS)/export_def.tcl,$(PORT)/export_def.log,\
	  PLACED_ODB=$(PORT_RESULTS)/3_place.odb PLACED_DEF=$@)
	@$(call layout_script,$(PORT_SCRIPTS)/report_timing.tcl,$(PORT)/reports/timing.log,\
	  PLACED_ODB=$(PORT_RESULTS)/3_place.odb PARTITION_SDC=$(PORT_SDC) REPORT_DIR=$(PORT)/reports \
	  SLOW_LIBS="$(PORT_SLOW_LIBS)")
	@sed 's/^/place-port: /' $(PORT)/reports/timing_summary.txt

place-port: $(PORT)/placed.def

# Top
TOP := $(BUILD)/dedup_top
TOP_NETLIST := $(TOP)/synth/dedup_top.v
TOP_SDC := constraints/dedup_top.sdc
PORT_VIEW_LIB ?= $(PORT)/dedup_port_slow.lib
PORT_VIEW_LEF ?= $(PORT)/dedup_port.lef

$(TOP)/stamps/synth: FORCE
	@$(call stamp,$(call sources,$(TOP_LISTS)) tools/synth.tcl tools/tools.mk $(TOP_SDC) $(wildcard $(PORT_VIEW_LIB) $(PORT_VIEW_LEF)))

$(TOP_NETLIST): $(TOP)/stamps/synth
	@echo "synth-top: synthesizing dedup_top with dedup_port as a block, $(THREADS) threads"
	@$(call synthesize,dedup_top,$(TOP_LISTS),$(TOP_SDC),$(TOP)/synth,dedup_port,$(wildcard $(PORT_VIEW_LIB)),$(wildcard $(PORT_VIEW_LEF)))
	@grep -h "FLOW-040" $(TOP)/synth/synth.log | sed 's/^/synth-top: /'

synth-top: $(TOP_NETLIST)

# Top floorplan and placement
-include flow/dedup_top/top.mk
