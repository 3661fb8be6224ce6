# ===========================================================================
# derivative.mk  -  sources and targets of the 12-tap derivative icf_t12
# ===========================================================================

# Included by the Makefile after flow/fix.mk. The derivative is the fixed
# RTL of revisions A1 and B1 at 12 taps, with the patch of the resets. Its layout is built by the same
# rules as the base's, in a make of its own with DERIVATIVE=t12, which
# takes the settings of flow/t12.mk.

T12     ?= build/t12
T12_SRC  = $(T12)/src

.PHONY: t12-src

t12-src: $(T12_SRC)/design.json

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# A copy of the fixed sources whose top defaults to 12 taps, since the
# bench may not override a parameter.
$(T12_SRC)/inputs.sha: FORCE | $(FIX_SRC)/design.json
	@$(STAMP) $@ $(FIX_SRC)/design.json $(FIX_SRC)/inputs.sha $(RESETS_PATCH) scripts/fix_design.py -- taps=12

$(T12_SRC)/design.json: $(T12_SRC)/inputs.sha
	rm -rf $(T12_SRC)/tree
	mkdir -p $(T12_SRC)/tree
	cp -r $(FIX_SRC)/tree/. $(T12_SRC)/tree/
	sed -i 's/^    parameter TAPS = 8$$/    parameter TAPS = 12/' $(T12_SRC)/tree/rtl/icf.v
	grep -q '^    parameter TAPS = 12$$' $(T12_SRC)/tree/rtl/icf.v
	patch -d $(T12_SRC)/tree -p1 --quiet --no-backup-if-mismatch < $(RESETS_PATCH)
	python3 scripts/fix_design.py $(T12_SRC)/tree/design.json --prefix $(T12_SRC)/tree > $@

# ---------------------------------------------------------------------------
# Spare pin access
# ---------------------------------------------------------------------------

# Each open spare output is joined to a neighbour's by a probe net, and the
# probe nets are routed in a scratch session in which every net of the
# layout is held as it stands, as a metal fix routes. The router stops on
# every probed pin that the held wiring shuts in, and counts them.
# $(call spare_access,DEF,FOLDER)
define spare_access
	rm -rf $(2)
	mkdir -p $(2)/held
	python3 scripts/spare_probe.py $(1) $(2)/probe.def $(2)/probe_nets.txt --lef $(SC_LEF) | tee $(2)/report.txt
	python3 scripts/held_nets.py hold $(2)/probe.def $(2)/probe_nets.txt $(2)/held/scratch.def \
	    --lef $(TECH_LEF) --routing-layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
	    > $(2)/held/hold.log 2>&1 || { tail -20 $(2)/held/hold.log; exit 1; }
	HELD_DIR=$(2)/held HELD_STEP=route HELD_SCRATCH_DEF=$(2)/held/scratch.def FLOW_SDC=constraints/icf_func.sdc \
	    $(call eco_layout,eco/held_route.tcl,$(2)/held/route.log,held_route) > $(2)/held/session.txt 2>&1 \
	    && routed=yes || routed=no; \
	    shut_in=$$($(call shut_in_count,$(2)/held/route.log)); \
	    if [ $$routed = yes ] && ! grep -q 'No access point' $(2)/held/route.log; then shut_in=0; fi; \
	    if [ -z "$$shut_in" ]; then \
	        echo "spare access: the probe route failed for another cause, see $(2)/held/route.log"; exit 1; fi; \
	    echo "spare outputs shut in: $$shut_in" | tee -a $(2)/report.txt; \
	    sed -n 's/.*No access point for \(spare_[^ ]*\) .*/\1/p' $(2)/held/route.log | sort -u > $(2)/shut_in.txt
endef

.PHONY: check-spare-access check-spare-access-negative

check-spare-access: $(FLOW)/final/$(DESIGN_NAME).def
	$(call spare_access,$<,$(FLOW)/spare_access)
	@grep -q '^spare outputs shut in: 0$$' $(FLOW)/spare_access/report.txt

# The base of release 1.2 left its spare outputs open to the router, and
# the check must find them shut in there.
check-spare-access-negative: build/flow/final/$(DESIGN_NAME).def
	$(call spare_access,$<,build/flow/spare_access)
	@if grep -q '^spare outputs shut in: [1-9]' build/flow/spare_access/report.txt; then \
	    echo "base of release 1.2: the check failed as it must"; \
	else \
	    echo "base of release 1.2: the check found no spare shut in"; exit 1; fi

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

ifeq ($(DERIVATIVE),t12)

# The bench's checks read the copy of the sources.
signoff-ci: t12-src

# The second sign-off of the same database, at 8.511 ns
.PHONY: signoff-run-b

signoff-run-b: final $(FLOW)/feeds.toml
	$(SIGNOFF_RUN) signoff/icf_t12_b.toml -D flow=$(FLOW) $(SIGNOFF_FLAGS) --out build/signoff/icf_t12_b

else

# t12-TARGET makes TARGET of the derivative, such as t12-final,
# t12-signoff-run or t12-check-routed.
t12-%: FORCE
	$(MAKE) DERIVATIVE=t12 $*

# Every sign-off run and own script of the derivative. A failure stops
# nothing, so that every miss is seen.
T12_SIGNOFF = signoff-run signoff-run-b equiv-synth equiv-routed check-routed check-spare-access \
              scan-shift-routed xprop-routed

# The derivative's picture in runs/, its spare cells marked in white
t12-picture: $(T12)/flow/final/$(DESIGN_NAME).gds $(T12)/flow/final/$(DESIGN_NAME).def
	QT_QPA_PLATFORM=offscreen python3 scripts/spare_picture.py $(T12)/flow/final/$(DESIGN_NAME).gds \
	    --def $(T12)/flow/final/$(DESIGN_NAME).def --lef $(SC_LEF) --output $(T12)/flow/final/spares.png
	convert $(T12)/flow/final/spares.png -colors 64 runs/icf_t12_layout.png

.PHONY: t12-all-signoff t12-picture

t12-all-signoff:
	$(MAKE) -k DERIVATIVE=t12 $(T12_SIGNOFF)

endif
