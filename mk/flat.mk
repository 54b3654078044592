# Flat timing and clock figures of the routed top

.PHONY: flat-timing flat-clocks reset-arc

FLAT ?= build/flat

# Routed netlists and wires of both levels
FLAT_TOP_NETLIST  ?= build/flow-top/routed/dedup_top.v
FLAT_TOP_SPEF     ?= build/flow-top/routed/dedup_top.spef
FLAT_PORT_NETLIST ?= build/flow/dedup_port/orfs/results/asap7/dedup_port/base/6_final.v
FLAT_PORT_SPEF    ?= build/flow/dedup_port/routed/dedup_port.spef
FLAT_PORTS        ?= 0 1 2 3 4 5 6 7
FLAT_UNANNOTATED_LIMIT ?= 5
FLAT_GATES        ?= 11
FLAT_BANKS        ?= 20

# Libraries of each corner
# The partition is timed from its own netlist, so its Liberty views stay out of these lists.
FLAT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_slow_LIBS = $(sort $(wildcard $(FLAT_NLDM)/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)) $(FLAT_NLDM)/fakeram_256x128.lib
FLAT_typical_LIBS = $(sort $(wildcard $(FLAT_NLDM)/asap7sc7p5t_*_[RLS]*VT_TT_nldm_2*.lib*)) $(FLAT_NLDM)/fakeram_256x128.lib
FLAT_fast_LIBS = $(filter-out %_250407.lib.gz,$(sort $(wildcard $(FLAT_NLDM)/asap7sc7p5t_*_[RLS]*VT_FF_nldm_2*.lib*))) \
  $(FLAT_NLDM)/fakeram_256x128.lib

# Constraints of each mode
FLAT_func_SDC  ?= constraints/dedup_top.sdc
FLAT_shift_SDC ?= constraints/dedup_top_shift.sdc

FLAT_SESSIONS ?= slow_func slow_shift typical_func typical_shift fast_func fast_shift

# Time one corner in one mode
# Each session checks its own inputs, so a missing file ends in the script's FAIL line rather than in make's.
$(FLAT)/%/summary.txt: scripts/flat_timing.tcl FORCE
	@echo "flat-timing: $(subst _, ,$*), $(THREADS) threads"
	@mkdir -p $(@D)
	@rm -f $@
	@$(call layout_script,scripts/flat_timing.tcl,$(@D)/timing.log,\
	  FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) \
	  FLAT_LIBS="$(FLAT_$(word 1,$(subst _, ,$*))_LIBS)" FLAT_SDC=$(FLAT_$(word 2,$(subst _, ,$*))_SDC) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) FLAT_PORTS="$(FLAT_PORTS)" \
	  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_GATES=$(FLAT_GATES) FLAT_DIR=$(@D))
	@$(call unmatched_constraints,$(@D)/timing.log) || { rm -f $@; false; }
	@grep -h "^flat: .*\(unannotated\|PASS\| all \|gate enables\)" $(@D)/timing.log | sed 's/^flat: /flat-timing: /'

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/summary.txt)

# Clock figures across both levels, at the slow and fast corners in both modes
# The limits file of the top's tree does not name the receive clocks, so their limits are given here unless
# it sets them.
FLAT_CLOCK_LIMITS   ?= flow/dedup_top/clock_limits.tcl
FLAT_RX_INSERTION   ?= 350
FLAT_RX_SKEW        ?= 80
FLAT_CLOCK_SESSIONS ?= slow_func slow_shift fast_func fast_shift

$(FLAT)/clocks/%/clock_report.txt: scripts/flat_clocks.tcl scripts/flat_timing.tcl FORCE
	@echo "flat-clocks: $(subst _, ,$*) against $(FLAT_CLOCK_LIMITS), $(THREADS) threads"
	@mkdir -p $(@D)
	@rm -f $@
	@$(call layout_script,scripts/flat_clocks.tcl,$(@D)/clocks.log,\
	  FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) \
	  FLAT_LIBS="$(FLAT_$(word 1,$(subst _, ,$*))_LIBS)" FLAT_SDC=$(FLAT_$(word 2,$(subst _, ,$*))_SDC) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) FLAT_PORTS="$(FLAT_PORTS)" \
	  FLAT_CLOCK_LIMITS=$(FLAT_CLOCK_LIMITS) FLAT_RX_INSERTION=$(FLAT_RX_INSERTION) FLAT_RX_SKEW=$(FLAT_RX_SKEW) \
	  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_GATES=$(FLAT_GATES) FLAT_BANKS=$(FLAT_BANKS) \
	  FLAT_DIR=$(@D) FLAT_REPORT=$@)
	@$(call unmatched_constraints,$(@D)/clocks.log) || { rm -f $@; false; }
	@sed 's/^/flat-clocks: $(subst _, ,$*): /' $@

flat-clocks: $(foreach session,$(FLAT_CLOCK_SESSIONS),$(FLAT)/clocks/$(session)/clock_report.txt)

# Arc from each rx reset to its tready in mode func at SS, through the synchronizer's clear
# The partition keeps 600 ps of the top's 800 ps between the pins (Dhaulagiri-DEDUP specification, section
# Port budgets). The last session times the top with the partition's timing view, as sign-off does, whose
# arc is the test-mode bypass.
ARC_PORT_LIMIT ?= 600
ARC_TOP_LIMIT  ?= 800

reset-arc:
	@echo "reset-arc: partition and flat top at SS, mode func, $(THREADS) threads"
	@mkdir -p $(FLAT)/reset-arc
	@$(call layout_script,scripts/reset_arc.tcl,$(FLAT)/reset-arc/port.log,\
	  ARC_LEVEL=port ARC_LIBS="$(FLAT_slow_LIBS)" ARC_NETLIST=$(FLAT_PORT_NETLIST) ARC_SPEF=$(FLAT_PORT_SPEF) \
	  ARC_SDC="$(PORT_SDC)" ARC_LIMIT=$(ARC_PORT_LIMIT))
	@grep -h "^reset_arc: " $(FLAT)/reset-arc/port.log | sed 's/^reset_arc: /reset-arc: /'
	@$(call layout_script,scripts/reset_arc.tcl,$(FLAT)/reset-arc/top.log,\
	  ARC_LEVEL=top ARC_LIBS="$(FLAT_slow_LIBS)" ARC_NETLIST=$(FLAT_TOP_NETLIST) ARC_SPEF=$(FLAT_TOP_SPEF) \
	  ARC_PORT_NETLIST=$(FLAT_PORT_NETLIST) ARC_PORT_SPEF=$(FLAT_PORT_SPEF) ARC_SDC="$(FLAT_func_SDC)" \
	  ARC_LIMIT=$(ARC_TOP_LIMIT))
	@grep -h "^reset_arc: " $(FLAT)/reset-arc/top.log | sed 's/^reset_arc: /reset-arc: /'
	@$(call layout_script,scripts/reset_arc.tcl,$(FLAT)/reset-arc/view.log,\
	  ARC_LEVEL=view ARC_LIBS="$(FLAT_slow_LIBS) $(TOP_PORT_DIR)/dedup_port_slow.lib" ARC_NETLIST=$(FLAT_TOP_NETLIST) \
	  ARC_SPEF=$(FLAT_TOP_SPEF) ARC_SDC="$(FLAT_func_SDC)" ARC_LIMIT=$(ARC_TOP_LIMIT))
	@grep -h "^reset_arc: " $(FLAT)/reset-arc/view.log | sed 's/^reset_arc: /reset-arc: /'
