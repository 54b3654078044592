# Verification targets

SIGNOFF_OUT := build/signoff-ci
CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test test-scripts bench-top bench-port

# Run the continuous-integration set
test: test-scripts xcheck ci-flow bench-top bench-port

# Check the model, the generated files and the own scripts
test-scripts:
	@echo "test-scripts: model, case files, design descriptions and layout check"
	python3 tests/cases/gen_cases.py --check
	python3 scripts/make_designs.py --check
	python3 -m pytest -q model tests

# Run the bench and its mutants at each level
bench-top:
	@echo "bench-top: $(CHECKS) of dedup_top"
	signoff run signoff/dedup_top.toml --only $(CHECKS) --out $(SIGNOFF_OUT)/dedup_top -j $(THREADS)

bench-port:
	@echo "bench-port: $(CHECKS) of dedup_port"
	signoff run signoff/dedup_port.toml --only $(CHECKS) --out $(SIGNOFF_OUT)/dedup_port -j $(THREADS)

# Check that no control output is unknown after reset, in four states
XCHECK := build/xcheck
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xcheck
xcheck:
	@echo "xcheck: four-state run of dedup_top from reset"
	@mkdir -p $(XCHECK)
	@{ cat rtl/dedup_top.f; echo tb/models/fakeram_256x128.v; echo $(KIT_SEQ_MODEL); echo tb/xcheck_tb.sv; } > $(XCHECK)/files.f
	@$(call simulate,$(XCHECK)/files.f,xcheck_tb,1) > $(XCHECK)/run.log 2>&1 || { tail -n 20 $(XCHECK)/run.log; false; }
	@grep "^xcheck:" $(XCHECK)/run.log
