# Release 1.1

include tools/eco.mk

.PHONY: eco-src eco-synth eco-port eco-top eco-no-layout image-eco signoff-1.1 signoff-port-eco signoff-top-eco eco-checks

ECO := build/eco
ECO_PATCH := eco/release-1.1.patch
ECO_SRC := $(ECO)/src
ECO_COPIED := rtl tb model tests/cases
ECO_PORT := $(ECO)/flow/dedup_port
ECO_PORT_RESULTS := $(ECO_PORT)/orfs/results/asap7/dedup_port/base
ECO_PORT_ROUTED := $(ECO_PORT)/routed
ECO_TOP := $(ECO)/flow-top
ECO_TOP_RESULTS := $(ECO_TOP)/results/asap7/dedup_top/base

# Apply the patch to a copy of the sources
# The file lists of the copy name its own files, so that no release 1.0 file stands in for a patched one.
$(ECO)/stamps/src: FORCE
	@$(call stamp,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort))

$(ECO_SRC)/applied: $(ECO)/stamps/src
	@echo "eco-src: $(ECO_PATCH) applied to a copy of $(ECO_COPIED)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/*.f
	@touch $@

eco-src: $(ECO_SRC)/applied

# Make release 1.1 with the level targets, in its own folders
# The ECO's routed partition and the copy of the routed top are given to make as old files, so that it never
# lays them out again from the patched netlist. The top keeps its release 1.0 netlist. The views time again
# the checks at inputs whose paths pass an arc between two outputs of one cell (a full adder's CON to SN),
# which the view writer leaves out.
# make passes its -o options to no make below it, so the own checks' makes take them from ECO_OLD.
ECO_OLD_FILES = $(TOP_NETLIST) $(ECO_PORT_RESULTS)/5_route.odb $(ECO_TOP_RESULTS)/5_route.odb
ECO_MAKE = $(MAKE) --no-print-directory ECO_LEVELS=1 BUILD=$(ECO)/flow PORT_LISTS=$(ECO_SRC)/rtl/dedup_port.f \
  TOP_BUILD=$(ECO_TOP) TOP_PORT_DIR=$(ECO_PORT_ROUTED) TOP_NETLIST=$(TOP_NETLIST) PORT_VIEW_RETIME=1 TOP_VIEW_RETIME=1 \
  ECO_OLD="$(addprefix -o ,$(ECO_OLD_FILES))" $(addprefix -o ,$(ECO_OLD_FILES))

