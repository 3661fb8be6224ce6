# ===========================================================================
# m8_lockstep.mk  -  icf_m8 run in lockstep with the fixed sources
# ===========================================================================

# Included by the Makefile after flow/m8_design.mk. Every entry of the
# locked testbench runs on a stand-in top that holds the fixed sources of
# revisions A1 and B1 with the patch of the resets and the derivative side
# by side, and compares their outputs at every edge of clk and reg_clk.

include tools/lockstep_sim.mk

LOCKSTEP          = $(CHECKS)/m8_lockstep
LOCKSTEP_NEGATIVE = $(CHECKS)/m8_lockstep_negative
LOCKSTEP_SCRIPT   = tests/m8_lockstep/lockstep_sources.py
LOCKSTEP_TOP      = tests/m8_lockstep/icf_lockstep.sv
LOCKSTEP_CASES    = tests/cases/m8_lockstep
QUEUE_RULES       = tests/queue/queue_rules.sv

# The derivative's copy. The reference copy may stand in for it, which must
# then pass with an empty hold.
LOCKSTEP_DERIVATIVE ?= $(M8_SRC)
LOCKSTEP_NEEDS      = resets-src $(if $(filter $(M8_SRC),$(LOCKSTEP_DERIVATIVE)),m8-src)

# Failing cases, each run on one entry and expected to fail on one check
# of the stand-in top. The output comparison must catch a dropped held
# write and a late read, and each check of the hold, the prefix buffer and
# the queue's input rules is seen to fail once. Of all entries, only
# windows reads a word that waited in the hold, so the hold cases run there.
LOCKSTEP_FAILING = dropped_hold late_read stuck_hold full_hold prefix_read long_read_run

LOCKSTEP_TEST_dropped_hold  = windows
LOCKSTEP_TEST_late_read     = workload
LOCKSTEP_TEST_stuck_hold    = windows
LOCKSTEP_TEST_full_hold     = windows
LOCKSTEP_TEST_prefix_read   = workload
LOCKSTEP_TEST_long_read_run = workload

LOCKSTEP_EXPECT_dropped_hold  = MISMATCH
LOCKSTEP_EXPECT_late_read     = MISMATCH
LOCKSTEP_EXPECT_stuck_hold    = HOLD
LOCKSTEP_EXPECT_full_hold     = OVERFLOW
LOCKSTEP_EXPECT_prefix_read   = PREFIX
LOCKSTEP_EXPECT_long_read_run = RULE

.PHONY: m8-lockstep m8-lockstep-negative

$(LOCKSTEP)/%/status.txt $(LOCKSTEP_NEGATIVE)/%/run/status.txt: SIM_SECONDS = 180

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# Both copies renamed, the macros of both, and one file of plusargs a bench
# entry. With a patch, the derivative's copy is a copy again with the patch.
# $(call lockstep_sources,FOLDER[,PATCH])
define lockstep_sources
	@test -s $(RESETS_SRC)/design.json || (echo "$@: no design file $(RESETS_SRC)/design.json"; exit 1)
	@test -s $(LOCKSTEP_DERIVATIVE)/design.json || (echo "$@: no design file $(LOCKSTEP_DERIVATIVE)/design.json"; exit 1)
	python3 $(LOCKSTEP_SCRIPT) --reference $(RESETS_SRC)/design.json --derivative $(LOCKSTEP_DERIVATIVE)/design.json \
	    --out $(1) $(if $(2),--patch $(2))
endef

# Kit models of every macro of either copy, the renamed copies, the stand-in
# top and the locked bench
# $(call lockstep_files,SOURCES)
lockstep_files = $(CELL_MODELS) \
    $(foreach macro,$(shell cat $(1)/macros.txt),$(KIT_DIR)/sg13g2_sram/verilog/$(macro).v) \
    $(filter-out $(foreach macro,$(MACROS),%/$(macro).v),$(MEMORY_MODELS)) \
    $(shell cat $(1)/rtl.txt) $(QUEUE_RULES) $(LOCKSTEP_TOP) $(shell cat $(1)/bench.txt)

$(LOCKSTEP)/sources/rtl.txt: $(LOCKSTEP_NEEDS) FORCE
	$(call lockstep_sources,$(@D))

.PRECIOUS: $(LOCKSTEP_NEGATIVE)/%/sources/rtl.txt

$(LOCKSTEP_NEGATIVE)/%/sources/rtl.txt: $(LOCKSTEP_NEEDS) FORCE
	@test -s $(LOCKSTEP_CASES)/$*.patch || (echo "$@: no failing case $(LOCKSTEP_CASES)/$*.patch"; exit 1)
	$(call lockstep_sources,$(@D),$(LOCKSTEP_CASES)/$*.patch)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# One run of the locked testbench on the stand-in top, from the checkout,
