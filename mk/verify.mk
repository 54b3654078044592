# Verification targets

SIGNOFF_OUT := build/signoff-ci
CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test test-scripts test-scripts-eco bench-top bench-port bench-top-eco bench-port-eco xcheck-eco \
  test-scripts-fix bench-top-fix bench-port-fix xcheck-fix

# Run the continuous-integration set
# It builds release 1.0's partition and the top's netlist, and runs the bench of release 1.4. The benches of
# releases 1.0 and 1.1, which releases 1.2 and 1.3 share, run in signoff-1.0 and signoff-1.3.
test: test-scripts test-scripts-fix xcheck-fix ci-flow bench-top-fix bench-port-fix

# Check the model, the generated files and the own scripts
test-scripts:
	@echo "test-scripts: model, case files, design descriptions and layout check"
	python3 tests/cases/gen_cases.py --check
	python3 scripts/make_designs.py --check
	signoff validate signoff/dedup_top_trunk.toml
	signoff validate signoff/dedup_port_spare.toml
	signoff validate signoff/dedup_top_spare.toml
	signoff validate signoff/dedup_port_fix.toml
	signoff validate signoff/dedup_top_fix.toml
	LAYOUT_TOOL=$(LAYOUT_TOOL) FLOW_HOME=$(FLOW_HOME) python3 -m pytest -q model tests

# Run the bench and its mutants at each level of each release
# bench-top runs dedup_top, bench-port-eco runs dedup_port_eco, and so on. The patched releases need their
# copy of the sources.
BENCH_TARGETS := bench-top bench-port bench-top-eco bench-port-eco bench-top-fix bench-port-fix
bench-top-eco bench-port-eco: eco-src
bench-top-fix bench-port-fix: fix-src

$(BENCH_TARGETS): bench-%:
	@echo "$@: $(CHECKS) of dedup_$(subst -,_,$*)"
	signoff run signoff/dedup_$(subst -,_,$*).toml --only $(CHECKS) --out $(SIGNOFF_OUT)/dedup_$(subst -,_,$*) -j $(THREADS)

# Check release 1.1's patched model and case files
test-scripts-eco: eco-src
	@echo "test-scripts-eco: patched model and case files"
	cd $(ECO_SRC) && python3 tests/cases/gen_cases.py --check
	python3 -m pytest -q $(ECO_SRC)/model

# Check that no control output is unknown after reset, in four states
XCHECK ?= build/xcheck
XCHECK_LIST ?= rtl/dedup_top.f
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xcheck
xcheck:
	@echo "xcheck: four-state run of dedup_top from reset"
	@mkdir -p $(XCHECK)
	@{ cat $(XCHECK_LIST); echo tb/models/fakeram_256x128.v; echo $(KIT_SEQ_MODEL); echo tb/xcheck_tb.sv; } > $(XCHECK)/files.f
	@$(call simulate,$(XCHECK)/files.f,xcheck_tb,1) > $(XCHECK)/run.log 2>&1 || { tail -n 20 $(XCHECK)/run.log; false; }
	@grep "^xcheck:" $(XCHECK)/run.log

xcheck-eco: eco-src
	@$(MAKE) --no-print-directory xcheck XCHECK=$(ECO)/xcheck XCHECK_LIST=$(ECO_SRC)/rtl/dedup_top.f

# Check release 1.4's patched model and case files
test-scripts-fix: fix-src
	@echo "test-scripts-fix: patched model and case files"
	cd $(FIX_SRC) && python3 tests/cases/gen_cases.py --check
	python3 -m pytest -q $(FIX_SRC)/model

xcheck-fix: fix-src
	@$(MAKE) --no-print-directory xcheck XCHECK=$(FIX)/xcheck XCHECK_LIST=$(FIX_SRC)/rtl/dedup_top.f