# Stop any make that would lay out release 1.1 from its netlists
ifdef ECO_LEVELS
$(PORT_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.odb: eco-no-layout

eco-no-layout:
	@echo "eco: release 1.1's layouts come from the ECO and release 1.0's top, never from a layout of a netlist"
	@false
endif

# Synthesize the patched partition
eco-synth: eco-src
	@$(ECO_MAKE) synth-port

# Change the routed partition
# The registers whose next state changes come from comparing the two syntheses. The patch takes each one's new
# cone from the patched synthesis, cut where it meets a net that the routed partition already has, and the
# stage adds it beside its loads, removes the cells that it leaves without loads, and routes the changed nets
# again. The flow's own fill cells and timing margins are taken from the partition's configuration.
ECO_WORK := $(ECO)/work
ECO_SYNTH := $(ECO_PORT)/synth/dedup_port.v
ECO_PATCHED_SYNTH := $(ECO)/synth-patched/dedup_port.v
port_flow_setting = $$($(call layout,$(PORT_CONFIG),$(ROOT)/$(PORT),print-$(1)) | sed -n 's/^$(1): //p')

# Write a flat netlist, patched or with ports taken off
# $(call eco_netlist,input,output,log,more variables)
eco_netlist = $(call layout_script,$(PORT_SCRIPTS)/eco_netlist.tcl,$(3),\
  SLOW_LIBS="$(PORT_SLOW_LIBS)" ECO_NETLIST_IN=$(1) ECO_NETLIST_OUT=$(2) $(4))

# Work out a patch of an old flat netlist toward the new synthesis
# $(call eco_patch,old netlist,edits,summary,log)
eco_patch = python3 scripts/eco_patch.py --old $(1) --new $(ECO_WORK)/new_flat.v --liberty $(PORT_SLOW_LIBS) \
  --changed $(ECO_WORK)/changed/registers.txt --tcl $(2) --summary $(3) > $(4) 2>&1 || { tail -n 20 $(4); false; }

define eco_port_stage
@$(call changed_registers,dedup_port,$(PORT_NETLIST),$(ECO_SYNTH),$(ECO_WORK)/changed,$(PORT_SLOW_LIBS),clk_rx clk_core)
@$(call eco_netlist,$(ECO_SYNTH),$(ECO_WORK)/new_flat.v,$(ECO_WORK)/new_flat.log)
@$(call eco_patch,$(PORT_RESULTS)/6_final.v,$(ECO_WORK)/eco_edits.tcl,$(ECO_WORK)/eco_summary.json,$(ECO_WORK)/patch.log)
@grep -h "^eco_patch: " $(ECO_WORK)/patch.log | sed 's/^eco_patch: /eco-port: /'
@$(call layout_script,$(PORT_SCRIPTS)/eco.tcl,$(ECO_WORK)/eco.log,\
  SLOW_LIBS="$(PORT_SLOW_LIBS)" FAST_LIBS="$(PORT_FAST_LIBS)" ECO_BASE_ODB=$(PORT_FINAL_ODB) \
  ECO_BASE_SDC=$(PORT_RESULTS)/6_final.sdc ECO_EDITS=$(ECO_WORK)/eco_edits.tcl ECO_ODB=$(ECO_WORK)/eco.odb \
  ECO_REPORT_DIR=$(ECO_WORK) FILL_CELLS="$(call port_flow_setting,FILL_CELLS)" \
  HOLD_SLACK_MARGIN=$(call port_flow_setting,HOLD_SLACK_MARGIN) SETUP_SLACK_MARGIN=$(call port_flow_setting,SETUP_SLACK_MARGIN))
@grep -h "^eco: " $(ECO_WORK)/eco.log | sed 's/^eco: /eco-port: /'
@echo "eco-port: the same patch on release 1.0's synthesized netlist, which sign-off compares the layout with"
@$(call eco_netlist,$(PORT_NETLIST),$(ECO_WORK)/old_synth_flat.v,$(ECO_WORK)/old_synth_flat.log)
@$(call eco_patch,$(ECO_WORK)/old_synth_flat.v,$(ECO_WORK)/synth_edits.tcl,$(ECO_WORK)/synth_summary.json,$(ECO_WORK)/synth_patch.log)
@mkdir -p $(dir $(ECO_PATCHED_SYNTH))
@$(call eco_netlist,$(PORT_NETLIST),$(ECO_PATCHED_SYNTH),$(ECO_WORK)/patched_synth.log,ECO_EDITS=$(ECO_WORK)/synth_edits.tcl)
@echo "eco-port: the layout and the patched synthesized netlist against the synthesis of the patched RTL"
@$(call eco_netlist,$(ECO_SYNTH),$(ECO_WORK)/proof/reference.v,$(ECO_WORK)/proof/reference.log,ECO_REMOVE_PORTS="$(PORT_SCAN_OUTPUTS)")
@$(call eco_netlist,$(ECO_PATCHED_SYNTH),$(ECO_WORK)/proof/patched_synth.v,$(ECO_WORK)/proof/patched_synth.log,ECO_REMOVE_PORTS="$(PORT_SCAN_OUTPUTS)")
@$(call layout_script,$(PORT_SCRIPTS)/export_netlist.tcl,$(ECO_WORK)/proof/export.log,\
  PLACED_ODB=$(ECO_WORK)/eco.odb PLACED_NETLIST=$(ECO_WORK)/proof/layout_full.v EQUIV_NETLIST=$(ECO_WORK)/proof/layout.v \
  SCAN_OUTPUTS="$(PORT_SCAN_OUTPUTS)")
@$(call prove_netlists,dedup_port,$(ECO_WORK)/proof/reference.v,$(ECO_WORK)/proof/layout.v,$(ECO_WORK)/proof/layout,\
  $(PORT_SLOW_LIBS),clk_rx clk_core,scan_en=0)
@$(call prove_netlists,dedup_port,$(ECO_WORK)/proof/reference.v,$(ECO_WORK)/proof/patched_synth.v,$(ECO_WORK)/proof/synth,\
  $(PORT_SLOW_LIBS),clk_rx clk_core,scan_en=0)
@cp $(ECO_WORK)/eco.sdc $(@D)/5_route.sdc
@cp $(ECO_WORK)/eco.odb $@
endef

# The level targets made for release 1.1 see only the results of these two rules
ifndef ECO_LEVELS
$(ECO)/stamps/eco-port: $(PORT_FINAL_ODB) eco-synth FORCE
	@$(call stamp,$(PORT_FINAL_ODB) $(ECO_PORT)/synth/dedup_port.v $(PORT_SDC) flow/dedup_port/config.mk \
	  $(PORT_NETLIST) scripts/eco_patch.py tools/eco.mk tools/changed_job.yaml tools/changed_registers.py \
	  tools/netlist_equiv_job.yaml flow/eco_common.tcl $(addprefix $(PORT_SCRIPTS)/,eco.tcl eco_netlist.tcl export_netlist.tcl rc.tcl))

$(ECO_PORT_RESULTS)/5_route.odb: $(ECO)/stamps/eco-port
	@echo "eco-port: release 1.1 patch on the routed release 1.0 partition"
	@rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK)/proof $(@D)
	$(eco_port_stage)

