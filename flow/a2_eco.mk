# ===========================================================================
# a2_eco.mk  -  revision A2 as a functional ECO on revision A1
# ===========================================================================

# Revision A2 was built by these rules, included by the Makefile after
# flow/a2_design.mk, up to the commit that the README names. Revisions A3
# and B3 are laid out from sources that hold the readback, so the Makefile
# no longer includes them. Each stage reads the database of the one before
# and writes its own, starting from revision A1's routed database (rules
# of flow/fix_metal.mk). Stamps hash the inputs' content.

include tools/a2_tools.mk

A2_BASE   ?= $(FIX)/a1
A2_PREFIX  = eco_

# Fill is taken out within this reach, in microns, of the patch cells' first
# places, and the legalizer may move them that far.
A2_FILL_REACH ?= 150

.PHONY: a2-patch a2-place a2-hookup a2-repair

a2-patch: $(A2)/patch/patch.json
a2-place: $(A2)/place/$(DESIGN_NAME).odb
a2-hookup: $(A2)/hookup/$(DESIGN_NAME).odb
a2-repair: $(A2)/repair/$(DESIGN_NAME).odb

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

# The fan-in cones of the new and changed registers in A2's netlist, cut at
# A1's nets of the same function, and the A1 cells left driving nothing
$(A2)/patch/inputs.sha: FORCE | $(A2)/synth/$(DESIGN_NAME).v $(A2_BASE)/$(DESIGN_NAME).v $(A2_BASE)/$(DESIGN_NAME).def
	@$(STAMP) $@ $(A2)/synth/$(DESIGN_NAME).v $(A2_BASE)/$(DESIGN_NAME).v $(A2_BASE)/$(DESIGN_NAME).def \
	    scripts/eco_patch.py flow/config.mk -- prefix=$(A2_PREFIX)

