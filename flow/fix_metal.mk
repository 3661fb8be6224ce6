# ===========================================================================
# fix_metal.mk  -  the error counter fix in metal, revisions A1 and B1
# ===========================================================================

# Revisions A1 and B1 were built by these rules, included by the Makefile
# after flow/fix.mk, up to the commit that the README names. Revisions A3
# and B3 are laid out from sources that hold the fix, so the Makefile no
# longer includes them.

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

# The changed logic between the base's adders and the counter registers,
# built from the spare kinds alone.
PATCH_TOP   = icf_counter_patch
PATCH_RTL   = eco/fix/$(PATCH_TOP).v
PATCH_PORTS = eco/fix/counter_patch.ports
PATCH_CELLS = $(filter-out $(ANTENNA_CELL),$(SPARE_KINDS))

$(FIX)/patch/$(PATCH_TOP).v: $(PATCH_RTL) tools/patch_synth.tcl flow/config.mk
	$(call synthesize_patch,$(@D),$(PATCH_TOP),$(PATCH_RTL),$(PATCH_CELLS))

# ---------------------------------------------------------------------------
# Revisions A1 and B1
# ---------------------------------------------------------------------------

# Each is the fix on the routed database of a base revision: the patch is
# mapped onto the nearest free spares, the pins are rewired, and only the
# touched nets are routed, with every other net held as it stands.
FIX_A1_BASE ?= $(REVA_DIR)
FIX_ATTEMPTS ?= 6
FIX_B1_BASE ?= $(REVB)/final

# $(call fix_revision,NAME,BASE_FOLDER)
define fix_revision
$(FIX)/$(1)/inputs.sha: FORCE | $(2)/$(DESIGN_NAME).odb $(2)/$(DESIGN_NAME).def $(FIX)/patch/$(PATCH_TOP).v
	@$$(STAMP) $$@ $(2)/$(DESIGN_NAME).odb $(2)/$(DESIGN_NAME).def $(FIX)/patch/$(PATCH_TOP).v $(PATCH_PORTS) \
	    scripts/map_patch.py scripts/check_floorplan.py eco/fix_counters.tcl flow/open.tcl flow/config.mk tools/eco_tools.mk