# Finish the changed partition and write its views, as for release 1.0
eco-port: $(ECO_PORT_RESULTS)/5_route.odb
	@$(ECO_MAKE) finish-port routed-views-port

# Take the routed top of release 1.0 with the changed partition's views and layout
$(ECO)/stamps/top: $(TOP_RESULTS)/5_route.odb FORCE
	@$(call stamp,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc)

$(ECO_TOP_RESULTS)/5_route.odb: $(ECO)/stamps/top
	@echo "eco-top: the routed release 1.0 top, unchanged"
	@mkdir -p $(@D)
	@cp $(TOP_RESULTS)/5_route.sdc $(@D)/5_route.sdc
	@cp $(TOP_RESULTS)/5_route.odb $@

endif

# The top's clock report reads the partition's view as the tree builder took it, here the changed partition's.
# Release 1.0's final top is made too, since its DEF is the start of the frozen check of release 1.1's top.
eco-top: eco-port $(ECO_TOP_RESULTS)/5_route.odb $(TOP_FINAL_ODB)
	@cmp -s $(ECO_PORT_ROUTED)/dedup_port_slow.lib $(ECO_TOP_RESULTS)/4_cts_dedup_port_slow.lib \
	  || cp $(ECO_PORT_ROUTED)/dedup_port_slow.lib $(ECO_TOP_RESULTS)/4_cts_dedup_port_slow.lib
	@$(ECO_MAKE) finish-top views-top

# Picture of the ECO on the routed partition
ECO_IMAGE ?= doc/img/dedup_port_eco.png
ECO_IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

image-eco: eco-port
	@echo "image-eco: $(ECO_IMAGE)"
	@mkdir -p $(dir $(ECO_IMAGE))
	@QT_QPA_PLATFORM=offscreen PYTHONPATH=scripts python3 scripts/eco_picture.py --def $(ECO_PORT_ROUTED)/dedup_port.def \
	  --start-def $(PORT_ROUTED_DEF) --lef $(ECO_IMAGE_LEFS) --summary $(ECO_WORK)/eco_summary.json \
	  --rerouted $(ECO_WORK)/eco_rerouted.txt --out $(ECO_IMAGE) > $(ECO)/image.log 2>&1 || { tail -n 20 $(ECO)/image.log; false; }
	@grep -h "^eco_picture: " $(ECO)/image.log | sed 's/^eco_picture: /image-eco: /'

# Sign off release 1.1
# The partition runs first, since the top's levels check reads its verdict.
signoff-port-eco: eco-port
	@echo "signoff-port-eco: full sign-off of dedup_port_eco, $(THREADS) jobs"
	@$(call signoff_level,dedup_port_eco)

signoff-top-eco: eco-top
	@echo "signoff-top-eco: full sign-off of dedup_top_eco, $(THREADS) jobs"
	@$(call signoff_level,dedup_top_eco)

# Own checks of release 1.1 on its layouts, in folders of their own
ECO_CHECK_MAKE = $(ECO_MAKE) FLAT=$(ECO)/flat DFT=$(ECO)/dft XCHECK=$(ECO)/xcheck POWER_ROUTED=$(ECO)/power-routed \
  FLAT_TOP_NETLIST=$(ECO_TOP)/routed/dedup_top.v FLAT_TOP_SPEF=$(ECO_TOP)/routed/dedup_top.spef \
  FLAT_PORT_NETLIST=$(ECO_PORT_RESULTS)/6_final.v FLAT_PORT_SPEF=$(ECO_PORT_ROUTED)/dedup_port.spef \
  XCHECK_LIST=$(ECO_SRC)/rtl/dedup_top.f POWER_RTL_LIST=$(ECO_SRC)/rtl/dedup_top.f POWER_TB=$(ECO_SRC)/tb
ECO_CHECK_TARGETS := handoff-readback clock-report-routed-top flat-timing flat-clocks scan-port-routed scan-top-routed slvt \
  idle-power-routed xcheck

eco-checks: eco-top
	@$(call run_checks,eco-checks,$(ECO_CHECK_MAKE),$(ECO_CHECK_TARGETS),$(ECO)/own-checks)

# Build release 1.0 and the ECO, and sign off release 1.1 with every own check
signoff-1.1: eco-top
	@$(call run_checks,signoff-1.1,$(MAKE) --no-print-directory,signoff-port-eco signoff-top-eco eco-checks,$(ECO)/signoff-steps)
	@echo "signoff-1.1: both levels of release 1.1 signed off, and every own check passed"
