# ===========================================================================
# grade.mk  -  sources and targets of the 140 MHz grade icf_f140
# ===========================================================================

# Included by the Makefile after flow/derivative.mk. The grade is the fixed
# RTL of revisions A1 and B1 at 8 taps with the patch of the resets, laid
# out again for clk at 7.142 ns in the base's outline. Its layout is built by the same rules
# as the base's, in a make of its own with DERIVATIVE=f140, which takes the
# settings of flow/f140.mk.

F140     ?= build/f140
F140_SRC  = $(F140)/src

.PHONY: f140-src

f140-src: $(F140_SRC)/design.json

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The design file of the fixed sources with the patch of the resets, as
# make resets-src writes them, with clk at 7.142 ns. The sources themselves
# are not copied.
$(F140_SRC)/inputs.sha: FORCE | $(RESETS_SRC)/design.json
	@$(STAMP) $@ $(RESETS_SRC)/design.json $(RESETS_SRC)/inputs.sha scripts/fix_design.py -- clk=7.142

$(F140_SRC)/design.json: $(F140_SRC)/inputs.sha
	python3 scripts/fix_design.py $(RESETS_SRC)/tree/design.json --prefix $(RESETS_SRC)/tree --clock clk=7.142 > $@

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

ifeq ($(DERIVATIVE),f140)

# The bench's checks read the grade's design file.
signoff-ci: f140-src

# The grade takes the base's place: its die, pins, macros and grid equal
# those of the routed base of release 1.2.
.PHONY: check-same-place

check-same-place: $(FLOW)/final/$(DESIGN_NAME).def build/flow/final/$(DESIGN_NAME).def
	python3 scripts/compare_outline.py build/flow/final/$(DESIGN_NAME).def $<

else ifeq ($(DERIVATIVE),)

# f140-TARGET makes TARGET of the grade, such as f140-final,
# f140-signoff-run or f140-check-routed.
f140-%: FORCE
	$(MAKE) DERIVATIVE=f140 $*

# Every sign-off run and own script of the grade. A failure stops nothing,
# so that every miss is seen.
F140_SIGNOFF = signoff-run equiv-synth equiv-routed check-routed check-same-place check-spare-access \
               scan-shift-routed xprop-routed

# The grade's picture in runs/, its spare cells marked in white
f140-picture: $(F140)/flow/final/$(DESIGN_NAME).gds $(F140)/flow/final/$(DESIGN_NAME).def
	QT_QPA_PLATFORM=offscreen python3 scripts/spare_picture.py $(F140)/flow/final/$(DESIGN_NAME).gds \
	    --def $(F140)/flow/final/$(DESIGN_NAME).def --lef $(SC_LEF) --output $(F140)/flow/final/spares.png
	convert $(F140)/flow/final/spares.png -colors 64 runs/icf_f140_layout.png

.PHONY: f140-all-signoff f140-picture

f140-all-signoff:
	$(MAKE) -k DERIVATIVE=f140 $(F140_SIGNOFF)

endif
