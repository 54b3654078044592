# Release 1.2

.PHONY: eco-trunk trunk-wide-trial trunk-trace trunk-width trunk-width-1.1 trunk-checks signoff-top-trunk signoff-1.2

TRUNK := build/trunk
TRUNK_WORK := $(TRUNK)/work
TRUNK_TOP := $(TRUNK)/flow-top
TRUNK_TOP_RESULTS := $(TRUNK_TOP)/results/asap7/dedup_top/base
TRUNK_ROUTED_DEF := $(TRUNK_TOP)/routed/dedup_top.def
TRUNK_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Make release 1.2 with the level targets, in its own folders
# The partition is release 1.1's, so make takes it from that release's folders. The ECO's routed top is given to
# make as an old file, as release 1.1's layouts are, so that it is never laid out again.
TRUNK_OLD_FILES = $(ECO_OLD_FILES) $(TRUNK_TOP_RESULTS)/5_route.odb
TRUNK_MAKE = $(MAKE) --no-print-directory ECO_LEVELS=1 BUILD=$(ECO)/flow PORT_LISTS=$(ECO_SRC)/rtl/dedup_port.f \
  TOP_BUILD=$(TRUNK_TOP) TOP_PORT_DIR=$(ECO_PORT_ROUTED) TOP_NETLIST=$(TOP_NETLIST) PORT_VIEW_RETIME=1 TOP_VIEW_RETIME=1 \
  ECO_OLD="$(addprefix -o ,$(TRUNK_OLD_FILES))" $(addprefix -o ,$(TRUNK_OLD_FILES))

# Rule of the trunk on M6
# The kit has no double width on M6. Its least wider width, 160 nm, made the trunk 13 ps slower at the slow
# corner and broke the insertion limit (make trunk-wide-trial), so the rule keeps the layer's own width at
# double spacing.
TRUNK_WIDTH ?= 0.032
TRUNK_SPACING ?= 0.064

# Route the trunk again with its rule on release 1.1's routed top
# The stage sets the clk_trunk rule, takes up the trunk and the neighbours that the rule's spacing displaces,
# and routes them again. A wide rule's runs are joined to M5 by bar vias. The stage fails where any cell or
# any other wire changed.
ifndef ECO_LEVELS
$(TRUNK)/rule.txt: FORCE
	@mkdir -p $(@D)
	@echo "M6 $(TRUNK_WIDTH) $(TRUNK_SPACING)" | cmp -s - $@ || echo "M6 $(TRUNK_WIDTH) $(TRUNK_SPACING)" > $@

$(TRUNK)/stamps/eco: $(ECO_TOP_RESULTS)/5_route.odb $(TRUNK)/rule.txt FORCE
	@$(call stamp,$(ECO_TOP_RESULTS)/5_route.odb $(ECO_TOP_RESULTS)/5_route.sdc $(TRUNK)/rule.txt \
	  flow/dedup_top/eco_trunk.tcl flow/eco_common.tcl tools/trunk_eco.tcl)

$(TRUNK_TOP_RESULTS)/5_route.odb: $(TRUNK)/stamps/eco
	@echo "eco-trunk: trunk routed again with clk_trunk at $(TRUNK_WIDTH) um on M6, on release 1.1's routed top"
	@rm -rf $(TRUNK_WORK) && mkdir -p $(TRUNK_WORK) $(@D)
	@$(call layout_script,flow/dedup_top/eco_trunk.tcl,$(TRUNK_WORK)/eco.log,\
	  TRUNK_ECO_TCL=tools/trunk_eco.tcl TRUNK_WIDTH=$(TRUNK_WIDTH) TRUNK_SPACING=$(TRUNK_SPACING) ECO_BASE_ODB=$(ECO_TOP_RESULTS)/5_route.odb \
	  ECO_BASE_SDC=$(ECO_TOP_RESULTS)/5_route.sdc ECO_ODB=$(TRUNK_WORK)/eco.odb ECO_REPORT_DIR=$(TRUNK_WORK))
	@grep -h "^eco: " $(TRUNK_WORK)/eco.log | sed 's/^eco: /eco-trunk: /'
	@cp $(TRUNK_WORK)/eco.sdc $(@D)/5_route.sdc
	@cp $(TRUNK_WORK)/eco.odb $@
endif

# Finish the changed top and write its views, as for release 1.0
# The clock report reads the partition's view as the tree builder took it, here release 1.1's.
eco-trunk: eco-top $(TRUNK_TOP_RESULTS)/5_route.odb
	@cmp -s $(ECO_PORT_ROUTED)/dedup_port_slow.lib $(TRUNK_TOP_RESULTS)/4_cts_dedup_port_slow.lib \
	  || cp $(ECO_PORT_ROUTED)/dedup_port_slow.lib $(TRUNK_TOP_RESULTS)/4_cts_dedup_port_slow.lib
	@$(TRUNK_MAKE) finish-top views-top

