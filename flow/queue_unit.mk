# ===========================================================================
# queue_unit.mk  -  difference queue unit testbench of icf_m8
# ===========================================================================

# The fixed queue, renamed ref_icf_diff_queue, and the derivative's queue
# run side by side under one testbench, each seed in a folder of its own.
# The failing cases are those of the lockstep run that touch the queue's
# hold, and each applies to the derivative's queue alone.

QUEUE_UNIT              = $(CHECKS)/queue_unit
QUEUE_UNIT_NEGATIVE     = $(CHECKS)/queue_unit_negative
QUEUE_UNIT_BENCH        = tests/queue/queue_tb.sv
QUEUE_UNIT_CASES        = tests/cases/m8_lockstep
QUEUE_UNIT_SEEDS       ?= 1 2 3
QUEUE_UNIT_FAILING      = dropped_hold stuck_hold full_hold
QUEUE_UNIT_FAILING_SEED = 1

QUEUE_UNIT_MODELS = $(addprefix $(KIT_DIR)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                        RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                        RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: m8-queue-unit m8-queue-unit-negative

m8-queue-unit m8-queue-unit-negative: SIM_SECONDS = 60

# ---------------------------------------------------------------------------
# Sources and runs
# ---------------------------------------------------------------------------

# Both queues sit in FOLDER/sources, the fixed one renamed and the
# derivative's copy patched when a failing case is given. Each macro is
# taken with the wrapper of its own tree.
# $(call queue_unit_sources,FOLDER[,PATCH])
queue_unit_sources = rm -rf $(1) && mkdir -p $(1)/sources/rtl && \
    sed 's/\<icf_diff_queue\>/ref_icf_diff_queue/' $(FIX_SRC)/tree/rtl/icf_diff_queue.v \
        > $(1)/sources/ref_icf_diff_queue.v && \
    cp $(M8_SRC)/tree/rtl/icf_diff_queue.v $(1)/sources/rtl/ \
    $(if $(2),&& patch -d $(1)/sources -p1 --quiet --no-backup-if-mismatch < $(2))

# $(call queue_unit_files,SOURCES)
queue_unit_files = $(1)/ref_icf_diff_queue.v $(FIX_SRC)/tree/rtl/icf_sram_2p_256x32.v \
    $(1)/rtl/icf_diff_queue.v $(M8_SRC)/tree/rtl/icf_sram_1p_256x32.v $(QUEUE_UNIT_MODELS) $(QUEUE_UNIT_BENCH)

# One seed in FOLDER/seedN. Its verdict, hold figures, exit status and
# wall time are printed, and the exit status is left in the shell's status.
# $(call queue_unit_run,FOLDER,SEED)
queue_unit_run = mkdir -p $(1)/seed$(2) && \
    { $(call simulate_lockstep,$(1)/seed$(2),queue_tb,$(call queue_unit_files,$(1)/sources) +seed=$(2),$(1)/seed$(2)/sim.log) \
      && status=0 || status=$$?; }; \
    echo $$status > $(1)/seed$(2)/status.txt; \
    echo "seed $(2): $$(grep -E '^BENCH (PASS|FAIL)' $(1)/seed$(2)/sim.log || echo 'no verdict'), \
$$(grep '^HOLD ' $(1)/seed$(2)/sim.log || echo 'no hold figures'), exit $$status, $$(tail -1 $(1)/seed$(2)/time.txt)"

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Every seed must pass with exit status 0 and no error in its log.
m8-queue-unit: m8-src fix-src
	@$(call queue_unit_sources,$(QUEUE_UNIT))
	@failed=0; for seed in $(QUEUE_UNIT_SEEDS); do \
	    $(call queue_unit_run,$(QUEUE_UNIT),$$seed); \
	    log=$(QUEUE_UNIT)/seed$$seed/sim.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log || grep -qE '$(SIM_ERROR_PATTERN)' $$log; then \
	        grep -m 6 -E '$(SIM_ERROR_PATTERN)|^queue_tb: [0-9]+ errors' $$log; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# Each case must reach its verdict and fail with exit status 1. Its first
# reports and its errors by kind are printed.
m8-queue-unit-negative: m8-src fix-src
	@failed=0; for case in $(QUEUE_UNIT_FAILING); do \
	    folder=$(QUEUE_UNIT_NEGATIVE)/$$case; \
	    test -s $(QUEUE_UNIT_CASES)/$$case.patch || { echo "$$case: no failing case $(QUEUE_UNIT_CASES)/$$case.patch"; exit 1; }; \
	    $(call queue_unit_sources,$$folder,$(QUEUE_UNIT_CASES)/$$case.patch) || exit 1; \
	    $(call queue_unit_run,$$folder,$(QUEUE_UNIT_FAILING_SEED)) | sed "s/^/$$case, /"; \
	    log=$$folder/seed$(QUEUE_UNIT_FAILING_SEED)/sim.log; \
	    grep -m 3 -E '$(SIM_ERROR_PATTERN)' $$log; grep -E '^queue_tb: [0-9]+ errors' $$log; \
	    if [ "$$(cat $$folder/seed$(QUEUE_UNIT_FAILING_SEED)/status.txt)" = 1 ] && grep -qE '^BENCH FAIL errors=[1-9]' $$log; then \
	        echo "$$case: the bench failed as it must"; \
	    else \
	        echo "$$case: the bench did not fail"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0
