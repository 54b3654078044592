# Release 1.3

.PHONY: eco-spare-port eco-spare image-spare spare-lists spare-lists-check spare-coverage-port spare-coverage-top spare-coverage-1.2-port \
  spare-coverage-1.2-top spare-checks signoff-port-spare signoff-top-spare signoff-1.3

SPARE := build/spare
SPARE_PORT := $(SPARE)/flow/dedup_port
SPARE_PORT_RESULTS := $(SPARE_PORT)/orfs/results/asap7/dedup_port/base
SPARE_PORT_ROUTED := $(SPARE_PORT)/routed
SPARE_TOP := $(SPARE)/flow-top
SPARE_TOP_RESULTS := $(SPARE_TOP)/results/asap7/dedup_top/base

# Spare groups
# One group holds a cell of each kind and its two tie cells. The NAND-type kinds are tied high and every other
# input low, the flop's clock and scan enable included. The reach is the plan's distance from any logic cell to
# a spare of each kind, and the spread the distance that a group's cells are allowed from its centre.
SPARE_PREFIX := spare_
SPARE_KINDS := INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R AOI21xp5_ASAP7_75t_R \
  OAI22xp5_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2xp5_ASAP7_75t_R SDFHx1_ASAP7_75t_R
SPARE_TIE_HIGH := TIEHIx1_ASAP7_75t_R
SPARE_TIE_LOW := TIELOx1_ASAP7_75t_R
SPARE_TIED_HIGH := NAND2xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R
SPARE_SHARE := 1.0
SPARE_PORT_REACH := 15
SPARE_PORT_SPREAD := 2
SPARE_TOP_REACH := 30
SPARE_TOP_SPREAD := 3

# Route the tie nets globally on M2 and M3, and give the router the level's own layers for the rest
SPARE_TIE_LAYERS := M2-M3
SPARE_PORT_LAYERS := M2-M6
SPARE_TOP_LAYERS := M2-M7

# Make release 1.3 with the level targets, in its own folders
# Both routed databases come from the ECO stages, so make takes them as old files and never lays them out.
SPARE_OLD_FILES = $(TOP_NETLIST) $(SPARE_PORT_RESULTS)/5_route.odb $(SPARE_TOP_RESULTS)/5_route.odb
SPARE_MAKE = $(MAKE) --no-print-directory ECO_LEVELS=1 BUILD=$(SPARE)/flow PORT_LISTS=$(ECO_SRC)/rtl/dedup_port.f \
  TOP_BUILD=$(SPARE_TOP) TOP_PORT_DIR=$(SPARE_PORT_ROUTED) TOP_NETLIST=$(TOP_NETLIST) PORT_VIEW_RETIME=1 TOP_VIEW_RETIME=1 \
  ECO_OLD="$(addprefix -o ,$(SPARE_OLD_FILES))" $(addprefix -o ,$(SPARE_OLD_FILES))

# Run the spare ECO on a routed level
# $(call spare_eco,level,start folder,work folder,reach,spread,level's layers,fill cells)
spare_eco = rm -rf $(3) && mkdir -p $(3) $(@D) && \
  $(call layout_script,flow/eco_spares.tcl,$(3)/eco.log,\
    SPARE_TOOLS_TCL=tools/spare_eco.tcl SPARE_BASE_ODB=$(2)/5_route.odb SPARE_BASE_SDC=$(2)/5_route.sdc \
    SPARE_ODB=$(3)/eco.odb SPARE_REPORT_DIR=$(3) SPARE_PREFIX=$(SPARE_PREFIX) SPARE_KINDS="$(SPARE_KINDS)" \
    SPARE_TIE_HIGH=$(SPARE_TIE_HIGH) SPARE_TIE_LOW=$(SPARE_TIE_LOW) SPARE_TIED_HIGH="$(SPARE_TIED_HIGH)" \
    SPARE_RADIUS=$(4) SPARE_SPREAD=$(5) SPARE_SHARE=$(SPARE_SHARE) SPARE_ROUTING_LAYERS=$(SPARE_TIE_LAYERS) \
    SPARE_LEVEL_LAYERS=$(strip $(6)) FILL_CELLS="$(strip $(7))") && \
  grep -h "^spares: " $(3)/eco.log | awk '!seen[$$0]++' | sed 's/^spares: /eco-spare-$(1): /' && \
  cp $(3)/eco.sdc $(@D)/5_route.sdc && cp $(3)/eco.odb $@

SPARE_SETTINGS = $(SPARE_PREFIX) $(SPARE_KINDS) $(SPARE_TIE_HIGH) $(SPARE_TIE_LOW) $(SPARE_TIED_HIGH) $(SPARE_SHARE) \
  $(SPARE_PORT_REACH) $(SPARE_PORT_SPREAD) $(SPARE_TOP_REACH) $(SPARE_TOP_SPREAD) $(SPARE_TIE_LAYERS) \
  $(SPARE_PORT_LAYERS) $(SPARE_TOP_LAYERS)
top_flow_setting = $$($(TOP_FLOW) print-$(1) | sed -n 's/^$(1): //p')

