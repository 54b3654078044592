# Tools of the release 1.1 ECO

# List the registers whose next state differs between two synthesized netlists of one design
# Registers are paired by name, and every difference must be listed and decided. Exit 1 of the check is the
# expected outcome here, since the netlists differ; 0 means that nothing changed, and 2 no answer.
# $(call changed_registers,top,old netlist,new netlist,folder,Liberty,clocks)
changed_registers = rm -rf $(4) && mkdir -p $(4)/in && cp $(2) $(4)/in/old.v && cp $(3) $(4)/in/new.v && \
  sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call quote_list,$(5))|" -e "s|@CLOCKS@|$(call quote_list,$(6))|" \
    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/changed_job.yaml > $(4)/job.yaml && \
  ( cd $$(realpath $(4)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
    if [ $$status -ne 1 ]; then echo "changed registers: the comparison ended with $$status, not 1"; tail -n 20 run.log; exit 1; fi ) && \
  python3 tools/changed_registers.py $(4)/report.json --out $(4)/registers.txt

# Prove two netlists of one design equal, register by register
# Only exit 0 is a proof. Held inputs are given as name=value.
# $(call prove_netlists,top,golden,candidate,folder,Liberty,clocks,held inputs)
prove_netlists = rm -rf $(4) && mkdir -p $(4)/in && cp $(2) $(4)/in/golden.v && cp $(3) $(4)/in/candidate.v && \
  sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call quote_list,$(5))|" -e "s|@CLOCKS@|$(call quote_list,$(6))|" \
    -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(7))))|" \
    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/netlist_equiv_job.yaml > $(4)/job.yaml && \
  ( cd $$(realpath $(4)) && $(EQUIV_TOOL) --config job.yaml > prove.log 2>&1; status=$$?; \
    grep -h -o 'Verdict: [A-Z-]*' prove.log | sed 's|^|eco-port: $(notdir $(4)): |'; exit $$status )