# Follow the trunk's rule through release 1.0's stages to release 1.2's final top
TRUNK_TRACE_ODBS = $(addprefix $(TOP_RESULTS)/,4_cts.odb 5_1_grt.odb 5_2_route.odb 5_route.odb 6_final.odb) \
  $(TRUNK_TOP_RESULTS)/6_final.odb

trunk-trace: eco-trunk
	@echo "trunk-trace: clk_trunk on the trunk nets from the tree to release 1.2's final top"
	@rm -f $(TRUNK)/trace.txt
	@for odb in $(TRUNK_TRACE_ODBS); do \
	  $(call layout_script,scripts/trunk_rule_trace.tcl,$(TRUNK)/trace.log,TRACE_ODB=$$odb) || exit 1; \
	  grep -h "^trace: " $(TRUNK)/trace.log | sed 's/^trace: //' >> $(TRUNK)/trace.txt; \
	done
	@sed 's/^/trunk-trace: /' $(TRUNK)/trace.txt

# Check the trunk's M6 against its rule
# Release 1.1's DEF must fail with narrow metal, since its rule asks for 64 nm. Any other end is a fault.
trunk-width: eco-trunk
	@echo "trunk-width: M6 of the clk_core trunk of release 1.2 against the clk_trunk rule"
	@python3 scripts/trunk_width.py --def $(TRUNK_ROUTED_DEF) --lef $(TRUNK_LEF)

trunk-width-1.1: eco-top
	@echo "trunk-width-1.1: the same check on release 1.1's top, which must fail"
	@mkdir -p $(TRUNK)
	@python3 scripts/trunk_width.py --def $(ECO_TOP)/routed/dedup_top.def --lef $(TRUNK_LEF) > $(TRUNK)/width_1.1.txt; \
	  status=$$?; cat $(TRUNK)/width_1.1.txt; \
	  test $$status -eq 1 && grep -q "^trunk_width: FAIL .*(narrow metal)$$" $(TRUNK)/width_1.1.txt

# Sign off release 1.2's top, whose partition is release 1.1's with its verdict
signoff-top-trunk: eco-trunk
	@echo "signoff-top-trunk: full sign-off of dedup_top_trunk, $(THREADS) jobs"
	@$(call signoff_level,dedup_top_trunk)

# Own checks of release 1.2 on its layouts, in folders of their own
TRUNK_CHECK_MAKE = $(TRUNK_MAKE) FLAT=$(TRUNK)/flat DFT=$(TRUNK)/dft XCHECK=$(TRUNK)/xcheck POWER_ROUTED=$(TRUNK)/power-routed \
  FLAT_TOP_NETLIST=$(TRUNK_TOP)/routed/dedup_top.v FLAT_TOP_SPEF=$(TRUNK_TOP)/routed/dedup_top.spef \
  FLAT_PORT_NETLIST=$(ECO_PORT_RESULTS)/6_final.v FLAT_PORT_SPEF=$(ECO_PORT_ROUTED)/dedup_port.spef \
  XCHECK_LIST=$(ECO_SRC)/rtl/dedup_top.f POWER_RTL_LIST=$(ECO_SRC)/rtl/dedup_top.f POWER_TB=$(ECO_SRC)/tb
TRUNK_CHECK_TARGETS := handoff-readback clock-report-routed-top flat-timing flat-clocks scan-port-routed scan-top-routed \
  slvt idle-power-routed xcheck

# The trial of the kit's least wider width, in folders of its own, ends with the clock report's verdict
trunk-wide-trial:
	@$(MAKE) --no-print-directory TRUNK=build/trunk-wide TRUNK_WIDTH=0.160 TRUNK_SPACING=0.096 \
	  eco-trunk trunk-check-clock-report-routed-top

trunk-check-%: eco-trunk
	@$(TRUNK_CHECK_MAKE) $*

# One own check on release 1.1's layouts, for comparison (make eco-check-trunk-report, say)
eco-check-%: eco-top
	@$(ECO_CHECK_MAKE) $*

trunk-checks: eco-trunk
	@$(call run_checks,trunk-checks,$(TRUNK_CHECK_MAKE),$(TRUNK_CHECK_TARGETS),$(TRUNK)/own-checks)
	@$(call run_checks,trunk-checks,$(MAKE) --no-print-directory,trunk-trace trunk-width trunk-width-1.1,$(TRUNK)/own-checks)

# Build release 1.0 and both ECOs, and sign off releases 1.1 and 1.2 with every own check
# Release 1.2 has release 1.1's partition, so its top's levels check reads the verdict of release 1.1's run.
signoff-1.2: eco-trunk
	@$(call run_checks,signoff-1.2,$(MAKE) --no-print-directory,signoff-1.1 signoff-top-trunk trunk-checks,$(TRUNK)/signoff-steps)
	@echo "signoff-1.2: releases 1.1 and 1.2 signed off, and every own check passed"