ifndef ECO_LEVELS
$(SPARE)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(SPARE_SETTINGS)" | cmp -s - $@ || echo "$(SPARE_SETTINGS)" > $@

# Add the groups to release 1.1's routed partition
$(SPARE)/stamps/port: $(ECO_PORT_RESULTS)/5_route.odb $(SPARE)/settings.txt FORCE
	@$(call stamp,$(ECO_PORT_RESULTS)/5_route.odb $(ECO_PORT_RESULTS)/5_route.sdc $(SPARE)/settings.txt \
	  flow/eco_spares.tcl flow/eco_common.tcl tools/spare_eco.tcl flow/dedup_port/config.mk)

$(SPARE_PORT_RESULTS)/5_route.odb: $(SPARE)/stamps/port
	@echo "eco-spare-port: spare groups on release 1.1's routed partition"
	@$(call spare_eco,port,$(ECO_PORT_RESULTS),$(SPARE)/work-port,$(SPARE_PORT_REACH),$(SPARE_PORT_SPREAD),\
	  $(SPARE_PORT_LAYERS),$(call port_flow_setting,FILL_CELLS))

# Add the groups to release 1.2's routed top
$(SPARE)/stamps/top: $(TRUNK_TOP_RESULTS)/5_route.odb $(SPARE)/settings.txt FORCE
	@$(call stamp,$(TRUNK_TOP_RESULTS)/5_route.odb $(TRUNK_TOP_RESULTS)/5_route.sdc $(SPARE)/settings.txt \
	  flow/eco_spares.tcl flow/eco_common.tcl tools/spare_eco.tcl flow/dedup_top/config.mk)

$(SPARE_TOP_RESULTS)/5_route.odb: $(SPARE)/stamps/top
	@echo "eco-spare-top: spare groups on release 1.2's routed top"
	@$(call spare_eco,top,$(TRUNK_TOP_RESULTS),$(SPARE)/work-top,$(SPARE_TOP_REACH),$(SPARE_TOP_SPREAD),\
	  $(SPARE_TOP_LAYERS),$(call top_flow_setting,FILL_CELLS))
endif

# Finish both levels and write their views, as for release 1.0
# Release 1.1's partition and release 1.2's top are made in full too, since their DEFs start the frozen checks.
# The top's clock report reads the partition's view as the tree builder took it, here release 1.3's.
eco-spare-port: eco-port $(SPARE_PORT_RESULTS)/5_route.odb
	@$(SPARE_MAKE) finish-port routed-views-port

eco-spare: eco-trunk eco-spare-port $(SPARE_TOP_RESULTS)/5_route.odb
	@cmp -s $(SPARE_PORT_ROUTED)/dedup_port_slow.lib $(SPARE_TOP_RESULTS)/4_cts_dedup_port_slow.lib \
	  || cp $(SPARE_PORT_ROUTED)/dedup_port_slow.lib $(SPARE_TOP_RESULTS)/4_cts_dedup_port_slow.lib
	@$(SPARE_MAKE) finish-top views-top

# Check the spares' reach and share on a final database
# $(call spare_coverage,database,reach,report)
spare_coverage = mkdir -p $(dir $(3)) && \
  $(call layout_script,scripts/spare_coverage.tcl,$(3).log,SPARE_DB=$(1) SPARE_KINDS="$(SPARE_KINDS)" \
    SPARE_RADIUS=$(2) SPARE_SHARE=$(SPARE_SHARE) SPARE_PREFIX=$(SPARE_PREFIX) SPARE_REPORT=$(3))

spare-coverage-port: eco-spare-port
	@echo "spare-coverage-port: spares of release 1.3's partition"
	@$(call spare_coverage,$(SPARE_PORT_RESULTS)/6_final.odb,$(SPARE_PORT_REACH),$(SPARE)/coverage/port.txt); \
	  status=$$?; grep -h "^spare_coverage: " $(SPARE)/coverage/port.txt.log | awk '!seen[$$0]++'; exit $$status

spare-coverage-top: eco-spare
	@echo "spare-coverage-top: spares of release 1.3's top"
	@$(call spare_coverage,$(SPARE_TOP_RESULTS)/6_final.odb,$(SPARE_TOP_REACH),$(SPARE)/coverage/top.txt); \
	  status=$$?; grep -h "^spare_coverage: " $(SPARE)/coverage/top.txt.log | awk '!seen[$$0]++'; exit $$status

# The same checks on release 1.2's levels, which carry no spares and must fail on them
spare_coverage_fails = $(call spare_coverage,$(1),$(2),$(3)) > /dev/null 2>&1; status=$$?; \
  grep -h "^spare_coverage: " $(3).log | awk '!seen[$$0]++'; \
  test $$status -eq 1 && tail -n 1 $(3).log | grep -q "^spare_coverage: FAIL no spare of " \
    || { echo "$(4): expected the check to fail for want of spares"; false; }

spare-coverage-1.2-port: eco-port
	@echo "spare-coverage-1.2-port: the same check on release 1.2's partition (release 1.1's), which must fail"
	@$(call spare_coverage_fails,$(ECO_PORT_RESULTS)/6_final.odb,$(SPARE_PORT_REACH),$(SPARE)/coverage/port-1.2.txt,spare-coverage-1.2-port)