# The patch is mapped onto the nearest free spares and the pins are
# rewired. The touched nets are then routed in a scratch session in which
# every other net is a special net with its wiring as it stands, so the
# router can neither move nor cross it. A spare whose pin the held wiring
# shuts in is left out and the patch is mapped again, up to FIX_ATTEMPTS
# times. The new wiring is spliced into the rewired DEF, and the result is
# checked and read back into a database.
$(FIX)/$(1)/rewired.def $(FIX)/$(1)/touched_nets.txt $(FIX)/$(1)/held/output.def &: $(FIX)/$(1)/inputs.sha \
        scripts/held_nets.py eco/held_route.tcl
	@mkdir -p $$(@D)
	rm -rf $(FIX)/$(1)/held $(FIX)/$(1)/attempts
	: > $(FIX)/$(1)/excluded.txt
	attempt=1; while :; do \
	    folder=$(FIX)/$(1)/attempts/$$$$attempt; mkdir -p $$$$folder/held; \
	    python3 scripts/map_patch.py --def $(2)/$(DESIGN_NAME).def --lef $$(SC_LEF) \
	        --patch $(FIX)/patch/$(PATCH_TOP).v --ports $(PATCH_PORTS) --exclude $(FIX)/$(1)/excluded.txt \
	        --edits $$$$folder/edits.tcl --report $$$$folder/map.txt || exit 1; \
	    STAGE_DIR=$$$$folder STAGE_INPUT_DB=$(2)/$(DESIGN_NAME).odb FIX_EDITS=$$$$folder/edits.tcl \
	        FLOW_SDC=constraints/icf_func.sdc $$(call eco_layout,eco/fix_counters.tcl,$$$$folder/rewire.log,rewire) || exit 1; \
	    python3 scripts/held_nets.py hold $$$$folder/rewired.def $$$$folder/touched_nets.txt $$$$folder/held/scratch.def \
	        --lef $$(TECH_LEF) --routing-layers $$(MIN_ROUTING_LAYER) $$(MAX_ROUTING_LAYER) \
	        > $$$$folder/held/hold.log 2>&1 || { tail -20 $$$$folder/held/hold.log; exit 1; }; \
	    if HELD_DIR=$$$$folder/held HELD_STEP=route HELD_SCRATCH_DEF=$$$$folder/held/scratch.def \
	            FLOW_SDC=constraints/icf_func.sdc $$(call eco_layout,eco/held_route.tcl,$$$$folder/held/route.log,held_route); \
	    then break; fi; \
	    sed -n 's/.*No access point for \(spare_[^/]*\)\/.*/\1/p' $$$$folder/held/route.log | sort -u > $$$$folder/shut_in.txt; \
	    if [ ! -s $$$$folder/shut_in.txt ] || [ $$$$attempt -ge $$(FIX_ATTEMPTS) ]; then \
	        echo "fix: attempt $$$$attempt failed for another cause or was the last"; exit 1; fi; \
	    echo "fix: attempt $$$$attempt, spares shut in: $$$$(tr '\n' ' ' < $$$$folder/shut_in.txt)"; \
	    cat $$$$folder/shut_in.txt >> $(FIX)/$(1)/excluded.txt; \
	    attempt=$$$$((attempt + 1)); \
	done; \
	cp $$$$folder/edits.tcl $$$$folder/map.txt $$$$folder/rewired.def $$$$folder/rewired.odb $$$$folder/rewired.v \
	    $$$$folder/touched_nets.txt $(FIX)/$(1)/; \
	cp -r $$$$folder/held $(FIX)/$(1)/held; \
	echo "attempts $$$$attempt" >> $(FIX)/$(1)/map.txt
	cat $(FIX)/$(1)/map.txt
	python3 scripts/held_nets.py splice $(FIX)/$(1)/rewired.def $(FIX)/$(1)/touched_nets.txt $(FIX)/$(1)/held/routed.def \
	    $(FIX)/$(1)/held/output.def --lef $$(TECH_LEF) --figures $(FIX)/$(1)/held/figures.txt \
	    --report $(FIX)/$(1)/held/held_route.rpt > $(FIX)/$(1)/held/splice.log 2>&1 \
	    || (tail -20 $(FIX)/$(1)/held/splice.log; exit 1)
	HELD_DIR=$(FIX)/$(1)/held HELD_STEP=check HELD_OUTPUT_DEF=$(FIX)/$(1)/held/output.def \
	    HELD_NETS=$(FIX)/$(1)/touched_nets.txt HELD_REPORT=$(FIX)/$(1)/held/held_route.rpt \
	    FLOW_SDC=constraints/icf_func.sdc $$(call eco_layout,eco/held_route.tcl,$(FIX)/$(1)/held/check.log,held_check)

$(addprefix $(FIX)/$(1)/$(DESIGN_NAME).,odb def v) $(FIX)/$(1)/$(DESIGN_NAME)_power.v &: $(FIX)/$(1)/held/output.def eco/fix_finish.tcl
	STAGE_DIR=$(FIX)/$(1) FIX_ROUTED_DEF=$(FIX)/$(1)/held/output.def FIX_STREAM_SETUP=$(REVA_DIR)/klayout.lyt FLOW_SDC=constraints/icf_func.sdc \
	    $$(call eco_layout,eco/fix_finish.tcl,$(FIX)/$(1)/finish.log,fix_finish)

$(FIX)/$(1)/$(DESIGN_NAME).gds: $(FIX)/$(1)/$(DESIGN_NAME).def
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$$< \
	    -rd in_files="$$(SC_GDS) $$(MACRO_GDS)" -rd seal_file="" -rd layer_map="" \
	    -rd tech_file=$(FIX)/$(1)/klayout.lyt -rd out_file=$$@ \
	    -r $$(FLOW_HOME)/util/def2stream.py > $(FIX)/$(1)/gds.log 2>&1 \
	    || (tail -20 $(FIX)/$(1)/gds.log; rm -f $$@; exit 1)

