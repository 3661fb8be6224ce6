# ===========================================================================
# macro_use.mk  -  writes and reads of every SRAM macro over the bench
# ===========================================================================

# Included by the Makefile after flow/m8_design.mk. Every entry of a
# design's bench runs on its RTL with a monitor bound to each kit macro,
# outside the sign-off bench, and the counts are summed over all entries.
# An instance with no write or no read fails, and so does a run that does
# not end with BENCH PASS.

include tools/macro_use_sim.mk

MACRO_USE         = $(CHECKS)/macro_use
MACRO_USE_SCRIPT  = scripts/macro_use.py
MACRO_USE_DESIGNS = icf fix t12 m8 a3

# Design file, source target and macro instances of each RTL set
MACRO_USE_FILE_icf      = design.json
MACRO_USE_FILE_fix      = $(FIX_SRC)/design.json
MACRO_USE_FILE_t12      = $(T12_SRC)/design.json
MACRO_USE_FILE_m8       = $(M8_SRC)/design.json
MACRO_USE_FILE_a3       = $(A3_SRC)/design.json

MACRO_USE_NEEDS_icf     =
MACRO_USE_NEEDS_fix     = fix-src
MACRO_USE_NEEDS_t12     = t12-src
MACRO_USE_NEEDS_m8      = m8-src
MACRO_USE_NEEDS_a3      = a3-src

MACRO_USE_INSTANCES_icf = 10
MACRO_USE_INSTANCES_fix = 10
MACRO_USE_INSTANCES_t12 = 10
MACRO_USE_INSTANCES_m8  = 8
MACRO_USE_INSTANCES_a3  = 10

# Release 1.5's bench and test data, taken from its commit
MACRO_USE_RELEASE  = 0ea737f
MACRO_USE_PAST     = $(MACRO_USE)/release
MACRO_USE_TREES    = rtl tb model design.json tests/reg_port
MACRO_USE_PATCH    = eco/fix_counters.patch
MACRO_USE_NEGATIVE = icf m8

# Buffer A's third bank, which that bench never reaches
MACRO_USE_UNUSED_icf = u_probe.g_bank[2]
MACRO_USE_UNUSED_m8  = u_probe.g_buffer[0].u_high

.PHONY: macro-use macro-use-negative macro-use-release macro-use-faults $(addprefix macro-use-,$(MACRO_USE_DESIGNS)) \
        $(addprefix macro-use-negative-,$(MACRO_USE_NEGATIVE))

$(MACRO_USE)/%/status.txt: SIM_SECONDS = 120

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Kit models of the set's macros, with the core models that they share
# $(call macro_use_models,SOURCES)
macro_use_models = $(CELL_MODELS) \
    $(foreach macro,$(shell cat $(1)/macros.txt),$(KIT_DIR)/sg13g2_sram/verilog/$(macro).v) \
    $(filter-out $(foreach macro,$(MACROS),%/$(macro).v),$(MEMORY_MODELS))

# One entry of a set, in its own folder. The exit status goes to
# status.txt and the bench's verdict is printed.
# $(call macro_use_run,SOURCES,ENTRY,FOLDER)
define macro_use_run
	@test -s $(1)/entries/$(2).args || (echo "$@: no bench entry $(2)"; exit 1)
	rm -rf $(3)
	mkdir -p $(3)
	@($(call simulate_macro_use,$(abspath $(3)),$(shell cat $(1)/root.txt),$(shell cat $(1)/top.txt),\
	    $(shell cat $(1)/timescale.txt),$(shell cat $(1)/incdirs.txt),\
	    $(call macro_use_models,$(1)) $(shell cat $(1)/files.txt),$(shell cat $(1)/entries/$(2).args))) \
	    && status=0 || status=$$?; \
	echo $$status > $(3)/status.txt; \
	bench=$$(grep -E '^BENCH (PASS|FAIL)' $(3)/sim.log | tail -1); \
	echo "$(2): $${bench:-no bench verdict}, exit $$status, $$(tail -1 $(3)/time.txt)"
