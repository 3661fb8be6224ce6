# ===========================================================================
# m8_design.mk  -  sources and targets of the eight-macro derivative
# ===========================================================================

# Included by the Makefile after flow/fix.mk. The derivative icf_m8 is the
# fixed RTL of revisions A1 and B1 at 8 taps on eight macros, with the patch
# of the resets. Its memories are a patch on a copy of the fixed sources, so
# the released sources and instance names stay as they are. Its layout is built by the same rules
# as the base's, in a make of its own with DERIVATIVE=m8, which takes the
# settings of flow/m8.mk.

include flow/m8_macros.mk

M8       ?= build/m8
M8_SRC    = $(M8)/src
M8_PATCH  = m8/icf_m8.patch

.PHONY: m8-src

m8-src: $(M8_SRC)/design.json

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

$(M8_SRC)/inputs.sha: FORCE | $(FIX_SRC)/design.json
	@$(STAMP) $@ $(FIX_SRC)/design.json $(FIX_SRC)/inputs.sha $(M8_PATCH) $(RESETS_PATCH) scripts/fix_design.py

$(M8_SRC)/design.json: $(M8_SRC)/inputs.sha
	rm -rf $(M8_SRC)/tree
	mkdir -p $(M8_SRC)/tree
	cp -r $(FIX_SRC)/tree/. $(M8_SRC)/tree/
	patch -d $(M8_SRC)/tree -p1 --quiet --no-backup-if-mismatch < $(M8_PATCH)
	patch -d $(M8_SRC)/tree -p1 --quiet --no-backup-if-mismatch < $(RESETS_PATCH)
	python3 scripts/fix_design.py $(M8_SRC)/tree/design.json --prefix $(M8_SRC)/tree > $@

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

ifeq ($(DERIVATIVE),m8)

# The bench's checks read the copy of the sources.
signoff-ci: m8-src

# The second sign-off of the same database, at 8.511 ns
.PHONY: signoff-run-b

signoff-run-b: final $(FLOW)/feeds.toml
	$(SIGNOFF_RUN) signoff/icf_m8_b.toml -D flow=$(FLOW) $(SIGNOFF_FLAGS) --out build/signoff/icf_m8_b

else ifeq ($(DERIVATIVE),)

# m8-TARGET makes TARGET of the derivative, such as m8-final,
# m8-signoff-run or m8-check-routed.
m8-%: FORCE
	$(MAKE) DERIVATIVE=m8 $*

# Every sign-off run and own script of the derivative. A failure stops
# nothing, so that every miss is seen.
M8_SIGNOFF = signoff-run signoff-run-b equiv-synth equiv-routed check-routed check-spare-access \
             scan-shift-routed xprop-routed

# The derivative's picture in runs/, its spare cells marked in white
m8-picture: $(M8)/flow/final/$(DESIGN_NAME).gds $(M8)/flow/final/$(DESIGN_NAME).def
	QT_QPA_PLATFORM=offscreen python3 scripts/spare_picture.py $(M8)/flow/final/$(DESIGN_NAME).gds \
	    --def $(M8)/flow/final/$(DESIGN_NAME).def --lef $(SC_LEF) --output $(M8)/flow/final/spares.png
	convert $(M8)/flow/final/spares.png -colors 64 runs/icf_m8_layout.png

.PHONY: m8-all-signoff m8-picture

m8-all-signoff:
	$(MAKE) -k DERIVATIVE=m8 $(M8_SIGNOFF)

endif
