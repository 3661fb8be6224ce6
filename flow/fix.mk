# ===========================================================================
# fix.mk  -  sources and synthesis of the error counter fix
# ===========================================================================

# Included by the Makefile after flow/eco.mk. The fix changes the RTL, the
# testbench and the model, which stay frozen in the checkout: the change
# is eco/fix_counters.patch, applied here to a copy of them. The fixed
# sources are the start of every later design. Revisions A1 and B1, the
# fix made in metal on the base's databases, are built by
# flow/fix_metal.mk, which this Makefile no longer includes.

FIX       ?= build/fix
FIX_SRC   = $(FIX)/src
FIX_PATCH = eco/fix_counters.patch
FIX_TREES = rtl tb model design.json tests/reg_port

# Every design that main builds takes the patch of the resets on its own
# copy of the sources, after its own changes: both resets are asserted in
# step with their clocks. The fixed sources with the patch alone are the
# 140 MHz grade's and the lockstep run's reference.
RESETS_PATCH = resets/icf_resets.patch
RESETS_SRC   = $(FIX)/resets

.PHONY: fix-src resets-src

fix-src:    $(FIX_SRC)/design.json
resets-src: $(RESETS_SRC)/design.json

# The copy's design file names the copy's sources, so that sign-off and
# the proofs read the fixed RTL and bench.
$(FIX_SRC)/inputs.sha: FORCE
	@$(STAMP) $@ $(FIX_PATCH) $(shell git ls-files $(FIX_TREES)) scripts/fix_design.py

$(FIX_SRC)/design.json: $(FIX_SRC)/inputs.sha
	rm -rf $(FIX_SRC)/tree
	mkdir -p $(FIX_SRC)/tree
	cp -r --parents $(FIX_TREES) $(FIX_SRC)/tree/
	patch -d $(FIX_SRC)/tree -p1 --quiet --no-backup-if-mismatch < $(FIX_PATCH)
	python3 scripts/fix_design.py $(FIX_SRC)/tree/design.json --prefix $(FIX_SRC)/tree > $@

$(RESETS_SRC)/inputs.sha: FORCE | $(FIX_SRC)/design.json
	@$(STAMP) $@ $(FIX_SRC)/design.json $(FIX_SRC)/inputs.sha $(RESETS_PATCH) scripts/fix_design.py

$(RESETS_SRC)/design.json: $(RESETS_SRC)/inputs.sha
	rm -rf $(RESETS_SRC)/tree
	mkdir -p $(RESETS_SRC)/tree
	cp -r $(FIX_SRC)/tree/. $(RESETS_SRC)/tree/
	patch -d $(RESETS_SRC)/tree -p1 --quiet --no-backup-if-mismatch < $(RESETS_PATCH)
	python3 scripts/fix_design.py $(RESETS_SRC)/tree/design.json --prefix $(RESETS_SRC)/tree > $@

# ---------------------------------------------------------------------------
# Synthesis of the fixed RTL
# ---------------------------------------------------------------------------

# The fixed RTL is synthesized as the base was, for the proofs and for
# sign-off's comparison of the patched netlist.
FIX_RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FIX_SRC)/design.json)

$(FIX)/synth/inputs.sha: FORCE | $(FIX_SRC)/design.json
	@$(STAMP) $@ $(FIX_SRC)/design.json $(FIX_SRC)/inputs.sha tools/synth.tcl tools/tools.mk $(SYNTH_SDC) $(CLOCK_GATE_SDC) \
	    flow/config.mk -- taps=$(SYNTH_TAPS) gates=$(CLOCK_GATES) gate_bits=$(CLOCK_GATE_MIN_BITS):$(CLOCK_GATE_MAX_BITS)

$(FIX)/synth/$(DESIGN_NAME).v: RTL_FILES = $(FIX_RTL_FILES)
$(FIX)/synth/$(DESIGN_NAME).v: $(FIX)/synth/inputs.sha
	$(call synthesize,$(FIX)/synth,$(SYNTH_TAPS))
	$(call reference,$(FIX)/synth)
