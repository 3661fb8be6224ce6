# ===========================================================================
# backend.mk  -  layout stages from detailed placement to GDS
# ===========================================================================

# Included by the Makefile after flow/config.mk and the tool include. Every
# stage reads the database of the stage before and writes its own. A stage
# reruns only when the hash of its inputs changes.

include tools/backend_tools.mk

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Fast views and layouts follow the slow views: the platform's first. The
# macros' views follow MACROS, which a derivative's make changes, so they
# are set here and never taken from the calling make's environment.
export FAST_LIB        ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_FAST_LIBS  = $(foreach m,$(MACROS),$(call platform_or_kit,lib/$(m)_fast_1p32V_m55C.lib,sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib))
export SC_GDS          ?= $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export MACRO_GDS        = $(foreach m,$(MACROS),$(call platform_or_kit,gds/$(m).gds,sg13g2_sram/gds/$(m).gds))
export RCX_RULES       ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export KLAYOUT_TECH    ?= $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_MAP     ?= $(PLATFORM_DIR)/sg13g2.map

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------

export PORT_BUFFER         ?= sg13g2_buf_4
export PORT_BUFFER_PATTERN ?= sg13g2_buf_*

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 bounds the leaf clusters. A skew bound of
# 0.15 ns leaves the port registers well inside 0.3 ns of the mean arrival.
export CTS_ROOT_BUFFER     ?= sg13g2_buf_16
export CTS_BUFFERS         ?= sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE    ?= 8
export CTS_BUFFER_DISTANCE ?= 300
export CTS_MAX_SKEW        ?= 0.15
export CTS_BARE_BUFFER     ?= sg13g2_buf_4

# SRAMs whose clock branch starts at their clock gate's output, by master
# or instance pattern, and the tree levels by which such a gate is lifted
# (flow/cts.tcl)
export SRAM_GATE_BRANCH    ?=
export SRAM_GATE_LIFT      ?= 0
export SRAM_GATE_LIFT_TOLERANCE ?= 0.05

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# An empty setup margin takes the step from 8.850 to the revision B period.
# The macro hold uncertainty replaces the clock's 0.05 ns at the SRAM clock
# pins. With the hold margin, the SRAM inputs are repaired to 0.1 ns of
# slack over sign-off's uncertainty. Sign-off's slack at those pins has
# come out up to 81 ps below the repair's estimate. The floor is the least
# hold slack left on extracted wires: a metal fix needs 0.05 ns at sign-off,
# which has read up to 4 ps below the flow.
export SETUP_MARGIN           ?=
export HOLD_MARGIN            ?= 0.05
export HOLD_FLOOR             ?= 0.065
export MACRO_HOLD_UNCERTAINTY ?= 0.10
export HOLD_DELAY_CELL        ?= sg13g2_dlygate4sd3_1

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Global route reserves by layer, and the scales tried in turn until the
# route ends without overflow.
export ROUTE_RESERVES       ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ROUTE_RESERVE_SCALES ?= 1.0 0.8 0.6 0.4 0.2 0.0

export ANTENNA_CELL     ?= sg13g2_antennanp
export ANTENNA_MARGIN   ?= 10
export FILL_CELLS       ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export CHANNEL_LIMIT    ?= 150
export PIN_BAND         ?= 30

# Open spare outputs kept clear while the router runs, as a layer and a
# bloat in um. The base leaves them open to the router.
export SPARE_OUTPUT_KEEPOUT ?=

# The SRAM views name bit cells that have no layout of their own.
export GDS_ALLOW_EMPTY  ?= RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

BACKEND_INPUT  = $(FLOW)/spares/$(DESIGN_NAME).odb
BACKEND_COMMON = flow/corners.tcl flow/stage_report.tcl $(FLOW_CONFIG) \
                 tools/backend_tools.mk tools/hooks/backend_checks.tcl constraints/icf_func.sdc

.PHONY: detail_place cts repair route final backend

detail_place: $(FLOW)/detail_place/$(DESIGN_NAME).odb
cts:          $(FLOW)/cts/$(DESIGN_NAME).odb
repair:       $(FLOW)/repair/$(DESIGN_NAME).odb
route:        $(FLOW)/route/$(DESIGN_NAME).def
final:        $(FLOW)/final/$(DESIGN_NAME).gds $(FLOW)/final/$(DESIGN_NAME).png
backend:      final

# $(call backend_stage,STAGE,INPUT_DB,SCRIPT)
define backend_stage
$(FLOW)/$(1)/inputs.sha: FORCE | $(2)
	@$$(STAMP) $$@ $(2) $(3) $$(BACKEND_COMMON) -- \
	    $$(foreach v,$$(BACKEND_SETTINGS),$$(v)=$$($$(v)))