# which holds the test data. The exit status goes to status.txt and the
# run's summary is printed.
# $(call lockstep_run,SOURCES,ENTRY,FOLDER)
define lockstep_run
	@test -s $(1)/entries/$(2).args || (echo "$@: no bench entry $(2)"; exit 1)
	rm -rf $(3)
	mkdir -p $(3)
	@$(call simulate_lockstep,$(3),icf_tb,$(call lockstep_files,$(1)) $(shell cat $(1)/entries/$(2).args),$(3)/sim.log) \
	    && status=0 || status=$$?; \
	echo $$status > $(3)/status.txt; \
	bench=$$(grep -E '^BENCH (PASS|FAIL)' $(3)/sim.log | head -1); \
	lockstep=$$(grep -E '^LOCKSTEP (PASS|FAIL)$$' $(3)/sim.log); \
	hold=$$(sed -n 's/^LOCKSTEP hold: //p' $(3)/sim.log); \
	echo "$(2): $${bench:-no bench verdict}, $${lockstep:-no lockstep verdict}, $${hold:-no hold figures}, exit $$status, $$(tail -1 $(3)/time.txt)"
endef

$(LOCKSTEP)/%/status.txt: FORCE
	$(call lockstep_run,$(LOCKSTEP)/sources,$*,$(@D))

$(LOCKSTEP_NEGATIVE)/%/run/status.txt: $(LOCKSTEP_NEGATIVE)/%/sources/rtl.txt
	$(call lockstep_run,$(LOCKSTEP_NEGATIVE)/$*/sources,$(LOCKSTEP_TEST_$*),$(@D))

# ---------------------------------------------------------------------------
# Comparison on every entry
# ---------------------------------------------------------------------------

# The entries are known only once the sources are written, so their runs
# are made by a second make, which keeps the caller's job slots.
# A run passes on exit status 0 with both verdicts PASS and no error or
# failed assertion in its log.
m8-lockstep: $(LOCKSTEP)/sources/rtl.txt
	+@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	    $(foreach entry,$(shell cat $(LOCKSTEP)/sources/entries/entries.txt),$(LOCKSTEP)/$(entry)/status.txt)
	@failed=0; for entry in $$(cat $(LOCKSTEP)/sources/entries/entries.txt); do \
	    folder=$(LOCKSTEP)/$$entry; \
	    if test "$$(cat $$folder/status.txt 2>/dev/null)" = 0 && grep -q '^BENCH PASS' $$folder/sim.log \
	            && grep -q '^LOCKSTEP PASS$$' $$folder/sim.log && ! grep -qE '$(SIM_ERROR_PATTERN)' $$folder/sim.log; then \
	        echo "$$entry: pass"; \
	    else \
	        echo "$$entry: FAIL, see $$folder/sim.log"; grep -E '$(SIM_ERROR_PATTERN)|^LOCKSTEP|^BENCH FAIL' $$folder/sim.log | head -12; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	total=$$(wc -l < $(LOCKSTEP)/sources/entries/entries.txt); \
	echo "m8-lockstep: $$failed of $$total entries failed"; \
	test $$failed -eq 0 && test $$total -gt 0

# ---------------------------------------------------------------------------
# Failing cases
# ---------------------------------------------------------------------------

# Each case must reach the stand-in top's summary and fail with exit
# status 1 on its expected check. Its first reports are printed.
m8-lockstep-negative: $(foreach case,$(LOCKSTEP_FAILING),$(LOCKSTEP_NEGATIVE)/$(case)/run/status.txt)
	@failed=0; $(foreach case,$(LOCKSTEP_FAILING),\
	    log=$(LOCKSTEP_NEGATIVE)/$(case)/run/sim.log; \
	    grep -m 3 -E '$(SIM_ERROR_PATTERN)' $$log; grep -E '^LOCKSTEP' $$log; \
	    if test "$$(cat $(LOCKSTEP_NEGATIVE)/$(case)/run/status.txt 2>/dev/null)" = 1 && grep -q '^LOCKSTEP FAIL$$' $$log \
	            && grep -q 'LOCKSTEP $(LOCKSTEP_EXPECT_$(case)) at ' $$log; then \
	        echo "$(case): failed on LOCKSTEP $(LOCKSTEP_EXPECT_$(case)) as it must"; \
	    else \
	        echo "$(case): did not fail on LOCKSTEP $(LOCKSTEP_EXPECT_$(case))"; failed=1; \
	    fi;) \
	test $$failed -eq 0