endef

# The folder is SET/runs/ENTRY, and the set's sources lie beside runs.
$(MACRO_USE)/%/status.txt: FORCE
	$(call macro_use_run,$(MACRO_USE)/$(firstword $(subst /, ,$*))/sources,$(notdir $*),$(@D))

# ---------------------------------------------------------------------------
# Sets
# ---------------------------------------------------------------------------

# The entries are known only once the sources are written, so their runs
# are made by a second make, which keeps the caller's job slots.
# $(call macro_use_runs,SET)
define macro_use_runs
	+@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	    $(foreach entry,$(shell cat $(MACRO_USE)/$(1)/sources/entries.txt),$(MACRO_USE)/$(1)/runs/$(entry)/status.txt)
endef

# $(call macro_use_check,SET,INSTANCES,LABEL[,UNUSED])
define macro_use_check
	python3 $(MACRO_USE_SCRIPT) check --sources $(MACRO_USE)/$(1)/sources --runs $(MACRO_USE)/$(1)/runs \
	    --instances $(2) --label $(3) --error-pattern '$(MACRO_USE_ERROR_PATTERN)' \
	    $(if $(4),--expect-fail '$(4)')
endef

define macro_use_set
$(MACRO_USE)/$(1)/sources/entries.txt: $(MACRO_USE_NEEDS_$(1)) FORCE
	rm -rf $$(@D)
	python3 $(MACRO_USE_SCRIPT) sources --design $(MACRO_USE_FILE_$(1)) --out $$(@D)

macro-use-$(1): $(MACRO_USE)/$(1)/sources/entries.txt
	rm -rf $(MACRO_USE)/$(1)/runs
	$$(call macro_use_runs,$(1))
	$$(call macro_use_check,$(1),$(MACRO_USE_INSTANCES_$(1)),macro-use-$(1))
endef

$(foreach set,$(MACRO_USE_DESIGNS),$(eval $(call macro_use_set,$(set))))

# Every set is run and printed, whichever fails first. The copies are made
# here once, ahead of the makes that share them.
macro-use: $(MACRO_USE_NEEDS_fix) $(MACRO_USE_NEEDS_t12) $(MACRO_USE_NEEDS_m8) $(MACRO_USE_NEEDS_a3)
	+$(MAKE) -k --no-print-directory $(addprefix macro-use-,$(MACRO_USE_DESIGNS))

# ---------------------------------------------------------------------------
# Release 1.5's bench
# ---------------------------------------------------------------------------

# The release's sources, with its own fixed copy made by its own patch,
# so that the base and the fixed bench of that commit are both at hand.
# Only the bench and the test data of these are run, on today's RTL.
macro-use-release: $(MACRO_USE_PAST)/fix/design.json

$(MACRO_USE_PAST)/fix/design.json: FORCE
	rm -rf $(MACRO_USE_PAST)
	mkdir -p $(MACRO_USE_PAST)/tree $(MACRO_USE_PAST)/fix/tree
	git archive --output=$(MACRO_USE_PAST)/release.tar $(MACRO_USE_RELEASE) $(MACRO_USE_TREES) tests/cases
	tar -x -f $(MACRO_USE_PAST)/release.tar -C $(MACRO_USE_PAST)/tree
	python3 scripts/fix_design.py $(MACRO_USE_PAST)/tree/design.json --prefix $(MACRO_USE_PAST)/tree \
	    > $(MACRO_USE_PAST)/design.json
	cd $(MACRO_USE_PAST)/tree && cp -r --parents $(MACRO_USE_TREES) ../fix/tree/
	git show $(MACRO_USE_RELEASE):$(MACRO_USE_PATCH) > $(MACRO_USE_PAST)/fix.patch
	patch -d $(MACRO_USE_PAST)/fix/tree -p1 --quiet --no-backup-if-mismatch < $(MACRO_USE_PAST)/fix.patch
	python3 scripts/fix_design.py $(MACRO_USE_PAST)/fix/tree/design.json --prefix $(MACRO_USE_PAST)/fix/tree > $@

