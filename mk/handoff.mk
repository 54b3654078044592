# Hand-off of the routed top: constraints, their read-back, the clock trunk and its picture

.PHONY: handoff-sdc handoff-readback trunk-report image-clock-top

# Routed top and its views
# Point HANDOFF_TOP at a routed top by an absolute path to read it without remaking it.
HANDOFF_TOP   ?= $(TOP_BUILD)
HANDOFF_ODB   ?= $(HANDOFF_TOP)/results/asap7/dedup_top/base/6_final.odb
HANDOFF_NETLIST ?= $(HANDOFF_TOP)/routed/dedup_top.v
HANDOFF_SPEF  ?= $(HANDOFF_TOP)/routed/dedup_top.spef
HANDOFF_DEF   ?= $(HANDOFF_TOP)/routed/dedup_top.def
HANDOFF_VIEWS ?= $(HANDOFF_TOP)/views
HANDOFF_LEF   ?= $(HANDOFF_VIEWS)/dedup_top.lef
HANDOFF_PORT  ?= $(TOP_PORT_DIR)

# Outputs
HANDOFF_DIR  ?= $(TOP_BUILD)/views
HANDOFF_WORK ?= $(TOP_BUILD)/handoff

# Libraries of each corner, the partitions by their routed views
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7
HANDOFF_NLDM := $(HANDOFF_KIT)/lib/NLDM
HANDOFF_slow_LIBS = $(sort $(wildcard $(HANDOFF_NLDM)/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)) \
  $(HANDOFF_NLDM)/fakeram_256x128.lib $(HANDOFF_PORT)/dedup_port_slow.lib
HANDOFF_typical_LIBS = $(sort $(wildcard $(HANDOFF_NLDM)/asap7sc7p5t_*_[RLS]*VT_TT_nldm_2*.lib*)) \
  $(HANDOFF_NLDM)/fakeram_256x128.lib $(HANDOFF_PORT)/dedup_port_typical.lib
HANDOFF_fast_LIBS = $(filter-out %_250407.lib.gz,$(sort $(wildcard $(HANDOFF_NLDM)/asap7sc7p5t_*_[RLS]*VT_FF_nldm_2*.lib*))) \
  $(HANDOFF_NLDM)/fakeram_256x128.lib $(HANDOFF_PORT)/dedup_port_fast.lib

# Sign-off constraints of each mode
HANDOFF_func_CONSTRAINTS  ?= constraints/dedup_top.sdc
HANDOFF_shift_CONSTRAINTS ?= constraints/dedup_top_shift.sdc

# Ports that sign-off leaves unconstrained as well
# The byte address bits and htrans[0] are not read, and the two reserved verdict bits are tied low
# (Dhaulagiri-DEDUP interface, sections Registers and Verdict port).
HANDOFF_UNCONSTRAINED ?= haddr[0] haddr[1] htrans[0] m_verdict_data[30] m_verdict_data[31]

HANDOFF_SESSIONS := $(foreach mode,func shift,$(addprefix $(mode)_,slow typical fast))
HANDOFF_SDCS := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_DIR)/dedup_top_$(session).sdc)
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# Each input's numbers carry this much on both sides for the transition that stands in the place of sign-off's
# driving cell, so that they load with the views alone. Behind a ramp the wire from the pin was up to 0.3 ps
# faster than behind the driver on the routed top of be39792.
HANDOFF_INPUT_MARGIN ?= 0.5

# Write one mode and corner from a session of the routed top
# The abstract is a prerequisite so that the views are written first, whose rule also copies the sign-off
# constraints beside them.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/dedup_top_%.sdc: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_LEF) \
    $(HANDOFF_func_CONSTRAINTS) $(HANDOFF_shift_CONSTRAINTS) scripts/handoff_sdc.tcl scripts/handoff_readback.tcl
	@echo "handoff-sdc: $(call handoff_mode,$*) at the $(call handoff_corner,$*) corner, $(THREADS) threads"
	@mkdir -p $(HANDOFF_WORK)/$*
	@$(call layout_script,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$*/sdc.log,\
	  HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_LIBS="$(HANDOFF_$(call handoff_corner,$*)_LIBS)" HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_CONSTRAINTS=$(HANDOFF_$(call handoff_mode,$*)_CONSTRAINTS) \
	  HANDOFF_SDC=$@ HANDOFF_WORK=$(HANDOFF_WORK)/$* HANDOFF_VIEW=dedup_top_$(call handoff_corner,$*).lib \
	  HANDOFF_INPUT_MARGIN=$(HANDOFF_INPUT_MARGIN)) \
	  || { rm -f $@; false; }
	@$(call unmatched_constraints,$(HANDOFF_WORK)/$*/sdc.log) || { rm -f $@; false; }
	@grep -h "^handoff: .*\(leaf latency\|ports with budgets\)" $(HANDOFF_WORK)/$*/sdc.log | sed 's/^handoff: /handoff-sdc: /'

# Read each one back on the routed top with sign-off's derates
# It fails where a port has more slack than at sign-off, and takes the SDC out of the views. The tolerance
# covers the rounding of the numbers to 0.1 ps alone.
HANDOFF_TOLERANCE ?= 0.05