# Only metal and via masks may differ from the base's.
$(FIX)/$(1)/masks.txt: $(FIX)/$(1)/$(DESIGN_NAME).gds $(2)/$(DESIGN_NAME).gds scripts/compare_masks.py
	python3 scripts/compare_masks.py $(2)/$(DESIGN_NAME).gds $$< --report $$@.part
	mv $$@.part $$@

.PHONY: $(1) $(1)-equiv $(1)-masks

$(1): $(addprefix $(FIX)/$(1)/$(DESIGN_NAME),.odb .def .v _power.v .gds)

$(1)-equiv: $(FIX)/$(1)/equiv/result.txt

$(1)-masks: $(FIX)/$(1)/masks.txt
	@cat $$<
endef

$(eval $(call fix_revision,a1,$(FIX_A1_BASE)))
$(eval $(call fix_revision,b1,$(FIX_B1_BASE)))

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

$(FIX)/%/equiv/result.txt: $(FIX)/%/$(DESIGN_NAME).v $(FIX)/synth/$(DESIGN_NAME).v tools/equiv_netlists.yaml
	$(call prove_netlists,$<,$(FIX)/synth/$(DESIGN_NAME).v,$(@D))

# ---------------------------------------------------------------------------
# Sign-off and checks
# ---------------------------------------------------------------------------

.PHONY: a1-signoff-run b1-signoff-run check-routed-a1 scan-shift-a1 xprop-a1

a1-signoff-run: a1 $(FIX)/synth/$(DESIGN_NAME).v $(FLOW)/feeds.toml
	signoff run signoff/icf_a1.toml -D flow=$(FLOW) -D fix=$(FIX) $(SIGNOFF_FLAGS) --out build/signoff/icf_a1

b1-signoff-run: b1 $(FIX)/synth/$(DESIGN_NAME).v $(FLOW)/feeds.toml
	signoff run signoff/icf_b1.toml -D flow=$(FLOW) -D revb=$(REVB) -D fix=$(FIX) $(SIGNOFF_FLAGS) \
	    --out build/signoff/icf_b1

check-routed-a1: $(FIX)/a1/$(DESIGN_NAME).def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk \
	    --checks outline,macros,keepouts,pins,ports,layers,gates,spares --utilization-band 1.0 --port-buffers \
	    --used-spares-allowed

scan-shift-a1: $(FIX)/a1/$(DESIGN_NAME).v
	$(call scan_shift,$<,$(CHECKS)/scan_a1)

xprop-a1: $(FIX)/a1/$(DESIGN_NAME).v
	$(call xprop,$<,$(CHECKS)/xprop_a1)

# ---------------------------------------------------------------------------
# Their bench, mask comparison and picture
# ---------------------------------------------------------------------------

.PHONY: signoff-ci-fix check-masks-test readme-picture

# The fixed RTL and bench of revisions A1 and B1, from the patched copy
signoff-ci-fix: fix-src
	signoff run signoff/icf_a1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_fix

# The mask comparison must pass a change of metal alone and refuse a moved
# cell.
check-masks-test:
	python3 scripts/compare_masks.py tests/cases/masks/base.gds tests/cases/masks/metal_changed.gds
	python3 scripts/compare_masks.py --expect-fail tests/cases/masks/base.gds tests/cases/masks/cell_moved.gds
	python3 scripts/compare_masks.py tests/cases/masks/base.gds tests/cases/masks/cell_moved.gds \
	    --sites tests/cases/masks/sites_moved.txt
	python3 scripts/compare_masks.py --expect-fail tests/cases/masks/base.gds tests/cases/masks/cell_moved.gds \
	    --sites tests/cases/masks/sites_elsewhere.txt

# The small picture of the README: revision A1 with its spare cells marked,
# the used ones red and the free ones white, in 64 colours.
readme-picture: $(FIX)/a1/$(DESIGN_NAME).gds $(FIX)/a1/$(DESIGN_NAME).def
	QT_QPA_PLATFORM=offscreen python3 scripts/spare_picture.py $(FIX)/a1/$(DESIGN_NAME).gds \
	    --def $(FIX)/a1/$(DESIGN_NAME).def --lef $(SC_LEF) --output $(FIX)/a1/readme.png
	convert $(FIX)/a1/readme.png -colors 64 runs/icf_layout.png
