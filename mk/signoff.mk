# Sign-off of both levels, with the project's own checks

.PHONY: signoff-1.0 signoff-port signoff-top clock-report-routed-top scan-port-routed scan-top-routed \
  idle-power-routed utilization

OWN_CHECKS ?= build/own-checks
SIGNOFF_LOGS ?= build/signoff-logs

# Run the sign-off command on a level, which passes only with SIGNOFF PASS
# SIGNOFF_FLAGS=--release runs it with the release bars, under which nothing may be open.
# $(call signoff_level,level)
SIGNOFF_FLAGS ?=
signoff_level = mkdir -p $(SIGNOFF_LOGS) && \
  { signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
    grep -h "^FAIL\|^ERROR" $(SIGNOFF_LOGS)/$(1).log; tail -n 1 $(SIGNOFF_LOGS)/$(1).log; \
    tail -n 1 $(SIGNOFF_LOGS)/$(1).log | grep -q '^SIGNOFF PASS'; }

# The partition runs first, since the top's levels check reads its verdict
signoff-port: $(PORT_ROUTED_DEF) $(PORT_ROUTED_GDS) $(PORT_ROUTED_VIEWS)
	@echo "signoff-port: full sign-off of dedup_port, $(THREADS) jobs"
	@$(call signoff_level,dedup_port)

signoff-top: $(TOP_ROUTED_DEF) $(TOP_ROUTED_GDS)
	@echo "signoff-top: full sign-off of dedup_top, $(THREADS) jobs"
	@$(call signoff_level,dedup_top)

# Clock figures of the routed top from its extracted wires
clock-report-routed-top: $(TOP_FINAL_ODB) $(TOP_SPEF)
	@$(MAKE) --no-print-directory $(ECO_OLD) clock-report-top CLOCK_ODB=$(TOP_FINAL_ODB) CLOCK_SPEF=$(TOP_SPEF) \
	  CLOCK_REPORT=$(TOP_BUILD)/clock/clock_routed.txt

# Scan shift through the chains of the final netlists
PORT_FINAL_NETLIST := $(PORT_RESULTS)/6_final.v

scan-port-routed: $(PORT_FINAL_NETLIST)
	@$(MAKE) --no-print-directory $(ECO_OLD) scan-port SCAN_PORT_NETLIST=$(PORT_FINAL_NETLIST) SCAN_PORT_OUT=$(DFT)/port-routed

scan-top-routed: $(TOP_FINAL_ODB) $(PORT_FINAL_NETLIST)
	@$(MAKE) --no-print-directory $(ECO_OLD) scan-top SCAN_TOP_ODB=$(TOP_FINAL_ODB) SCAN_TOP_NETLIST=$(DFT)/top-routed/final.v \
	  SCAN_TOP_BLOCKS=$(PORT_FINAL_NETLIST) SCAN_TOP_OUT=$(DFT)/top-routed/bench

# Idle power on the routed layouts of both levels
POWER_ROUTED ?= build/power-routed

idle-power-routed: $(TOP_ROUTED_DEF) $(TOP_SPEF)
	@$(MAKE) --no-print-directory $(ECO_OLD) idle-power POWER=$(POWER_ROUTED) POWER_TOP_DEF=$(TOP_ROUTED_DEF) \
	  POWER_TOP_SPEF=$(TOP_SPEF)

# Utilization of each level at placement, with the layout targets of the level
utilization: $(PORT)/placed.def $(TOP_RESULTS)/3_place.odb
	@echo "utilization: placed dedup_port"
	@FLOW_HOME=$(FLOW_HOME) python3 scripts/check_layout.py --level port --def $(PORT)/placed.def --config $(PORT_CONFIG)
	@echo "utilization: placed dedup_top"
	@FLOW_HOME=$(FLOW_HOME) python3 scripts/check_layout.py --level top --def $(TOP_RESULTS)/3_place.def \
	  --config flow/dedup_top/config.mk --lef $(TOP_PORT_LEF)

# Run sign-off targets and own checks one after another
# Each step runs even where an earlier one failed, and the target fails at the end if any did.
# $(call run_checks,prefix,make command,targets,log folder)
run_checks = mkdir -p $(4) && failed="" && \
  for target in $(3); do \
    if $(2) $$target > $(4)/$$target.log 2>&1; then \
      echo "$(1): $$target passed"; \
    else \
      echo "$(1): $$target FAILED, see $(4)/$$target.log"; failed="$$failed $$target"; \
    fi; \
  done; \
  if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi

# Build release 1.0 to GDS, run the sign-off command on both levels, then every own check
OWN_CHECK_TARGETS := clock-report-routed-top flat-timing flat-clocks scan-port-routed scan-top-routed slvt \
  idle-power-routed utilization xcheck

signoff-1.0: $(PORT_ROUTED_VIEWS) views-top
	@$(call run_checks,signoff-1.0,$(MAKE) --no-print-directory,signoff-port signoff-top $(OWN_CHECK_TARGETS),$(OWN_CHECKS))
	@echo "signoff-1.0: both levels of release 1.0 signed off, and every own check passed"
