# ===========================================================================
# queue_proof.mk  -  k-induction proof of the icf_m8 queue hold
# ===========================================================================

# Included by the Makefile after flow/m8_lockstep.mk, whose QUEUE_RULES
# are the proof's assumptions. The derivative's queue runs with free
# inputs under those rules, and its memory wrapper is left out. The
# failing case widens one rule in a copy of the rules.

QUEUE_PROOF          = $(CHECKS)/queue_proof
QUEUE_PROOF_NEGATIVE = $(CHECKS)/queue_proof_negative
QUEUE_PROOF_TOP      = tests/queue/queue_proof.sv
QUEUE_PROOF_SCRIPT   = tests/queue/queue_proof.ys
QUEUE_PROOF_CASE     = tests/cases/queue_proof/read_run_13.patch
QUEUE_PROOF_SECONDS  = 600

.PHONY: m8-queue-proof m8-queue-proof-negative

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# One proof in FOLDER on the given rules file. The exit status goes to
# status.txt and the wall time to time.txt.
# $(call queue_proof_run,FOLDER,RULES)
define queue_proof_run
	@test -s $(M8_SRC)/tree/rtl/icf_diff_queue.v || (echo "$@: no queue $(M8_SRC)/tree/rtl/icf_diff_queue.v"; exit 1)
	@cd $(1) && /usr/bin/time -f 'wall_s %e' -o time.txt timeout $(QUEUE_PROOF_SECONDS) \
	    yosys -q -l proof.log -p 'read_slang -D FORMAL --top icf_queue_proof \
	        $(abspath $(M8_SRC)/tree/rtl/icf_diff_queue.v $(2) $(QUEUE_PROOF_TOP)); \
	        script $(abspath $(QUEUE_PROOF_SCRIPT))' > yosys.out 2>&1 \
	    && status=0 || status=$$?; \
	echo $$status > status.txt; \
	length=$$(sed -n 's/^Base case for induction length \([0-9]*\) proven.*/\1/p' proof.log | tail -1); \
	echo "$(notdir $(1)): $$(grep -E 'Induction step proven|model found for base case|Reached maximum' proof.log \
	    | tail -1 || echo 'no verdict'), base case proven to length $${length:-0}, exit $$status, $$(tail -1 time.txt)"
endef

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# The proof passes on exit status 0 with a finished induction step.
m8-queue-proof: m8-src
	@rm -rf $(QUEUE_PROOF) && mkdir -p $(QUEUE_PROOF)
	$(call queue_proof_run,$(QUEUE_PROOF),$(QUEUE_RULES))
	@if test "$$(cat $(QUEUE_PROOF)/status.txt)" = 0 && grep -q '^Induction step proven: SUCCESS!$$' $(QUEUE_PROOF)/proof.log \
	        && ! grep -q '^ERROR' $(QUEUE_PROOF)/proof.log; then \
	    echo "m8-queue-proof: proved"; \
	else \
	    grep -E '^ERROR|model found|Reached maximum|Induction step failed' $(QUEUE_PROOF)/proof.log | tail -3; \
	    tail -3 $(QUEUE_PROOF)/yosys.out; \
	    echo "m8-queue-proof: not proved, see $(QUEUE_PROOF)/proof.log"; exit 1; \
	fi

# The failing case must end in a counterexample from reset, not in an
# undecided induction, and at the trace's last step hold_room_ok alone is
# low. Failed induction steps print traces from unreachable states too, so
# only the trace after the verdict is read.
m8-queue-proof-negative: m8-src
	@test -s $(QUEUE_PROOF_CASE) || (echo "$@: no failing case $(QUEUE_PROOF_CASE)"; exit 1)
	@rm -rf $(QUEUE_PROOF_NEGATIVE) && mkdir -p $(QUEUE_PROOF_NEGATIVE)/rules
	@cp $(QUEUE_RULES) $(QUEUE_PROOF_NEGATIVE)/rules/
	patch -d $(QUEUE_PROOF_NEGATIVE) -p1 --quiet --no-backup-if-mismatch < $(QUEUE_PROOF_CASE)
	$(call queue_proof_run,$(QUEUE_PROOF_NEGATIVE),$(QUEUE_PROOF_NEGATIVE)/rules/$(notdir $(QUEUE_RULES)))
	@log=$(QUEUE_PROOF_NEGATIVE)/proof.log; \
	sed -n '/model found for base case: FAIL!/,$$p' $$log > $(QUEUE_PROOF_NEGATIVE)/trace.txt; \
	last=$$(awk '$$2 == "\\hold_room_ok" { step = $$1 } END { print step }' $(QUEUE_PROOF_NEGATIVE)/trace.txt); \
	low=$$(awk -v step="$$last" '$$1 == step && $$2 ~ /_ok$$/ && $$3 == "0" { print substr($$2, 2) }' \
	    $(QUEUE_PROOF_NEGATIVE)/trace.txt | sort -u | tr '\n' ' '); \
	echo "m8-queue-proof-negative: properties low at step $${last:-none}: $${low:-none}"; \
	if test "$$(cat $(QUEUE_PROOF_NEGATIVE)/status.txt)" != 0 \
	        && grep -q 'model found for base case: FAIL!' $$log \
	        && test "$$low" = "hold_room_ok "; then \
	    echo "m8-queue-proof-negative: the proof failed on hold_room as it must"; \
	else \
	    echo "m8-queue-proof-negative: the proof did not fail on hold_room"; exit 1; \
	fi
