# ===========================================================================
# Makefile  -  synthesis, layout through placement, and checks of icf
# ===========================================================================

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk

# The 12-tap derivative, the 140 MHz grade and the eight-macro derivative
# are built by the same rules, each in a make of its own: DERIVATIVE=t12
# with the settings of flow/t12.mk, DERIVATIVE=f140 with those of
# flow/f140.mk and DERIVATIVE=m8 with those of flow/m8.mk.
ifeq ($(DERIVATIVE),t12)
include flow/t12.mk
endif
ifeq ($(DERIVATIVE),f140)
include flow/f140.mk
endif
ifeq ($(DERIVATIVE),m8)
include flow/m8.mk
endif
ifeq ($(DERIVATIVE),a3)
include flow/a3.mk
endif

FLOW        ?= build/flow
DESIGN_FILE ?= design.json
FLOW_CONFIG ?= flow/config.mk
FEEDS_FILE  ?= signoff/icf.feeds.toml
SIGNOFF_CONFIG    ?= icf
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

# Sign-off gives each mode its period and uncertainty from the
# configuration, so the flow's own are kept out of its environment.
SIGNOFF_RUN = env -u CLK_PERIOD -u CLK_SETUP_UNCERTAINTY signoff run
RTL_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))
STAMP        = scripts/stamp.sh

include tools/tools.mk
include flow/backend.mk
include flow/checks.mk
include flow/reset_crossing.mk
include flow/eco.mk
include flow/fix.mk
include flow/derivative.mk
include flow/m8_design.mk
include flow/a2_design.mk
include flow/a3_design.mk
include flow/m8_lockstep.mk
include flow/queue_proof.mk
include flow/macro_use.mk
include flow/queue_unit.mk
include flow/bench_trace.mk
include flow/grade.mk
include flow/views.mk

.DEFAULT_GOAL := all

.PHONY: all flow synth floorplan scan pdn place stitch spares timing taps equiv equiv-synth equiv-routed early feeds check-routed check-routed-revb signoff-run signoff \
        check-floorplan check-floorplan-test check-same-place-test signoff-ci ci clean FORCE
.DELETE_ON_ERROR:

all: flow

flow: timing check-floorplan

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(FLOW)/synth/$(DESIGN_NAME).v

$(FLOW)/synth/inputs.sha: FORCE | $(DESIGN_FILE)
	@$(STAMP) $@ $(DESIGN_FILE) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC) $(CLOCK_GATE_SDC) $(FLOW_CONFIG) -- taps=$(SYNTH_TAPS) \
	    gates=$(CLOCK_GATES) gate_bits=$(CLOCK_GATE_MIN_BITS):$(CLOCK_GATE_MAX_BITS)

$(FLOW)/synth/$(DESIGN_NAME).v: $(FLOW)/synth/inputs.sha
	$(call synthesize,$(FLOW)/synth,$(SYNTH_TAPS))
	$(call reference,$(FLOW)/synth)

# The tap count is chosen from the cell counts of all three.
taps: $(FLOW)/synth_taps12/$(DESIGN_NAME).v $(FLOW)/synth_taps16/$(DESIGN_NAME).v $(FLOW)/synth/$(DESIGN_NAME).v

$(FLOW)/synth_taps%/inputs.sha: FORCE
	@$(STAMP) $@ design.json $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC) flow/config.mk -- taps=$*

$(FLOW)/synth_taps%/$(DESIGN_NAME).v: $(FLOW)/synth_taps%/inputs.sha
	$(call synthesize,$(FLOW)/synth_taps$*,$*)

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own, with
# a DEF beside it. A stamp hashes the database before it, so that database
# is an order-only prerequisite: hashed before it is built, the stamp would
# change again at the next make call and redo the stage.
floorplan: $(FLOW)/floorplan/$(DESIGN_NAME).odb
scan:      $(FLOW)/scan/$(DESIGN_NAME).odb
pdn:       $(FLOW)/pdn/$(DESIGN_NAME).odb
place:     $(FLOW)/place/$(DESIGN_NAME).odb
stitch:    $(FLOW)/stitch/$(DESIGN_NAME).odb

