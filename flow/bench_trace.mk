# ===========================================================================
# bench_trace.mk  -  workload port trace of the release and current benches
# ===========================================================================

# Included by the Makefile after flow/checks.mk. The workload entry of the
# release 1.5 testbench, with its own test data, and that of the current
# testbench run on the same RTL, whose top stands behind a stand-in that
# writes every port at every edge of clk and reg_clk. The two traces must
# be equal line for line.

include tools/trace_sim.mk

TRACE          = $(CHECKS)/bench_trace
TRACE_RELEASE ?= 0ea737f
TRACE_TOP      = tests/bench_trace/icf_trace.sv
TRACE_COMPARE  = tests/bench_trace/compare_traces.py
TRACE_PERIOD   = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_FILE))
TRACE_TAPS     = 8

.PHONY: bench-trace-compare bench-trace-compare-negative

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The RTL's top is renamed, so that the stand-in takes its name.
$(TRACE)/rtl/traced_icf.v: rtl/icf.v
	@mkdir -p $(@D)
	sed 's/^module icf #(/module traced_icf #(/' $< > $@
	@grep -q '^module traced_icf #($$' $@ || (echo "$@: the top of $< was not renamed"; exit 1)

# The release's testbench and its vectors, as committed
$(TRACE)/release/inputs.txt: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(TRACE_RELEASE) tb tests/cases/n$(TRACE_TAPS) | tar -x -C $(@D)
	git rev-parse $(TRACE_RELEASE) > $@

TRACE_RTL = $(CELL_MODELS) $(MEMORY_MODELS) $(abspath $(filter-out rtl/icf.v,$(RTL_FILES)) \
            $(TRACE)/rtl/traced_icf.v $(TRACE_TOP))

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run passes on exit status 0 with BENCH PASS and no error or failed
# assertion in its log, and leaves trace.txt.
# $(call trace_run,FOLDER,WORKDIR,BENCH_FOLDER,PLUSARGS)
define trace_run
	rm -rf $(1)
	mkdir -p $(1)
	@$(call simulate_trace,$(1),$(2),icf_tb,$(TRACE_RTL) +incdir+$(abspath $(3)) $(abspath $(3))/icf_tb.sv \
	    $(4) +period_ns=$(TRACE_PERIOD) +trace_file=$(abspath $(1))/trace.txt,$(1)/sim.log) \
	    && status=0 || status=$$?; \
	echo $$status > $(1)/status.txt; \
	echo "$(1): $$(grep -E '^BENCH (PASS|FAIL)' $(1)/sim.log | head -1), $$(grep '^TRACE ' $(1)/sim.log), exit $$status, $$(tail -1 $(1)/time.txt)"; \
	if test $$status -ne 0 || ! grep -q '^BENCH PASS' $(1)/sim.log || grep -qE '$(SIM_ERROR_PATTERN)' $(1)/sim.log; then \
	    grep -m 5 -E '$(SIM_ERROR_PATTERN)|^BENCH FAIL|^TRACE FAIL' $(1)/sim.log; echo "$(1): the run failed"; exit 1; fi
endef

$(TRACE)/release_workload/trace.txt: $(TRACE)/release/inputs.txt $(TRACE)/rtl/traced_icf.v FORCE
	$(call trace_run,$(@D),$(TRACE)/release,$(TRACE)/release/tb,+test=workload)

$(TRACE)/current_workload/trace.txt: $(TRACE)/rtl/traced_icf.v FORCE
	$(call trace_run,$(@D),.,tb,+test=workload)

$(TRACE)/current_full_rate/trace.txt: $(TRACE)/rtl/traced_icf.v FORCE
	$(call trace_run,$(@D),.,tb,+test=full_rate)

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

bench-trace-compare: $(TRACE)/release_workload/trace.txt $(TRACE)/current_workload/trace.txt
	python3 $(TRACE_COMPARE) $^

# Another entry of the current bench in place of the workload must fail.
bench-trace-compare-negative: $(TRACE)/release_workload/trace.txt $(TRACE)/current_full_rate/trace.txt
	python3 $(TRACE_COMPARE) --expect-fail $^
