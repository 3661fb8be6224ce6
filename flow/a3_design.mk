# ===========================================================================
# a3_design.mk  -  sources and targets of revisions A3 and B3
# ===========================================================================

# Included by the Makefile after flow/a2_design.mk. Revisions A3 and B3 are
# the sources of revisions A2 and B2 with both resets asserted in step with
# their clocks, the patch of the resets on a copy of A2's sources. Their
# layout is built by the same rules as the base's, in a make of its own with
# DERIVATIVE=a3, which takes the settings of flow/a3.mk.

A3       ?= build/a3
A3_SRC    = $(A3)/src

.PHONY: a3-src

a3-src: $(A3_SRC)/design.json

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

$(A3_SRC)/inputs.sha: FORCE | $(A2_SRC)/design.json
	@$(STAMP) $@ $(A2_SRC)/design.json $(A2_SRC)/inputs.sha $(RESETS_PATCH) scripts/fix_design.py

$(A3_SRC)/design.json: $(A3_SRC)/inputs.sha
	rm -rf $(A3_SRC)/tree
	mkdir -p $(A3_SRC)/tree
	cp -r $(A2_SRC)/tree/. $(A3_SRC)/tree/
	patch -d $(A3_SRC)/tree -p1 --quiet --no-backup-if-mismatch < $(RESETS_PATCH)
	python3 scripts/fix_design.py $(A3_SRC)/tree/design.json --prefix $(A3_SRC)/tree > $@

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

ifeq ($(DERIVATIVE),a3)

# The bench's checks read the copy of the sources.
signoff-ci: a3-src

# Revision B3, the rounds' database at 8.511 ns
.PHONY: signoff-run-b check-same-place

signoff-run-b: revb $(FLOW)/feeds.toml
	$(SIGNOFF_RUN) signoff/icf_b3.toml -D flow=$(FLOW) -D reva=$(REVA_DIR) -D revb=$(REVB) $(SIGNOFF_FLAGS) \
	    --out build/signoff/icf_b3

# The revisions take the base's place: die, pins, macros and grid.
check-same-place: $(FLOW)/final/$(DESIGN_NAME).def build/flow/final/$(DESIGN_NAME).def
	python3 scripts/compare_outline.py build/flow/final/$(DESIGN_NAME).def $<

else ifeq ($(DERIVATIVE),)

# a3-TARGET makes TARGET of revisions A3 and B3, such as a3-final,
# a3-signoff-run or a3-check-routed.
a3-%: FORCE
	$(MAKE) DERIVATIVE=a3 $*

# Every sign-off run and own script of revisions A3 and B3. A failure stops
# nothing, so that every miss is seen.
A3_SIGNOFF = signoff-run signoff-run-b equiv-synth equiv-routed check-routed check-spare-access check-same-place \
             scan-shift-routed xprop-routed revb-equiv check-supply-frozen check-revb-unchanged scan-shift-revb xprop-revb

# The picture of the README: revision A3 with its spare cells in white
a3-picture: $(A3)/flow/final/$(DESIGN_NAME).gds $(A3)/flow/final/$(DESIGN_NAME).def
	QT_QPA_PLATFORM=offscreen python3 scripts/spare_picture.py $(A3)/flow/final/$(DESIGN_NAME).gds \
	    --def $(A3)/flow/final/$(DESIGN_NAME).def --lef $(SC_LEF) --output $(A3)/flow/final/spares.png
	convert $(A3)/flow/final/spares.png -colors 64 runs/icf_a3_layout.png

.PHONY: a3-all-signoff a3-picture

a3-all-signoff:
	$(MAKE) -k DERIVATIVE=a3 $(A3_SIGNOFF)

endif
