# ===========================================================================
# tools.mk  -  synthesis, layout and equivalence commands
# ===========================================================================

THREADS ?= 8

SYNTHESIS   = gatesyn
LAYOUT      = laypnr --no-guess -threads $(THREADS) -exit
EQUIVALENCE = eqcheck

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,FOLDER,TAPS)
define synthesize
	@mkdir -p $(1)
	SYNTH_DIR=$(1) SYNTH_TAPS=$(2) SYNTH_THREADS=$(THREADS) DESIGN_TOP=$(DESIGN_NAME) \
	    SYNTH_SDC=$(SYNTH_SDC) RTL_FILES="$(RTL_FILES)" \
	    $(SYNTHESIS) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack) ' $(1)/synth.log | tee $(1)/summary.txt
endef

# The reference for the proof is written from the same sources as the
# netlist, so that an edit between the two cannot fail the proof.
# $(call reference,FOLDER)
define reference
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(1)/findings.txt \
	    -o $(1)/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 \
	    || (tail -20 $(1)/reference.log; exit 1)
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG) with the stage's variables set by the caller.
define layout
	$(LAYOUT) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# The same for a stage whose timing misses are reported and not fatal.
define layout_reporting
	LAYOUT_HOOK=tools/hooks/timing_reported.tcl $(LAYOUT) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. Scan
# is held off by scan_en and the scan outputs are left out of both sides.
EQUIV_DIR = $(FLOW)/equiv

$(EQUIV_DIR)/result.txt: $(FLOW)/stitch/$(DESIGN_NAME).v $(FLOW)/synth/$(DESIGN_NAME).v tools/equiv.yaml
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(FLOW)/synth/reference.v $(FLOW)/synth/reference.v.boxes $(FLOW)/synth/findings.txt $(EQUIV_DIR)/in/
	python3 scripts/drop_ports.py scan_out < $(FLOW)/stitch/$(DESIGN_NAME).v > $(EQUIV_DIR)/in/netlist.v
	cp -r $(FLOW)/synth/stages $(EQUIV_DIR)/in/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQUIV_DIR)/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBS@|$(foreach lib,$(SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)',)|" \
	    -e "s|,\]|]|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -5 equiv.log; echo "exit $$status" > result.txt; exit $$status

# ---------------------------------------------------------------------------
# Tool list
# ---------------------------------------------------------------------------

print-tools:
	@echo $(firstword $(SYNTHESIS)) $(firstword $(LAYOUT)) $(firstword $(EQUIVALENCE))