$(FLOW)/floorplan/inputs.sha: FORCE | $(FLOW)/synth/$(DESIGN_NAME).v
	@$(STAMP) $@ $(FLOW)/synth/$(DESIGN_NAME).v flow/open.tcl flow/floorplan.tcl $(FLOW_CONFIG) tools/tools.mk \
	    constraints/icf_func.sdc doc/interface.rst

$(FLOW)/floorplan/$(DESIGN_NAME).odb: $(FLOW)/floorplan/inputs.sha $(FLOW)/synth/$(DESIGN_NAME).v
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) SYNTH_NETLIST=$(FLOW)/synth/$(DESIGN_NAME).v FLOW_SDC=constraints/icf_func.sdc \
	    $(call layout,flow/floorplan.tcl,$(@D)/floorplan.log)

$(FLOW)/scan/inputs.sha: FORCE | $(FLOW)/floorplan/$(DESIGN_NAME).odb
	@$(STAMP) $@ $(FLOW)/floorplan/$(DESIGN_NAME).odb flow/open.tcl flow/scan_swap.tcl $(FLOW_CONFIG) tools/tools.mk

$(FLOW)/scan/$(DESIGN_NAME).odb: $(FLOW)/scan/inputs.sha $(FLOW)/floorplan/$(DESIGN_NAME).odb
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_INPUT_DB=$(FLOW)/floorplan/$(DESIGN_NAME).odb \
	    $(call layout,flow/scan_swap.tcl,$(@D)/scan.log)

$(FLOW)/pdn/inputs.sha: FORCE | $(FLOW)/scan/$(DESIGN_NAME).odb
	@$(STAMP) $@ $(FLOW)/scan/$(DESIGN_NAME).odb flow/open.tcl flow/pdn.tcl $(FLOW_CONFIG) tools/tools.mk

$(FLOW)/pdn/$(DESIGN_NAME).odb: $(FLOW)/pdn/inputs.sha $(FLOW)/scan/$(DESIGN_NAME).odb
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_INPUT_DB=$(FLOW)/scan/$(DESIGN_NAME).odb \
	    $(call layout,flow/pdn.tcl,$(@D)/pdn.log)

$(FLOW)/place/inputs.sha: FORCE | $(FLOW)/pdn/$(DESIGN_NAME).odb
	@$(STAMP) $@ $(FLOW)/pdn/$(DESIGN_NAME).odb flow/open.tcl flow/place.tcl $(FLOW_CONFIG) tools/tools.mk \
	    constraints/icf_func.sdc

$(FLOW)/place/$(DESIGN_NAME).odb: $(FLOW)/place/inputs.sha $(FLOW)/pdn/$(DESIGN_NAME).odb
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_INPUT_DB=$(FLOW)/pdn/$(DESIGN_NAME).odb FLOW_SDC=constraints/icf_func.sdc \
	    $(call layout,flow/place.tcl,$(@D)/place.log)

$(FLOW)/stitch/inputs.sha: FORCE | $(FLOW)/place/$(DESIGN_NAME).odb
	@$(STAMP) $@ $(FLOW)/place/$(DESIGN_NAME).odb flow/open.tcl flow/scan_stitch.tcl $(FLOW_CONFIG) tools/tools.mk tools/hooks/timing_reported.tcl \
	    constraints/icf_func.sdc

$(FLOW)/stitch/$(DESIGN_NAME).odb $(FLOW)/stitch/$(DESIGN_NAME).def $(FLOW)/stitch/$(DESIGN_NAME).v &: \
        $(FLOW)/stitch/inputs.sha $(FLOW)/place/$(DESIGN_NAME).odb
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_INPUT_DB=$(FLOW)/place/$(DESIGN_NAME).odb FLOW_SDC=constraints/icf_func.sdc \
	    $(call layout_reporting,flow/scan_stitch.tcl,$(@D)/stitch.log)

# Spare cells go in after global placement, once the register block's
# cells have found their place.
spares: $(FLOW)/spares/$(DESIGN_NAME).odb