$(HANDOFF_WORK)/%/routed.txt: $(HANDOFF_DIR)/dedup_top_%.sdc scripts/handoff_readback.tcl
	@echo "handoff-sdc: dedup_top_$*.sdc on the routed top against sign-off"
	@rm -f $@
	@$(call layout_script,scripts/handoff_readback.tcl,$(@D)/routed.log,\
	  HANDOFF_LIBS="$(HANDOFF_$(call handoff_corner,$*)_LIBS)" HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_DERATES=$(@D)/derates.sdc HANDOFF_READ_SDC=$< \
	  HANDOFF_REFERENCE=$(@D)/port_slack.txt HANDOFF_UNCONSTRAINED="$(HANDOFF_UNCONSTRAINED)" \
	  HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_REPORT=$@ HANDOFF_WORK=$(@D)) || { rm -f $< $@; false; }
	@$(call unmatched_constraints,$(@D)/routed.log) || { rm -f $< $@; false; }
	@grep -h "^readback: \(PASS\|FAIL\)" $(@D)/routed.log | sed 's/^readback: /handoff-sdc: /'

# Take the copies of the sign-off constraints out of the views, since they need the sign-off helper
handoff-sdc: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/$(session)/routed.txt)
	@rm -f $(HANDOFF_DIR)/dedup_top_func.sdc $(HANDOFF_DIR)/dedup_top_shift.sdc
	@echo "handoff-sdc: $(words $(HANDOFF_SDCS)) hand-off SDCs in $(HANDOFF_DIR)"

# Read each hand-off SDC back with the abstract and one corner's view alone
HANDOFF_TECH_LEF ?= $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef

$(HANDOFF_WORK)/%/readback.txt: scripts/handoff_readback.tcl FORCE
	@echo "handoff-readback: dedup_top_$*.sdc with dedup_top.lef and dedup_top_$(call handoff_corner,$*).lib"
	@mkdir -p $(@D)
	@rm -f $@
	@$(call layout_script,scripts/handoff_readback.tcl,$(@D)/readback.log,\
	  HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_CELL=dedup_top \
	  HANDOFF_LIB=$(HANDOFF_VIEWS)/dedup_top_$(call handoff_corner,$*).lib \
	  HANDOFF_READ_SDC=$(HANDOFF_DIR)/dedup_top_$*.sdc HANDOFF_REFERENCE=$(@D)/handoff_slack.txt \
	  HANDOFF_UNCONSTRAINED="$(HANDOFF_UNCONSTRAINED)" HANDOFF_REPORT=$@ HANDOFF_WORK=$(@D))
	@$(call unmatched_constraints,$(@D)/readback.log) || { rm -f $@; false; }
	@grep -h "^readback: \(PASS\|FAIL\|.*ports timed\)" $(@D)/readback.log | sed 's/^readback: /handoff-readback: /'

# The SDCs are written first, in a make of their own, so that a read-back never meets a half-written set
handoff-readback: handoff-sdc
	@$(MAKE) --no-print-directory $(ECO_OLD) $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/$(session)/readback.txt)

# Clock trunk of the routed top at the slow and fast corners, with the hand-off constraints of mode func
TRUNK_CORNERS := slow fast
TRUNK_REPORTS := $(foreach corner,$(TRUNK_CORNERS),$(HANDOFF_WORK)/trunk_$(corner).txt)

$(TRUNK_REPORTS): $(HANDOFF_WORK)/trunk_%.txt: $(HANDOFF_WORK)/func_%/routed.txt $(HANDOFF_ODB) \
    scripts/trunk_report.tcl flow/dedup_top/clock_leaves.tcl
	@echo "trunk-report: clock trunk at the $* corner"
	@$(call layout_script,scripts/trunk_report.tcl,$(HANDOFF_WORK)/trunk_$*.log,\
	  TRUNK_CORNER=$* TRUNK_LIBS="$(HANDOFF_$*_LIBS)" TRUNK_ODB=$(HANDOFF_ODB) TRUNK_SPEF=$(HANDOFF_SPEF) \
	  TRUNK_SDC=$(HANDOFF_DIR)/dedup_top_func_$*.sdc TRUNK_DERATES=$(HANDOFF_WORK)/func_$*/derates.sdc \
	  TRUNK_LATENCY=$(HANDOFF_WORK)/func_$*/latency.txt TRUNK_PORT_LIB=$(HANDOFF_PORT)/dedup_port_$*.lib \
	  TRUNK_PARTS=$(HANDOFF_WORK)/clock_parts_$*.txt TRUNK_REPORT=$@) || { rm -f $@; false; }
	@$(call unmatched_constraints,$(HANDOFF_WORK)/trunk_$*.log) || { rm -f $@; false; }

trunk-report: $(TRUNK_REPORTS)
	@for report in $^; do sed 's/^/trunk-report: /' $$report; done

# Picture of the clock trees beside the layout picture, drawn from the routed DEF
CLOCK_IMAGE ?= doc/img/dedup_top_clock.png
CLOCK_IMAGE_LEFS = $(addprefix $(HANDOFF_KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) $(HANDOFF_PORT)/dedup_port.lef

$(CLOCK_IMAGE): $(HANDOFF_WORK)/trunk_slow.txt $(HANDOFF_DEF) scripts/trunk_report.py
	@echo "image-clock-top: $@"
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen python3 scripts/trunk_report.py --def $(HANDOFF_DEF) --lef $(CLOCK_IMAGE_LEFS) \
	  --parts $(HANDOFF_WORK)/clock_parts_slow.txt --out $@ > $(HANDOFF_WORK)/image_clock.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/image_clock.log; false; }
	@grep -h "^trunk: " $(HANDOFF_WORK)/image_clock.log | sed 's/^trunk: /image-clock-top: /'

image-clock-top: $(CLOCK_IMAGE)
