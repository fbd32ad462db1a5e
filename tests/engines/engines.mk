# ============================================================================
# engines.mk    Bench runs and lint at other engine counts
# ============================================================================

ENGINES_BUILD  ?= build/engines
ENGINES_SPEC   ?= doc/specification.rst
ENGINES_BENCH   = 2 5
ENGINES_RUNS    = workload engine
ENGINES_LINT    = 2 3 4 5 6 7 8
ENGINES_SCRIPT  = tests/engines/engines.py

.PHONY: engines

# The design is built with the count set on the bench's instance, because
# the committed bench must keep the default. Every run and lint goes ahead
# after a failure, and the target fails if any of them failed.
engines:
	@mkdir -p $(ENGINES_BUILD)
	@passed=0; failed=0; \
	for count in $(ENGINES_BENCH); do \
		folder=$(ENGINES_BUILD)/bench$$count; \
		$(PYTHON) $(ENGINES_SCRIPT) bench --engines $$count --output $$folder || { failed=$$((failed + 1)); continue; }; \
		for run in $(ENGINES_RUNS); do \
			log=$$folder/$$run.log; \
			$(call sim_bench,urtite_mnt_tb,$$folder/files.f,+test=$$run,$$log); \
			$(PYTHON) $(ENGINES_SCRIPT) check --engines $$count --run $$run --status $$? --log $$log \
				--spec $(ENGINES_SPEC) && passed=$$((passed + 1)) || { tail -n 5 $$log; failed=$$((failed + 1)); }; \
		done; \
	done; \
	for count in $(ENGINES_LINT); do \
		log=$(ENGINES_BUILD)/lint$$count.log; \
		if verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
			--top-module urtite_mnt -GENGINES=$$count models/icg_cell.sv -f models/files.f -f rtl/files.f \
			> $$log 2>&1; then echo "PASS lint at $$count engines"; passed=$$((passed + 1)); \
		else echo "FAIL lint at $$count engines"; grep -m 5 "%" $$log; failed=$$((failed + 1)); fi; \
	done; \
	echo "engines: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Cells by engine count
# ============================================================================

ENGINES_CELLS = 2 5 8
ENGINES_LEFS  = $(wildcard $(FLOW_LEFS)/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(addprefix $(FLOW_LEFS)/,fakeram7_128x64.lef fakeram7_256x32.lef fakeregfile_128x64.lef)

.PHONY: engines-cells

# Each count is synthesized in a flow folder of its own, since the stage
# stamps do not hold the parameter.
engines-cells:
	@mkdir -p $(ENGINES_BUILD)
	@status=0; \
	for count in $(ENGINES_CELLS); do \
		folder=$(abspath $(ENGINES_BUILD))/flow$$count; \
		$(MAKE) --no-print-directory synth FLOW_BUILD=$$folder VERILOG_TOP_PARAMS="ENGINES $$count" && \
		$(PYTHON) tests/engines/cell_count.py --lef $(ENGINES_LEFS) -- $$folder/results/1_synth.v \
			> $(ENGINES_BUILD)/cells$$count.txt && cat $(ENGINES_BUILD)/cells$$count.txt || status=1; \
	done; \
	exit $$status
