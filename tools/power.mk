# Workload trace for power

# Build the bench with a trace of the engine, then run the workload from the output folder
# $(call trace_workload,files,bench top,output folder)
trace_workload = mkdir -p $(3) && \
  { $(SIM_TOOL) verilate --binary --timing --trace-vcd --trace-underscore --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(THREADS) \
      --top-module $(2) -Mdir $(3)/obj $(1) > $(3)/build.log 2>&1 || { tail -n 20 $(3)/build.log; false; }; } && \
  { cd $(3) && ./obj/V$(2) +test=workload > run.log 2>&1 || { tail -n 20 run.log; false; }; }
