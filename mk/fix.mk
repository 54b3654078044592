# Release 1.4

.PHONY: fix-src fix-synth eco-fix-port eco-fix signoff-port-fix signoff-top-fix fix-checks image-fix signoff \
  fix-spare-coverage-port fix-spare-coverage-top reset-arc-1.3

FIX := build/fix
FIX_PATCH := eco/release-1.4.patch
FIX_SRC := $(FIX)/src
FIX_PORT := $(FIX)/flow/dedup_port
FIX_PORT_RESULTS := $(FIX_PORT)/orfs/results/asap7/dedup_port/base
FIX_PORT_ROUTED := $(FIX_PORT)/routed
FIX_TOP := $(FIX)/flow-top
FIX_TOP_RESULTS := $(FIX_TOP)/results/asap7/dedup_top/base
FIX_WORK := $(FIX)/work
FIX_PATCHED_SYNTH := $(FIX)/synth-patched/dedup_port.v

# Apply both patches to a copy of the sources
$(FIX)/stamps/src: FORCE
	@$(call stamp,$(ECO_PATCH) $(FIX_PATCH) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort))

$(FIX_SRC)/applied: $(FIX)/stamps/src
	@echo "fix-src: $(ECO_PATCH) and $(FIX_PATCH) applied to a copy of $(ECO_COPIED)"
	@rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	@cp -r --parents $(ECO_COPIED) $(FIX_SRC)/
	@find $(FIX_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@patch -p1 --quiet --no-backup-if-mismatch -d $(FIX_SRC) < $(ECO_PATCH)
	@patch -p1 --quiet --no-backup-if-mismatch -d $(FIX_SRC) < $(FIX_PATCH)
	@sed -i 's|^rtl/|$(FIX_SRC)/rtl/|' $(FIX_SRC)/rtl/*.f
	@touch $@

fix-src: $(FIX_SRC)/applied

# Join each level's functional constraints with release 1.4's additions
FIX_PORT_SDC := $(FIX)/constraints/dedup_port.sdc
FIX_TOP_SDC := $(FIX)/constraints/dedup_top.sdc

$(FIX_PORT_SDC): constraints/dedup_port.sdc constraints/dedup_port_fix.sdc
	@mkdir -p $(@D)
	@cat $^ > $@

$(FIX_TOP_SDC): constraints/dedup_top.sdc constraints/dedup_top_fix.sdc
	@mkdir -p $(@D)
	@cat $^ > $@

# Make release 1.4 with the level targets, in its own folders
# The routed partition comes from the metal-only ECO and the routed top is release 1.3's, so make takes both as
# old files and never lays them out. Both levels are timed with the joined constraints.
FIX_OLD_FILES = $(TOP_NETLIST) $(FIX_PORT_RESULTS)/5_route.odb $(FIX_TOP_RESULTS)/5_route.odb
FIX_MAKE = $(MAKE) --no-print-directory ECO_LEVELS=1 BUILD=$(FIX)/flow PORT_LISTS=$(FIX_SRC)/rtl/dedup_port.f \
  TOP_BUILD=$(FIX_TOP) TOP_PORT_DIR=$(FIX_PORT_ROUTED) TOP_NETLIST=$(TOP_NETLIST) PORT_VIEW_RETIME=1 TOP_VIEW_RETIME=1 \
  PORT_SDC=$(FIX_PORT_SDC) TOP_SDC=$(FIX_TOP_SDC) HANDOFF_func_CONSTRAINTS=$(FIX_TOP_SDC) FLAT_func_SDC=$(FIX_TOP_SDC) \
  ECO_OLD="$(addprefix -o ,$(FIX_OLD_FILES))" $(addprefix -o ,$(FIX_OLD_FILES))

# Synthesize the partition from release 1.4's RTL, for the proofs alone
fix-synth: fix-src $(FIX_PORT_SDC)
	@$(FIX_MAKE) synth-port

# Gate tready in metal on release 1.3's routed partition
# The edits join a spare AO22 between the registered ready and the output buffer, and the same edits on
# release 1.1's patched synthesized netlist give the netlist that sign-off compares the layout with. Both are
# proved equal to the synthesis of release 1.4's RTL.
define fix_port_stage
@$(call layout_script,$(PORT_SCRIPTS)/eco_metal.tcl,$(FIX_WORK)/eco.log,\
  SLOW_LIBS="$(PORT_SLOW_LIBS)" FAST_LIBS="$(PORT_FAST_LIBS)" ECO_BASE_ODB=$(SPARE_PORT_RESULTS)/5_route.odb \
  ECO_BASE_SDC=$(SPARE_PORT_RESULTS)/5_route.sdc ECO_EXTRA_SDC=constraints/dedup_port_fix.sdc \
  ECO_EDITS=$(PORT_SCRIPTS)/fix_edits.tcl ECO_ODB=$(FIX_WORK)/eco.odb \
  ECO_REPORT_DIR=$(FIX_WORK) ECO_LAYERS=$(SPARE_PORT_LAYERS))
@grep -h "^eco: \|^fix: " $(FIX_WORK)/eco.log | sed 's/^\(eco\|fix\): /eco-fix-port: /'
@echo "eco-fix-port: the same edits on release 1.1's patched synthesized netlist, which sign-off compares the layout with"
@mkdir -p $(dir $(FIX_PATCHED_SYNTH))
@$(call eco_netlist,$(ECO_PATCHED_SYNTH),$(FIX_PATCHED_SYNTH),$(FIX_WORK)/patched_synth.log,ECO_EDITS=$(PORT_SCRIPTS)/fix_edits.tcl)
@echo "eco-fix-port: the layout and the patched synthesized netlist against the synthesis of release 1.4's RTL"
@$(call eco_netlist,$(FIX_PORT)/synth/dedup_port.v,$(FIX_WORK)/proof/reference.v,$(FIX_WORK)/proof/reference.log,ECO_REMOVE_PORTS="$(PORT_SCAN_OUTPUTS)")
@$(call eco_netlist,$(FIX_PATCHED_SYNTH),$(FIX_WORK)/proof/patched_synth.v,$(FIX_WORK)/proof/patched_synth.log,ECO_REMOVE_PORTS="$(PORT_SCAN_OUTPUTS)")
@$(call layout_script,$(PORT_SCRIPTS)/export_netlist.tcl,$(FIX_WORK)/proof/export.log,\
  PLACED_ODB=$(FIX_WORK)/eco.odb PLACED_NETLIST=$(FIX_WORK)/proof/layout_full.v EQUIV_NETLIST=$(FIX_WORK)/proof/layout.v \
  SCAN_OUTPUTS="$(PORT_SCAN_OUTPUTS)")
@$(call prove_netlists,dedup_port,$(FIX_WORK)/proof/reference.v,$(FIX_WORK)/proof/layout.v,$(FIX_WORK)/proof/layout,\
  $(PORT_SLOW_LIBS),clk_rx clk_core,scan_en=0)
@$(call prove_netlists,dedup_port,$(FIX_WORK)/proof/reference.v,$(FIX_WORK)/proof/patched_synth.v,$(FIX_WORK)/proof/synth,\
  $(PORT_SLOW_LIBS),clk_rx clk_core,scan_en=0)
@cp $(FIX_WORK)/eco.sdc $(@D)/5_route.sdc
@cp $(FIX_WORK)/eco.odb $@
endef

ifndef ECO_LEVELS
$(FIX)/stamps/port: $(SPARE_PORT_RESULTS)/5_route.odb fix-synth FORCE
	@$(call stamp,$(SPARE_PORT_RESULTS)/5_route.odb $(SPARE_PORT_RESULTS)/5_route.sdc constraints/dedup_port_fix.sdc \
	  $(FIX_PORT)/synth/dedup_port.v \
	  $(ECO_PATCHED_SYNTH) $(SPARE)/settings.txt tools/eco.mk tools/netlist_equiv_job.yaml \
	  flow/eco_common.tcl $(addprefix $(PORT_SCRIPTS)/,eco_metal.tcl fix_edits.tcl eco_netlist.tcl export_netlist.tcl rc.tcl))

$(FIX_PORT_RESULTS)/5_route.odb: $(FIX)/stamps/port
	@echo "eco-fix-port: tready gated in metal on release 1.3's routed partition"
	@rm -rf $(FIX_WORK) && mkdir -p $(FIX_WORK)/proof $(@D)
	$(fix_port_stage)

# Take release 1.3's routed top, unchanged
$(FIX)/stamps/top: $(SPARE_TOP_RESULTS)/5_route.odb FORCE
	@$(call stamp,$(SPARE_TOP_RESULTS)/5_route.odb $(SPARE_TOP_RESULTS)/5_route.sdc constraints/dedup_top_fix.sdc)

$(FIX_TOP_RESULTS)/5_route.odb: $(FIX)/stamps/top
	@echo "eco-fix: release 1.3's routed top, unchanged"
	@mkdir -p $(@D)
	@cp $(SPARE_TOP_RESULTS)/5_route.odb $@
	@cat $(SPARE_TOP_RESULTS)/5_route.sdc constraints/dedup_top_fix.sdc > $(@D)/5_route.sdc
endif

# Finish both levels and write their views, as for release 1.0
# The top's clock report reads the partition's view as the tree builder took it, here release 1.4's.
eco-fix-port: eco-spare-port $(FIX_PORT_RESULTS)/5_route.odb $(FIX_PORT_SDC)
	@$(FIX_MAKE) finish-port routed-views-port

eco-fix: eco-spare eco-fix-port $(FIX_TOP_RESULTS)/5_route.odb $(FIX_TOP_SDC)
	@cmp -s $(FIX_PORT_ROUTED)/dedup_port_slow.lib $(FIX_TOP_RESULTS)/4_cts_dedup_port_slow.lib \
	  || cp $(FIX_PORT_ROUTED)/dedup_port_slow.lib $(FIX_TOP_RESULTS)/4_cts_dedup_port_slow.lib
	@$(FIX_MAKE) finish-top views-top

# Sign off release 1.4
# The partition runs first, since the top's levels check reads its verdict.
signoff-port-fix: eco-fix-port
	@echo "signoff-port-fix: full sign-off of dedup_port_fix, $(THREADS) jobs"
	@$(call signoff_level,dedup_port_fix)

signoff-top-fix: eco-fix
	@echo "signoff-top-fix: full sign-off of dedup_top_fix, $(THREADS) jobs"
	@$(call signoff_level,dedup_top_fix)

# Own checks of release 1.4 on its layouts, in folders of their own
FIX_CHECK_MAKE = $(FIX_MAKE) FLAT=$(FIX)/flat DFT=$(FIX)/dft XCHECK=$(FIX)/xcheck POWER_ROUTED=$(FIX)/power-routed \
  FLAT_TOP_NETLIST=$(FIX_TOP)/routed/dedup_top.v FLAT_TOP_SPEF=$(FIX_TOP)/routed/dedup_top.spef \
  FLAT_PORT_NETLIST=$(FIX_PORT_RESULTS)/6_final.v FLAT_PORT_SPEF=$(FIX_PORT_ROUTED)/dedup_port.spef \
  XCHECK_LIST=$(FIX_SRC)/rtl/dedup_top.f POWER_RTL_LIST=$(FIX_SRC)/rtl/dedup_top.f POWER_TB=$(FIX_SRC)/tb
FIX_CHECK_TARGETS := handoff-readback clock-report-routed-top flat-timing flat-clocks reset-arc scan-port-routed \
  scan-top-routed slvt idle-power-routed xcheck

fix-check-%: eco-fix
	@$(FIX_CHECK_MAKE) $*

# The spare checks read the final databases of release 1.4
fix-spare-coverage-port: eco-fix-port
	@echo "fix-spare-coverage-port: spares of release 1.4's partition"
	@$(call spare_coverage,$(FIX_PORT_RESULTS)/6_final.odb,$(SPARE_PORT_REACH),$(FIX)/coverage/port.txt); \
	  status=$$?; grep -h "^spare_coverage: " $(FIX)/coverage/port.txt.log | awk '!seen[$$0]++'; exit $$status

fix-spare-coverage-top: eco-fix
	@echo "fix-spare-coverage-top: spares of release 1.4's top"
	@$(call spare_coverage,$(FIX_TOP_RESULTS)/6_final.odb,$(SPARE_TOP_REACH),$(FIX)/coverage/top.txt); \
	  status=$$?; grep -h "^spare_coverage: " $(FIX)/coverage/top.txt.log | awk '!seen[$$0]++'; exit $$status

# The reset arc on release 1.3's levels, which have no such arc and must fail
reset-arc-1.3: eco-spare
	@echo "reset-arc-1.3: the same check on release 1.3's levels, which must fail"
	@$(SPARE_CHECK_MAKE) reset-arc > $(FIX)/own-checks/reset-arc-1.3.txt 2>&1; status=$$?; \
	  grep -h "^reset_arc: FAIL" $(FIX)/own-checks/reset-arc-1.3.txt | sed 's/^reset_arc: /reset-arc-1.3: /'; \
	  test $$status -ne 0 && grep -q "^reset_arc: FAIL no path from rst_rx_n to s_axis_tready" $(FIX)/own-checks/reset-arc-1.3.txt \
	    || { echo "reset-arc-1.3: expected the check to fail for want of the arc"; false; }

# Both sets run even where the first fails.
fix-checks: eco-fix
	@mkdir -p $(FIX)/own-checks
	@status=0; \
	  ( $(call run_checks,fix-checks,$(FIX_CHECK_MAKE),$(FIX_CHECK_TARGETS),$(FIX)/own-checks) ) || status=1; \
	  ( $(call run_checks,fix-checks,$(MAKE) --no-print-directory,fix-spare-coverage-port fix-spare-coverage-top \
	    reset-arc-1.3,$(FIX)/own-checks) ) || status=1; \
	  exit $$status

# Build the chain from release 1.0 up, and sign off release 1.4 with every own check
signoff: eco-fix
	@$(call run_checks,signoff,$(MAKE) --no-print-directory,signoff-port-fix signoff-top-fix fix-checks,$(FIX)/signoff-steps)
	@echo "signoff: release 1.4 signed off, and every own check passed"

# Picture of the fix on the routed partition
FIX_IMAGE ?= doc/img/dedup_port_fix.png

image-fix: eco-fix-port
	@echo "image-fix: $(FIX_IMAGE)"
	@$(call spare_picture,$(FIX_PORT_ROUTED)/dedup_port.def,$(FIX_WORK)/rerouted.txt,\
	  --used $$(sed -n 's/^fix: \(spare_[^ ]*\) at .*/\1/p' $(FIX_WORK)/eco.log),$(FIX_IMAGE))
	@grep -h "^spare_picture: " $(FIX_IMAGE:.png=.log) | sed 's/^spare_picture: /image-fix: /'
	@rm -f $(FIX_IMAGE:.png=.log)
