# ===========================================================================
# a2_design.mk  -  sources and synthesis of revisions A2 and B2
# ===========================================================================

# Included by the Makefile after flow/m8_design.mk. Revisions A2 and B2 are
# the fixed RTL of revisions A1 and B1 with the weight readback, which is a
# patch on a copy of the fixed sources, as the derivative icf_m8 is.

A2       ?= build/a2
A2_SRC    = $(A2)/src
A2_PATCH  = a2/icf_a2.patch

.PHONY: a2-src a2-synth a2-equiv-synth

a2-src:         $(A2_SRC)/design.json
a2-synth:       $(A2)/synth/$(DESIGN_NAME).v
a2-equiv-synth: $(A2)/equiv_synth/result.txt

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

$(A2_SRC)/inputs.sha: FORCE | $(FIX_SRC)/design.json
	@$(STAMP) $@ $(FIX_SRC)/design.json $(FIX_SRC)/inputs.sha $(A2_PATCH) scripts/fix_design.py

$(A2_SRC)/design.json: $(A2_SRC)/inputs.sha
	rm -rf $(A2_SRC)/tree
	mkdir -p $(A2_SRC)/tree
	cp -r $(FIX_SRC)/tree/. $(A2_SRC)/tree/
	patch -d $(A2_SRC)/tree -p1 --quiet --no-backup-if-mismatch < $(A2_PATCH)
	python3 scripts/fix_design.py $(A2_SRC)/tree/design.json --prefix $(A2_SRC)/tree > $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The readback's registers stay on the ungated clock, so that the ECO on
# revision A1's database adds no clock gate. Every other register is gated
# as in the fixed netlist.
A2_RTL_FILES   = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(A2_SRC)/design.json)
A2_GATE_EXCEPT = u_regs.tap_sel* u_regs.snap_* u_predictor.commit_count*

$(A2)/synth/inputs.sha: FORCE | $(A2_SRC)/design.json
	@$(STAMP) $@ $(A2_SRC)/design.json $(A2_SRC)/inputs.sha tools/synth.tcl tools/tools.mk $(SYNTH_SDC) $(CLOCK_GATE_SDC) \
	    flow/config.mk -- taps=$(SYNTH_TAPS) gates=$(CLOCK_GATES) gate_bits=$(CLOCK_GATE_MIN_BITS):$(CLOCK_GATE_MAX_BITS) \
	    'gate_except=$(CLOCK_GATE_EXCEPT) $(A2_GATE_EXCEPT)'

$(A2)/synth/$(DESIGN_NAME).v: RTL_FILES = $(A2_RTL_FILES)
$(A2)/synth/$(DESIGN_NAME).v: private CLOCK_GATE_EXCEPT += $(A2_GATE_EXCEPT)
$(A2)/synth/$(DESIGN_NAME).v: $(A2)/synth/inputs.sha
	$(call synthesize,$(A2)/synth,$(SYNTH_TAPS))
	$(call reference,$(A2)/synth)

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

$(A2)/equiv_synth/result.txt: $(A2)/synth/$(DESIGN_NAME).v tools/equiv.yaml
	$(call prove,$<,$(A2)/synth,$(@D))