SPARE_SETTINGS = SPARE_KINDS SPARE_PITCH SPARE_CLUSTER SPARE_CLUSTER_NEAR SPARE_TIE SPARE_TIE_LOADS

$(FLOW)/spares/inputs.sha: FORCE | $(FLOW)/stitch/$(DESIGN_NAME).odb
	@$(STAMP) $@ $(FLOW)/stitch/$(DESIGN_NAME).odb flow/open.tcl flow/spares.tcl tools/tools.mk \
	    constraints/icf_func.sdc -- $(foreach v,$(SPARE_SETTINGS),$(v)=$($(v)))

$(FLOW)/spares/$(DESIGN_NAME).odb $(FLOW)/spares/$(DESIGN_NAME).def $(FLOW)/spares/$(DESIGN_NAME).v &: \
        $(FLOW)/spares/inputs.sha $(FLOW)/stitch/$(DESIGN_NAME).odb
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_INPUT_DB=$(FLOW)/stitch/$(DESIGN_NAME).odb FLOW_SDC=constraints/icf_func.sdc \
	    $(call layout,flow/spares.tcl,$(@D)/spares.log)
	@cat $(@D)/spares.txt

# ---------------------------------------------------------------------------
# Placed timing
# ---------------------------------------------------------------------------

# Revision A at 8.850 ns and revision B at 8.511 ns, from the same
# constraints and the same placed database.
PERIODS ?= 8.850 $(REVISION_B_PERIOD)

timing: $(foreach period,$(PERIODS),$(FLOW)/timing/summary_$(period).txt)

$(FLOW)/timing/summary_%.txt: $(FLOW)/stitch/$(DESIGN_NAME).odb flow/open.tcl flow/report_timing.tcl constraints/icf_func.sdc
	@mkdir -p $(@D)
	STAGE_INPUT_DB=$(FLOW)/stitch/$(DESIGN_NAME).odb FLOW_SDC=constraints/icf_func.sdc \
	    REPORT_DIR=$(@D) CLK_PERIOD=$* \
	    $(call layout_reporting,flow/report_timing.tcl,$(@D)/timing_$*.log)
	@cat $@

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

equiv:        $(EQUIV_DIR)/result.txt
equiv-synth:  $(FLOW)/equiv_synth/result.txt
equiv-routed: $(FLOW)/equiv_routed/result.txt

early: $(FLOW)/spares/$(DESIGN_NAME).def
	$(SIGNOFF_RUN) signoff/$(SIGNOFF_CONFIG).toml --early $(FLOW)/spares/$(DESIGN_NAME).def --out $(FLOW)/early

check-floorplan: $(FLOW)/spares/$(DESIGN_NAME).def
	python3 scripts/check_floorplan.py --def $(FLOW)/spares/$(DESIGN_NAME).def \
	    --netlist $(FLOW)/synth/$(DESIGN_NAME).v --config $(FLOW_CONFIG)

# The check must refuse a floorplan with a macro turned the wrong way, two
# ports on one net, a clock gate whose test enable is tied off, and a spare
# that is wired into logic or holds state.
check-floorplan-test:
	python3 scripts/check_floorplan.py --expect-fail --checks macros --def tests/cases/floorplan/rotated_macro.def \
	    --config flow/config.mk
	python3 scripts/check_floorplan.py --expect-fail --checks ports --def tests/cases/floorplan/shared_port_net.def \
	    --config flow/config.mk
	python3 scripts/check_floorplan.py --expect-fail --checks gates --def tests/cases/floorplan/tied_gate_enable.def \
	    --config flow/config.mk
	python3 scripts/check_floorplan.py --expect-fail --expect-fault 'nand2_1 is used' --checks spares \
	    --def tests/cases/floorplan/untied_spare.def --config flow/config.mk
	python3 scripts/check_floorplan.py --expect-fail --expect-fault 'holds state' --checks spares \
	    --def tests/cases/floorplan/untied_spare.def --config flow/config.mk