spare-coverage-1.2-top: eco-trunk
	@echo "spare-coverage-1.2-top: the same check on release 1.2's top, which must fail"
	@$(call spare_coverage_fails,$(TRUNK_TOP_RESULTS)/6_final.odb,$(SPARE_TOP_REACH),$(SPARE)/coverage/top-1.2.txt,spare-coverage-1.2-top)

# Sign off release 1.3
# The partition runs first, since the top's levels check reads its verdict.
signoff-port-spare: eco-spare-port
	@echo "signoff-port-spare: full sign-off of dedup_port_spare, $(THREADS) jobs"
	@$(call signoff_level,dedup_port_spare)

signoff-top-spare: eco-spare
	@echo "signoff-top-spare: full sign-off of dedup_top_spare, $(THREADS) jobs"
	@$(call signoff_level,dedup_top_spare)

# Own checks of release 1.3 on its layouts, in folders of their own
SPARE_CHECK_MAKE = $(SPARE_MAKE) FLAT=$(SPARE)/flat DFT=$(SPARE)/dft XCHECK=$(SPARE)/xcheck POWER_ROUTED=$(SPARE)/power-routed \
  FLAT_TOP_NETLIST=$(SPARE_TOP)/routed/dedup_top.v FLAT_TOP_SPEF=$(SPARE_TOP)/routed/dedup_top.spef \
  FLAT_PORT_NETLIST=$(SPARE_PORT_RESULTS)/6_final.v FLAT_PORT_SPEF=$(SPARE_PORT_ROUTED)/dedup_port.spef \
  XCHECK_LIST=$(ECO_SRC)/rtl/dedup_top.f POWER_RTL_LIST=$(ECO_SRC)/rtl/dedup_top.f POWER_TB=$(ECO_SRC)/tb
SPARE_CHECK_TARGETS := handoff-readback clock-report-routed-top flat-timing flat-clocks scan-port-routed scan-top-routed \
  slvt idle-power-routed xcheck

spare-check-%: eco-spare
	@$(SPARE_CHECK_MAKE) $*

# Copy the lists of spares that the ECO stages write beside the integration notes, and check the copies
SPARE_LISTS := doc/dedup_port_spares.tsv doc/dedup_top_spares.tsv

spare-lists: eco-spare
	@cp $(SPARE)/work-port/spares.tsv doc/dedup_port_spares.tsv
	@cp $(SPARE)/work-top/spares.tsv doc/dedup_top_spares.tsv
	@echo "spare-lists: $(SPARE_LISTS) written"

spare-lists-check: eco-spare
	@cmp $(SPARE)/work-port/spares.tsv doc/dedup_port_spares.tsv && cmp $(SPARE)/work-top/spares.tsv doc/dedup_top_spares.tsv \
	  && echo "spare-lists-check: $(SPARE_LISTS) equal the ECO's lists"

# Both sets run even where the first fails.
spare-checks: eco-spare
	@status=0; \
	  ( $(call run_checks,spare-checks,$(SPARE_CHECK_MAKE),$(SPARE_CHECK_TARGETS),$(SPARE)/own-checks) ) || status=1; \
	  ( $(call run_checks,spare-checks,$(MAKE) --no-print-directory,spare-coverage-port spare-coverage-top \
	    spare-coverage-1.2-port spare-coverage-1.2-top spare-lists-check,$(SPARE)/own-checks) ) || status=1; \
	  exit $$status

# Build the chain from release 1.0 up, and sign off release 1.3 with every own check
signoff-1.3: eco-spare
	@$(call run_checks,signoff-1.3,$(MAKE) --no-print-directory,signoff-port-spare signoff-top-spare spare-checks,$(SPARE)/signoff-steps)
	@echo "signoff-1.3: release 1.3 signed off, and every own check passed"

# Pictures of the spare groups on both routed levels
SPARE_IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
spare_picture = QT_QPA_PLATFORM=offscreen PYTHONPATH=scripts python3 scripts/spare_picture.py --def $(1) \
  --lef $(SPARE_IMAGE_LEFS) $(3) --rerouted $(2) --prefix $(SPARE_PREFIX) --out $(4) > $(4:.png=.log) 2>&1 \
  || { tail -n 20 $(4:.png=.log); false; }

image-spare: eco-spare
	@echo "image-spare: doc/img/dedup_port_spares.png and doc/img/dedup_top_spares.png"
	@$(call spare_picture,$(SPARE_PORT_ROUTED)/dedup_port.def,$(SPARE)/work-port/rerouted.txt,,doc/img/dedup_port_spares.png)
	@$(call spare_picture,$(SPARE_TOP)/routed/dedup_top.def,$(SPARE)/work-top/rerouted.txt,\
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(SPARE_PORT_ROUTED)/dedup_port.lef,doc/img/dedup_top_spares.png)
	@grep -h "^spare_picture: " doc/img/dedup_port_spares.log doc/img/dedup_top_spares.log | sed 's/^/image-spare: /'
	@rm -f doc/img/dedup_port_spares.log doc/img/dedup_top_spares.log