MACRO_USE_BENCH_icf = $(MACRO_USE_PAST)/design.json
MACRO_USE_BENCH_m8  = $(MACRO_USE_PAST)/fix/design.json

define macro_use_negative
$(MACRO_USE)/release_$(1)/sources/entries.txt: macro-use-release $(MACRO_USE_NEEDS_$(1))
	rm -rf $$(@D)
	python3 $(MACRO_USE_SCRIPT) sources --design $(MACRO_USE_FILE_$(1)) --bench-design $(MACRO_USE_BENCH_$(1)) \
	    --root $(MACRO_USE_PAST)/tree --out $$(@D)

macro-use-negative-$(1): $(MACRO_USE)/release_$(1)/sources/entries.txt
	rm -rf $(MACRO_USE)/release_$(1)/runs
	$$(call macro_use_runs,release_$(1))
	$$(call macro_use_check,release_$(1),$(MACRO_USE_INSTANCES_$(1)),macro-use-negative-$(1),$(MACRO_USE_UNUSED_$(1)))
endef

$(foreach set,$(MACRO_USE_NEGATIVE),$(eval $(call macro_use_negative,$(set))))

# ---------------------------------------------------------------------------
# Faults of a run
# ---------------------------------------------------------------------------

# Each case spoils one run of a copy of the base's release runs, and the
# check must name that fault: a failed bench, a count line lost, and a
# nonzero exit status.
MACRO_USE_FAULTS = bench_fail lost_count exit_status

MACRO_USE_SPOIL_bench_fail   = sed -i 's/^BENCH PASS$$/BENCH FAIL 1 check(s) failed/' probes/sim.log
MACRO_USE_SPOIL_lost_count   = sed -i '/g_bank\[4\]/d' windows/sim.log
MACRO_USE_SPOIL_exit_status  = echo 1 > abort/status.txt

MACRO_USE_EXPECT_bench_fail  = probes: BENCH FAIL
MACRO_USE_EXPECT_lost_count  = windows: no count of u_probe.g_bank[4]
MACRO_USE_EXPECT_exit_status = abort: exit status 1

macro-use-faults: macro-use-negative-icf
	@failed=0; $(foreach case,$(MACRO_USE_FAULTS),\
	    rm -rf $(MACRO_USE)/faults/$(case) && mkdir -p $(MACRO_USE)/faults && \
	    cp -r $(MACRO_USE)/release_icf/runs $(MACRO_USE)/faults/$(case) && \
	    (cd $(MACRO_USE)/faults/$(case) && $(MACRO_USE_SPOIL_$(case))) && \
	    python3 $(MACRO_USE_SCRIPT) check --sources $(MACRO_USE)/release_icf/sources --runs $(MACRO_USE)/faults/$(case) \
	        --instances $(MACRO_USE_INSTANCES_icf) --label macro-use-fault-$(case) \
	        --error-pattern '$(MACRO_USE_ERROR_PATTERN)' --expect-fault '$(MACRO_USE_EXPECT_$(case))' \
	        > $(MACRO_USE)/faults/$(case).txt; status=$$?; \
	    tail -1 $(MACRO_USE)/faults/$(case).txt; test $$status -eq 0 || failed=1;) \
	test $$failed -eq 0

# The harness must fail on release 1.5's bench for buffer A's third bank,
# in the ten-macro and the eight-macro design, and on a spoiled run.
macro-use-negative: $(MACRO_USE_NEEDS_m8)
	+$(MAKE) -k --no-print-directory $(addprefix macro-use-negative-,$(MACRO_USE_NEGATIVE)) macro-use-faults