# The outline comparison must pass a layout that differs in cells alone,
# and refuse a moved pin, a moved strap and a turned macro.
check-same-place-test:
	python3 scripts/compare_outline.py tests/cases/outline/reference.def tests/cases/outline/same_place.def
	for case in moved_pin moved_strap turned_macro; do \
	    python3 scripts/compare_outline.py --expect-fail tests/cases/outline/reference.def tests/cases/outline/$$case.def || exit 1; done

signoff-ci:
	$(SIGNOFF_RUN) signoff/$(SIGNOFF_CONFIG).toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci_$(SIGNOFF_CONFIG)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Feed points of the top's straps, from the TopMetal1 straps of the placed
# block. The committed copy in signoff/ must equal this one.
$(FLOW)/feeds.toml: $(FLOW)/stitch/$(DESIGN_NAME).def scripts/feed_points.py
	python3 scripts/feed_points.py $< --pitch 150 --offset VDD=50 --offset VSS=125 --output $@

feeds: $(FLOW)/feeds.toml
	cmp -s $< $(FEEDS_FILE) || cp $< $(FEEDS_FILE)

# The routed block held to its outline: utilization within one point of 53%
# and a 2:1 die, macros, keep-outs, pins and layers as placed, clock gate
# test enables on scan_en, a buffer of its own on every port, and the spare
# cells as planned.
check-routed: $(FLOW)/final/$(DESIGN_NAME).def
	python3 scripts/check_floorplan.py --def $< --config $(FLOW_CONFIG) \
	    --checks outline,macros,keepouts,pins,ports,layers,gates,spares --utilization-band 1.0 --port-buffers

check-routed-revb: $(REVB)/final/$(DESIGN_NAME).def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk \
	    --checks outline,macros,keepouts,pins,ports,layers,gates,spares --utilization-band 1.0 --port-buffers

# Every check of the command in both modes, then the project's own scripts.
# A failure stops nothing, so that every miss is seen.
SIGNOFF_FLAGS ?=

signoff-run: final $(FLOW)/feeds.toml
	$(SIGNOFF_RUN) signoff/$(SIGNOFF_CONFIG).toml -D flow=$(FLOW) $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_CONFIG)

signoff:
	$(MAKE) -k regs-unit reg-port-unit reg-port-unit-fixed reg-port-unit-resets reg-port-unit-a3 check-spare-access-negative \
	    a3-all-signoff a3-reset-crossing reset-crossing-negative reset-crossing-test \
	    t12-all-signoff t12-reset-crossing f140-all-signoff f140-reset-crossing m8-all-signoff m8-reset-crossing m8-lockstep m8-queue-unit m8-queue-proof macro-use \
	    standalone-sessions views check-clocks check-standalone-sdc check-standalone-sdc-negative check-budget-pins

ci: a3-signoff-ci regs-unit regs-unit-negative reg-port-unit reg-port-unit-fixed reg-port-unit-negative \
    reg-port-unit-resets reg-port-unit-a3 reg-port-unit-resets-negative \
    flow a3-flow a3-equiv a3-early a3-scan-shift a3-xprop a3-reset-crossing scan-shift-negative xprop-negative \
    reset-crossing-negative reset-crossing-test check-floorplan-test check-supply-frozen-test check-revb-unchanged-test \
    check-clocks-test check-standalone-sdc-test check-same-place-test \
    t12-signoff-ci t12-flow t12-equiv t12-early t12-reset-crossing f140-signoff-ci f140-flow f140-equiv f140-early f140-reset-crossing \
    m8-signoff-ci m8-lockstep m8-lockstep-negative m8-queue-unit m8-queue-unit-negative m8-queue-proof m8-queue-proof-negative \
    m8-flow m8-equiv m8-early m8-reset-crossing bench-trace-compare bench-trace-compare-negative macro-use macro-use-negative

clean:
	rm -rf $(foreach stage,synth synth_taps12 synth_taps16 floorplan scan pdn place stitch spares timing equiv equiv_synth equiv_routed early,$(FLOW)/$(stage)) \
	    $(REVB) $(FIX) $(VIEWS_DIR)

FORCE:
