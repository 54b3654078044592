# Scan shift simulation

SIM_TOOL ?= poppy

# Run a scan shift bench in four states from X, without the cell models' timing
# $(call scan_simulate,file list,top,log)
scan_simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) -nospecify > $(3) 2>&1
