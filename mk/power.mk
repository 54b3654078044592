# Idle and full-load power

.PHONY: idle-power

POWER ?= build/power
POWER_LIMIT ?= 0.15
POWER_UNANNOTATED_LIMIT ?= 0.01
POWER_PORTS ?= 0 1 2 3 4 5 6 7

include tools/power.mk

# Trace the workload on the RTL
# A wrapper opens the trace of the engine, so that the bench itself stays as it is.
define POWER_BENCH
// Workload trace
module power_tb;
  dedup_tb bench ();
  initial begin
    $$dumpfile("workload.vcd");
    $$dumpvars(0, bench.dut);
  end
endmodule
endef
export POWER_BENCH

POWER_CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POWER_RTL_LIST ?= rtl/dedup_top.f
POWER_TB ?= tb
POWER_BENCH_FILES = -f $(POWER_RTL_LIST) $(POWER_TB)/models/fakeram_256x128.v $(POWER_CELL_MODEL) \
  $(POWER_TB)/dedup_tb_pkg.sv $(POWER_TB)/dedup_tb.sv $(POWER)/bench/power_tb.sv

$(POWER)/bench/workload.vcd: $(call sources,$(POWER_RTL_LIST)) $(POWER_TB)/dedup_tb.sv $(POWER_TB)/dedup_tb_pkg.sv \
    $(POWER_TB)/models/fakeram_256x128.v mk/power.mk tools/power.mk
	@echo "idle-power: workload run of the RTL with a trace of dedup_top"
	@mkdir -p $(@D)
	@printf '%s\n' "$$POWER_BENCH" > $(@D)/power_tb.sv
	@$(call trace_workload,$(POWER_BENCH_FILES),power_tb,$(@D))
	@grep -h "^FIGURE\|BENCH" $(@D)/run.log | sed 's/^/idle-power: /'