$(FLOW)/$(1)/$(DESIGN_NAME).odb: $(FLOW)/$(1)/inputs.sha | $(2)
	@mkdir -p $$(@D)
	STAGE_DIR=$$(@D) STAGE_INPUT_DB=$(2) FLOW_SDC=constraints/icf_func.sdc \
	    $$(call backend_layout,$(3),$$(@D)/$(1).log,$(1))
	@cat $$(@D)/figures.txt
endef

BACKEND_SETTINGS = PORT_BUFFER PORT_BUFFER_PATTERN \
                   CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_BUFFER_DISTANCE \
                   CTS_MAX_SKEW CTS_TOOL_ARGS CTS_BARE_BUFFER SRAM_GATE_BRANCH SRAM_GATE_LIFT SRAM_GATE_LIFT_TOLERANCE \
                   SETUP_MARGIN HOLD_MARGIN HOLD_FLOOR MACRO_HOLD_UNCERTAINTY HOLD_DELAY_CELL \
                   ROUTE_RESERVES ROUTE_RESERVE_SCALES PIN_BAND \
                   ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS CHANNEL_LIMIT SPARE_OUTPUT_KEEPOUT \
                   REVISION_B_PERIOD MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS \
                   FAST_LIB MACRO_FAST_LIBS RCX_RULES

$(eval $(call backend_stage,detail_place,$(BACKEND_INPUT),flow/detail_place.tcl))
$(eval $(call backend_stage,cts,$(FLOW)/detail_place/$(DESIGN_NAME).odb,flow/cts.tcl))
$(eval $(call backend_stage,repair,$(FLOW)/cts/$(DESIGN_NAME).odb,flow/repair.tcl))
$(eval $(call backend_stage,route,$(FLOW)/repair/$(DESIGN_NAME).odb,flow/route.tcl))
$(eval $(call backend_stage,final,$(FLOW)/route/$(DESIGN_NAME).odb,flow/finish.tcl))

$(FLOW)/route/$(DESIGN_NAME).def: $(FLOW)/route/$(DESIGN_NAME).odb
$(FLOW)/final/$(DESIGN_NAME).def $(FLOW)/final/$(DESIGN_NAME).v: $(FLOW)/final/$(DESIGN_NAME).odb

# ---------------------------------------------------------------------------
# GDS and picture
# ---------------------------------------------------------------------------

# The kit's SRAM layouts are merged under the DEF's instances.
$(FLOW)/final/$(DESIGN_NAME).gds: $(FLOW)/final/$(DESIGN_NAME).odb
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW)/final/$(DESIGN_NAME).def \
	    -rd in_files="$(SC_GDS) $(MACRO_GDS)" -rd seal_file="" -rd layer_map="" \
	    -rd tech_file=$(FLOW)/final/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW)/final/gds.log 2>&1 \
	    || (tail -20 $(FLOW)/final/gds.log; rm -f $@; exit 1)

$(FLOW)/final/$(DESIGN_NAME).png: $(FLOW)/final/$(DESIGN_NAME).odb flow/picture.tcl
	STAGE_DIR=$(FLOW)/final QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW)/final/picture.log 2>&1 \
	    || (tail -20 $(FLOW)/final/picture.log; exit 1)

# ---------------------------------------------------------------------------
# SRAM clock leads
# ---------------------------------------------------------------------------

# Each macro's clock lead over its capture registers and the slack of its
# read and input paths, one session a corner. LEAD_STAGE names the stage;
# LEAD_SPEF_slow and LEAD_SPEF_fast may give extracted wires, else they are
# estimated from placement.
LEAD_STAGE ?= cts

.PHONY: sram-leads

sram-leads: $(FLOW)/$(LEAD_STAGE)/sram_leads_slow.txt $(FLOW)/$(LEAD_STAGE)/sram_leads_fast.txt

# $(call sram_leads,CORNER)
define sram_leads
$(FLOW)/$(LEAD_STAGE)/sram_leads_$(1).txt: $(FLOW)/$(LEAD_STAGE)/$(DESIGN_NAME).odb flow/sram_leads.tcl constraints/icf_func.sdc FORCE
	STAGE_INPUT_DB=$$< FLOW_SDC=constraints/icf_func.sdc LEAD_CORNER=$(1) LEAD_REPORT=$$@ LEAD_SPEF=$(LEAD_SPEF_$(1)) \
	    $$(call layout_reporting,flow/sram_leads.tcl,$$(@D)/sram_leads_$(1).log)
	@cat $$@
endef

$(foreach corner,slow fast,$(eval $(call sram_leads,$(corner))))