$(A2)/patch/patch.json $(A2)/patch/edits.tcl &: $(A2)/patch/inputs.sha
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --routed $(A2_BASE)/$(DESIGN_NAME).v --routed-def $(A2_BASE)/$(DESIGN_NAME).def \
	    --new $(A2)/synth/$(DESIGN_NAME).v $(foreach lib,$(SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) \
	    $(foreach lef,$(SC_LEF) $(MACRO_LEFS),--lef $(lef)) --hold scan_en=0 --hold scan_mode=0 \
	    --clock clk --clock reg_clk --prefix $(A2_PREFIX) \
	    --patch $(A2)/patch/patch.json --edits $(A2)/patch/edits.tcl --report $(A2)/patch/patch.rpt

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Fill under A1's clock wiring stays in place through every stage.
$(A2)/shadow/inputs.sha: FORCE | $(A2_BASE)/$(DESIGN_NAME).def
	@$(STAMP) $@ $(A2_BASE)/$(DESIGN_NAME).def scripts/eco_shadow.py scripts/eco_nets.py scripts/held_nets.py

$(A2)/shadow/fill_kept.txt $(A2)/shadow/clock_wiring.txt &: $(A2)/shadow/inputs.sha
	@mkdir -p $(@D)
	python3 scripts/eco_shadow.py $(A2_BASE)/$(DESIGN_NAME).def --lef $(TECH_LEF) \
	    $(foreach lef,$(SC_LEF) $(MACRO_LEFS),--lef $(lef)) --output $(@D)/fill_kept.txt --rects $(@D)/clock_wiring.txt

# Fill out, the patch's cells in, legalized with every A1 cell locked
$(A2)/place/inputs.sha: FORCE | $(A2)/patch/edits.tcl $(A2_BASE)/$(DESIGN_NAME).odb $(A2)/shadow/fill_kept.txt
	@$(STAMP) $@ $(A2)/patch/edits.tcl $(A2_BASE)/$(DESIGN_NAME).odb $(A2)/shadow/fill_kept.txt eco/a2_place.tcl eco/a2_common.tcl flow/open.tcl flow/config.mk \
	    tools/eco_tools.mk tools/a2_tools.mk -- reach=$(A2_FILL_REACH)

$(A2)/place/$(DESIGN_NAME).odb: $(A2)/place/inputs.sha
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_INPUT_DB=$(A2_BASE)/$(DESIGN_NAME).odb ECO_EDITS=$(A2)/patch/edits.tcl ECO_FILL_REACH=$(A2_FILL_REACH) ECO_FILL_KEEP=$(A2)/shadow/fill_kept.txt ECO_SHADOW=$(A2)/shadow/clock_wiring.txt \
	    FLOW_SDC=constraints/icf_func.sdc $(call a2_layout,eco/a2_place.tcl,$(@D)/place.log,a2_place)

# ---------------------------------------------------------------------------
# Clock, scan enable and chains
# ---------------------------------------------------------------------------

# The new flip-flops on kept ungated leaves of clk, or on leaf buffers beside
# them, each on a scan enable net with room and in the nearest clk chain.
# A chain never runs beside a synchronizer.
A2_CHAIN_EXCLUDE = u_core_reset. u_port_reset. u_reg_port.u_req_sync. u_reg_port.u_ack_sync.

$(A2)/hookup/inputs.sha: FORCE | $(A2)/place/$(DESIGN_NAME).odb
	@$(STAMP) $@ $(A2)/place/$(DESIGN_NAME).odb $(A2)/patch/patch.json scripts/eco_hookup.py eco/a2_hookup.tcl \
	    eco/a2_common.tcl flow/open.tcl flow/config.mk tools/eco_tools.mk tools/a2_tools.mk -- reach=$(A2_FILL_REACH) \
	    exclude=$(A2_CHAIN_EXCLUDE)

$(A2)/hookup/$(DESIGN_NAME).odb: $(A2)/hookup/inputs.sha
	@mkdir -p $(@D)
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["new_registers"]))' \
	    $(A2)/patch/patch.json > $(@D)/registers.txt
	python3 scripts/eco_hookup.py --netlist $(A2)/place/$(DESIGN_NAME).v --def $(A2)/place/$(DESIGN_NAME).def \
	    $(foreach lib,$(SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) $(foreach lef,$(SC_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    --registers $(@D)/registers.txt --reach $(A2_FILL_REACH) $(foreach p,$(A2_CHAIN_EXCLUDE),--exclude $(p)) \
	    --prefix $(A2_PREFIX) --edits $(@D)/edits.tcl --report $(@D)/hookup.rpt
	STAGE_DIR=$(@D) STAGE_INPUT_DB=$(A2)/place/$(DESIGN_NAME).odb ECO_EDITS=$(@D)/edits.tcl ECO_FILL_REACH=$(A2_FILL_REACH) ECO_FILL_KEEP=$(A2)/shadow/fill_kept.txt ECO_SHADOW=$(A2)/shadow/clock_wiring.txt \
	    FLOW_SDC=constraints/icf_func.sdc $(call a2_layout,eco/a2_hookup.tcl,$(@D)/hookup.log,a2_hookup)

# ---------------------------------------------------------------------------
# Repair and the placed trial
# ---------------------------------------------------------------------------

# Design rules, setup at revision B's period and hold on the patch's cells
# and nets alone, every kept cell and net untouched.
A2_HOLD_MARGIN ?= 0.1

$(A2)/repair/inputs.sha: FORCE | $(A2)/hookup/$(DESIGN_NAME).odb
	@$(STAMP) $@ $(A2)/hookup/$(DESIGN_NAME).odb eco/a2_repair.tcl eco/a2_common.tcl flow/corners.tcl flow/config.mk \
	    tools/eco_tools.mk tools/a2_tools.mk constraints/icf_func.sdc -- reach=$(A2_FILL_REACH) hold=$(A2_HOLD_MARGIN) \
	    period=$(REVISION_B_PERIOD)

$(A2)/repair/$(DESIGN_NAME).odb: $(A2)/repair/inputs.sha
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_INPUT_DB=$(A2)/hookup/$(DESIGN_NAME).odb ECO_REGISTERS=$(A2)/hookup/registers.txt \
	    ECO_PREFIX=$(A2_PREFIX) ECO_FILL_REACH=$(A2_FILL_REACH) ECO_FILL_KEEP=$(A2)/shadow/fill_kept.txt ECO_SHADOW=$(A2)/shadow/clock_wiring.txt ECO_HOLD_MARGIN=$(A2_HOLD_MARGIN) \
	    CLK_PERIOD=$(REVISION_B_PERIOD) FLOW_SDC=constraints/icf_func.sdc \
	    $(call a2_layout,eco/a2_repair.tcl,$(@D)/repair.log,a2_repair)

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# Only the nets that the patch adds or whose pins it changes are routed, in
# a scratch session where every other net is a special net with its wiring
# as it stands. Kept signal nets over a new pin are ripped up and routed
# too, and so are those over a kept pin that the router then finds shut
# in, up to A2_ROUTE_ATTEMPTS times. The new wiring is spliced into the
# repaired DEF and the whole layout is checked.
A2_ROUTE_ATTEMPTS ?= 4

$(A2)/route/inputs.sha: FORCE | $(A2)/repair/$(DESIGN_NAME).odb
	@$(STAMP) $@ $(A2)/repair/$(DESIGN_NAME).def $(A2_BASE)/$(DESIGN_NAME).def scripts/eco_nets.py scripts/held_nets.py \
	    eco/held_route.tcl flow/config.mk tools/eco_tools.mk tools/a2_tools.mk -- reserves=$(ROUTE_RESERVES) \
	    scales=$(ROUTE_RESERVE_SCALES) attempts=$(A2_ROUTE_ATTEMPTS)

$(A2)/route/output.def: $(A2)/route/inputs.sha
	@mkdir -p $(@D)
	rm -rf $(@D)/held $(@D)/attempts
	: > $(@D)/shut_in.txt
	attempt=1; while :; do \
	    folder=$(@D)/attempts/$$attempt; mkdir -p $$folder; \
	    python3 scripts/eco_nets.py $(A2_BASE)/$(DESIGN_NAME).def $(A2)/repair/$(DESIGN_NAME).def \
	        --lef $(TECH_LEF) $(foreach lef,$(SC_LEF) $(MACRO_LEFS),--lef $(lef)) --shut-in $(@D)/shut_in.txt \
	        --output $$folder/touched_nets.txt --report $$folder/nets.rpt || exit 1; \
	    python3 scripts/held_nets.py hold $(A2)/repair/$(DESIGN_NAME).def $$folder/touched_nets.txt $$folder/scratch.def \
	        --lef $(TECH_LEF) --routing-layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) > $$folder/hold.log 2>&1 \
	        || { tail -20 $$folder/hold.log; exit 1; }; \
	    if HELD_DIR=$$folder HELD_STEP=route HELD_SCRATCH_DEF=$$folder/scratch.def FLOW_SDC=constraints/icf_func.sdc \
	            $(call eco_layout,eco/held_route.tcl,$$folder/route.log,held_route); then break; fi; \
	    sed -n 's/.*No access point for \([^ ]*\) (.*/\1/p' $$folder/route.log | sort -u > $$folder/shut_in.txt; \
	    if [ ! -s $$folder/shut_in.txt ] || [ $$attempt -ge $(A2_ROUTE_ATTEMPTS) ]; then \
	        echo "a2: route attempt $$attempt failed for another cause or was the last"; exit 1; fi; \
	    echo "a2: route attempt $$attempt, pins shut in: $$(tr '\n' ' ' < $$folder/shut_in.txt)"; \
	    cat $$folder/shut_in.txt >> $(@D)/shut_in.txt; \
	    attempt=$$((attempt + 1)); \
	done; \
	cp -r $$folder $(@D)/held; cp $$folder/touched_nets.txt $$folder/nets.rpt $(@D)/; \
	echo "attempts $$attempt" >> $(@D)/nets.rpt
	python3 scripts/held_nets.py splice $(A2)/repair/$(DESIGN_NAME).def $(@D)/touched_nets.txt $(@D)/held/routed.def \
	    $(@D)/output.def --lef $(TECH_LEF) --figures $(@D)/held/figures.txt --report $(@D)/held_route.rpt \
	    > $(@D)/splice.log 2>&1 || (tail -20 $(@D)/splice.log; exit 1)
	HELD_DIR=$(@D)/held HELD_STEP=check HELD_OUTPUT_DEF=$(@D)/output.def HELD_NETS=$(@D)/touched_nets.txt \
	    HELD_REPORT=$(@D)/held_route.rpt FLOW_SDC=constraints/icf_func.sdc \
	    $(call eco_layout,eco/held_route.tcl,$(@D)/held/check.log,held_check)

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

$(addprefix $(A2)/final/$(DESIGN_NAME).,odb def v) $(A2)/final/$(DESIGN_NAME)_power.v &: $(A2)/route/output.def \
        eco/fix_finish.tcl
	@mkdir -p $(A2)/final
	STAGE_DIR=$(A2)/final FIX_ROUTED_DEF=$(A2)/route/output.def FIX_STREAM_SETUP=$(REVA_DIR)/klayout.lyt \
	    FLOW_SDC=constraints/icf_func.sdc $(call eco_layout,eco/fix_finish.tcl,$(A2)/final/finish.log,fix_finish)

$(A2)/final/$(DESIGN_NAME).gds: $(A2)/final/$(DESIGN_NAME).def
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$< \
	    -rd in_files="$(SC_GDS) $(MACRO_GDS)" -rd seal_file="" -rd layer_map="" \
	    -rd tech_file=$(A2)/final/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(A2)/final/gds.log 2>&1 \
	    || (tail -20 $(A2)/final/gds.log; rm -f $@; exit 1)

.PHONY: a2-route a2

a2-route: $(A2)/route/output.def
a2: $(addprefix $(A2)/final/$(DESIGN_NAME),.odb .def .v _power.v .gds)

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

# The routed netlist against A2's synthesized netlist, which is proved equal
# to A2's RTL, and against the RTL's reference directly
.PHONY: a2-equiv a2-equiv-rtl

a2-equiv: $(A2)/equiv/result.txt
a2-equiv-rtl: $(A2)/equiv_rtl/result.txt

$(A2)/equiv/result.txt: $(A2)/final/$(DESIGN_NAME).v $(A2)/synth/$(DESIGN_NAME).v tools/equiv_netlists.yaml
	$(call prove_netlists,$<,$(A2)/synth/$(DESIGN_NAME).v,$(@D))

$(A2)/equiv_rtl/result.txt: $(A2)/final/$(DESIGN_NAME).v $(A2)/synth/$(DESIGN_NAME).v tools/equiv.yaml
	$(call prove,$<,$(A2)/synth,$(@D))

# ---------------------------------------------------------------------------
# Frozen tables
# ---------------------------------------------------------------------------

# The sign-off configurations include these tables, whose exceptions follow
# the patch. The committed copies in signoff/ must equal the built ones.
A2_SINKS = u_regs.snap_* u_regs.tap_sel* u_predictor.commit_count*

$(A2)/frozen/icf_a2.frozen.toml: $(A2)/patch/patch.json scripts/frozen_table.py
	@mkdir -p $(@D)
	python3 scripts/frozen_table.py --patch $< --leaf-buffers '$(A2_PREFIX)clock_leaf_*' --sinks $(A2_SINKS) \
	    --start '$$fix/a1/icf.def' --revision A2 --output $@

$(A2)/frozen/icf_b2.frozen.toml: $(A2)/patch/patch.json scripts/frozen_table.py
	@mkdir -p $(@D)
	python3 scripts/frozen_table.py --patch $< --leaf-buffers '$(A2_PREFIX)clock_leaf_*' --sinks $(A2_SINKS) \
	    --start '$$fix/b1/icf.def' --revision B2 --output $@

.PHONY: a2-frozen-tables

a2-frozen-tables: $(A2)/frozen/icf_a2.frozen.toml $(A2)/frozen/icf_b2.frozen.toml

# ---------------------------------------------------------------------------
# Own checks of the routed revision
# ---------------------------------------------------------------------------

.PHONY: a2-masks check-supply-frozen-a2 check-routed-a2 scan-shift-a2 xprop-a2 a2-picture

# Layer by layer against A1's GDS: metal and vias may change anywhere, the
# base layers only at the sites that the patch's cells took in any stage.
$(A2)/masks/sites.txt: $(A2)/final/$(DESIGN_NAME).def $(A2_BASE)/$(DESIGN_NAME).def scripts/eco_sites.py
	@mkdir -p $(@D)
	python3 scripts/eco_sites.py $(A2_BASE)/$(DESIGN_NAME).def $< $(foreach lef,$(SC_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    $(foreach stage,place hookup repair,--stage $(A2)/$(stage)/$(DESIGN_NAME).def) --output $@

$(A2)/masks/masks.txt: $(A2)/final/$(DESIGN_NAME).gds $(A2_BASE)/$(DESIGN_NAME).gds $(A2)/masks/sites.txt \
        scripts/compare_masks.py
	python3 scripts/compare_masks.py $(A2_BASE)/$(DESIGN_NAME).gds $< --sites $(A2)/masks/sites.txt --report $@.part
	mv $@.part $@

a2-masks: $(A2)/masks/masks.txt
	@cat $<

# The grid on Metal1 to Metal5 as A1 has it
check-supply-frozen-a2: $(A2)/final/$(DESIGN_NAME).def
	python3 scripts/check_supply_frozen.py $(A2_BASE)/$(DESIGN_NAME).def $<

check-routed-a2: $(A2)/final/$(DESIGN_NAME).def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk \
	    --checks outline,macros,keepouts,pins,ports,layers,gates,spares --utilization-band 1.0 --port-buffers \
	    --used-spares-allowed

A2_ADDED_FLOPS = $(shell test -f $(A2)/hookup/registers.txt && grep -c . $(A2)/hookup/registers.txt)

scan-shift-a2: $(A2)/final/$(DESIGN_NAME).v
	$(call scan_shift,$<,$(CHECKS)/scan_a2,--added $(A2_ADDED_FLOPS))

xprop-a2: $(A2)/final/$(DESIGN_NAME).v
	$(call xprop,$<,$(CHECKS)/xprop_a2)

# A2's picture in runs/, the patch's cells in red and the removed ones in cyan
a2-picture: $(A2)/final/$(DESIGN_NAME).gds $(A2)/final/$(DESIGN_NAME).def
	QT_QPA_PLATFORM=offscreen python3 scripts/eco_picture.py $< --def $(A2)/final/$(DESIGN_NAME).def \
	    --start $(A2_BASE)/$(DESIGN_NAME).def --output $(A2)/final/patch.png
	convert $(A2)/final/patch.png -colors 64 runs/icf_a2_layout.png

# ---------------------------------------------------------------------------
# Negative case of the patch script
# ---------------------------------------------------------------------------

# A new register behind a clock gate must stop the patch, and the same
# register on the ungated clock must give a patch of its cone.
.PHONY: check-eco-patch-negative

check-eco-patch-negative:
	@mkdir -p $(CHECKS)/eco_patch_negative
	python3 scripts/eco_patch.py --routed tests/cases/eco_patch/start.v --routed-def tests/cases/eco_patch/start.def \
	    --new tests/cases/eco_patch/ungated.v $(foreach lib,$(SLOW_LIB),--lib $(lib)) --lef $(SC_LEF) \
	    --clock clk --patch $(CHECKS)/eco_patch_negative/ungated.json --report $(CHECKS)/eco_patch_negative/ungated.rpt
	@mkdir -p $(CHECKS)/eco_patch_negative
	if python3 scripts/eco_patch.py --routed tests/cases/eco_patch/start.v --routed-def tests/cases/eco_patch/start.def \
	        --new tests/cases/eco_patch/gated.v $(foreach lib,$(SLOW_LIB),--lib $(lib)) --lef $(SC_LEF) \
	        --clock clk --patch $(CHECKS)/eco_patch_negative/patch.json --report $(CHECKS)/eco_patch_negative/patch.rpt \
	        > $(CHECKS)/eco_patch_negative/log.txt 2>&1; then \
	    echo "check-eco-patch-negative: the gated register was not refused"; exit 1; fi
	grep -q "u_regs.snap is clocked through" $(CHECKS)/eco_patch_negative/log.txt
	@grep "eco_patch:" $(CHECKS)/eco_patch_negative/log.txt
	@echo "check-eco-patch-negative: the gated register was refused, the ungated one patched"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

.PHONY: a2-signoff-run b2-signoff-run check-lef-a2

a2-signoff-run: a2 a2-frozen-tables $(A2)/synth/$(DESIGN_NAME).v $(FLOW)/feeds.toml
	signoff run signoff/icf_a2.toml -D flow=$(FLOW) -D fix=$(FIX) -D a2=$(A2) $(SIGNOFF_FLAGS) --out build/signoff/icf_a2

b2-signoff-run: a2 a2-frozen-tables $(A2)/synth/$(DESIGN_NAME).v $(FLOW)/feeds.toml
	signoff run signoff/icf_b2.toml -D flow=$(FLOW) -D fix=$(FIX) -D a2=$(A2) $(SIGNOFF_FLAGS) --out build/signoff/icf_b2

# The patch keeps the block's abstract: A2's LEF is A1's, and B2's is B1's.
# The views' folder is set here as well, since flow/views.mk comes later.
VIEWS_DIR ?= build/views

check-lef-a2: $(VIEWS_DIR)/a2/$(DESIGN_NAME).lef $(VIEWS_DIR)/a1/$(DESIGN_NAME).lef \
              $(VIEWS_DIR)/b2/$(DESIGN_NAME).lef $(VIEWS_DIR)/b1/$(DESIGN_NAME).lef
	cmp $(VIEWS_DIR)/a2/$(DESIGN_NAME).lef $(VIEWS_DIR)/a1/$(DESIGN_NAME).lef
	cmp $(VIEWS_DIR)/b2/$(DESIGN_NAME).lef $(VIEWS_DIR)/b1/$(DESIGN_NAME).lef
	@echo "check-lef-a2: the LEF of A2 equals A1's and that of B2 equals B1's"

# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------

.PHONY: signoff-ci-a2

# The RTL and bench of revisions A2 and B2, with the weight readback
signoff-ci-a2: a2-src
	signoff run signoff/icf_a2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_a2