# Levels and their views
POWER_KIT := $(FLOW_HOME)/platforms/asap7
POWER_LIBS = $(PORT_TYPICAL_LIBS)
POWER_CELL_LEFS := $(POWER_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(POWER_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
POWER_PORT_DEF ?= $(PORT)/routed/dedup_port.def
POWER_PORT_SPEF ?= $(PORT)/routed/dedup_port.spef
POWER_PORT_LEF ?= $(PORT)/routed/dedup_port.lef
POWER_PORT_LIB ?= $(PORT)/routed/dedup_port_typical.lib
POWER_TOP_DEF ?= $(or $(TOP_RESULTS),build/flow-top/results/asap7/dedup_top/base)/3_place.def
POWER_TOP_SPEF ?= none
POWER_RAM_LEF := $(POWER_KIT)/lef/fakeram_256x128.lef
POWER_RAM_LIB := $(POWER_KIT)/lib/NLDM/fakeram_256x128.lib
POWER_SCOPE := power_tb.bench.dut

# Rewrite the settings file only when a limit or an input path changes
POWER_SETTINGS = $(POWER_LIMIT) $(POWER_UNANNOTATED_LIMIT) $(POWER_PORTS) $(POWER_PORT_DEF) $(POWER_PORT_SPEF) \
  $(POWER_PORT_LEF) $(POWER_PORT_LIB) $(POWER_TOP_DEF) $(POWER_TOP_SPEF)

$(POWER)/settings: FORCE
	@mkdir -p $(@D)
	@echo "$(POWER_SETTINGS)" | cmp -s - $@ || echo "$(POWER_SETTINGS)" > $@

# Cut each partition's windows out of the trace, then measure it on its routed layout
$(POWER)/port%/power.txt: $(POWER)/bench/workload.vcd $(POWER_PORT_DEF) $(POWER_PORT_SPEF) $(PORT_SDC) \
    scripts/power_activity.py scripts/idle_power.tcl $(POWER)/settings
	@echo "idle-power: activity of u_port$* on the routed partition"
	@mkdir -p $(@D)
	@python3 scripts/power_activity.py --vcd $< --log $(POWER)/bench/run.log --def $(POWER_PORT_DEF) \
	  --scope $(POWER_SCOPE).u_port$* --design dedup_port --out $(@D) > $(@D)/activity.log \
	  || { tail -n 20 $(@D)/activity.log; false; }
	@grep -h "not in the trace\|clock gate" $(@D)/activity.log || true
	@$(call layout_script,scripts/idle_power.tcl,$(@D)/power.log,\
	  POWER_LEVEL=u_port$* POWER_DEF=$(POWER_PORT_DEF) POWER_SPEF=$(POWER_PORT_SPEF) \
	  POWER_LIBS="$(POWER_LIBS)" POWER_LEFS="$(POWER_CELL_LEFS)" POWER_SDC=$(PORT_SDC) \
	  POWER_SCOPE=dedup_port POWER_LOAD_SAIF=$(@D)/load.saif POWER_IDLE_SAIF=$(@D)/idle.saif \
	  POWER_LIMIT=$(POWER_LIMIT) POWER_UNANNOTATED_LIMIT=$(POWER_UNANNOTATED_LIMIT) POWER_REPORT=$@) || { rm -f $@; false; }
	@grep -h "^idle-power: .*\(standard cells\|unannotated\|idle/load\|spare cells\)" $(@D)/power.log

# Measure the placed top with the partitions as timing views, and add the partitions' own results
POWER_PART_REPORTS = $(foreach port,$(POWER_PORTS),$(POWER)/port$(port)/power.txt)

$(POWER)/top/power.txt: $(POWER)/bench/workload.vcd $(POWER_TOP_DEF) $(POWER_PORT_LEF) $(POWER_PORT_LIB) \
    $(TOP_SDC) flow/dedup_top/rc.tcl $(POWER_PART_REPORTS) scripts/power_activity.py scripts/idle_power.tcl $(POWER)/settings
	@echo "idle-power: activity of dedup_top on the placed top"
	@mkdir -p $(@D)
	@python3 scripts/power_activity.py --vcd $< --log $(POWER)/bench/run.log --def $(POWER_TOP_DEF) \
	  --lef $(POWER_RAM_LEF) $(POWER_PORT_LEF) --scope $(POWER_SCOPE) --design dedup_top --out $(@D) \
	  > $(@D)/activity.log || { tail -n 20 $(@D)/activity.log; false; }
	@grep -h "not in the trace\|clock gate" $(@D)/activity.log || true
	@$(call layout_script,scripts/idle_power.tcl,$(@D)/power.log,\
	  POWER_LEVEL=dedup_top POWER_DEF=$(POWER_TOP_DEF) POWER_SPEF=$(POWER_TOP_SPEF) PLATFORM_DIR=$(POWER_KIT) \
	  POWER_RC=flow/dedup_top/rc.tcl POWER_LIBS="$(POWER_LIBS) $(POWER_RAM_LIB) $(POWER_PORT_LIB)" \
	  POWER_LEFS="$(POWER_CELL_LEFS) $(POWER_RAM_LEF) $(POWER_PORT_LEF)" POWER_SDC=$(TOP_SDC) \
	  POWER_SCOPE=dedup_top POWER_LOAD_SAIF=$(@D)/load.saif POWER_IDLE_SAIF=$(@D)/idle.saif \
	  POWER_PARTS="$(POWER_PART_REPORTS)" POWER_LIMIT=$(POWER_LIMIT) \
	  POWER_UNANNOTATED_LIMIT=$(POWER_UNANNOTATED_LIMIT) POWER_REPORT=$@) || { rm -f $@; false; }
	@grep -h "^idle-power: .*\(standard cells\|unannotated\|idle/load\|partitions\|spare cells\)" $(@D)/power.log

idle-power: $(POWER)/top/power.txt
