# ===========================================================================
# views.mk  -  hand-off LEF and Liberty views of the routed block
# ===========================================================================

# Included by the Makefile after flow/backend.mk. The LEF and the Liberty
# model of each corner are written from the routed database and its
# parasitics, each in a session of its own, and rewritten only when the
# hash of their inputs changes.

include tools/views_tools.mk

VIEWS_DIR   = $(FLOW)/views
VIEWS_INPUT = $(FLOW)/final/$(DESIGN_NAME).odb
VIEWS_SPEF  = $(FLOW)/final/$(DESIGN_NAME).spef
VIEWS_SDC   = $(VIEWS_DIR)/$(DESIGN_NAME)_func_no_drivers.sdc

$(VIEWS_SPEF): $(VIEWS_INPUT)

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# The SRAMs have no view at -40 C, so the fast corner takes their -55 C one,
# as the layout stages do.
TYP_LIB        ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS ?= $(foreach m,$(MACROS),$(call platform_or_kit,lib/$(m)_typ_1p20V_25C.lib,sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib))

VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

VIEW_LIBS_slow_1p08V_125C = $(SLOW_LIB) $(MACRO_SLOW_LIBS)
VIEW_LIBS_typ_1p20V_25C   = $(TYP_LIB) $(MACRO_TYP_LIBS)
VIEW_LIBS_fast_1p32V_m40C = $(FAST_LIB) $(MACRO_FAST_LIBS)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

.PHONY: views

views: $(VIEWS_DIR)/$(DESIGN_NAME).lef \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

$(VIEWS_DIR)/lef_inputs.sha: FORCE | $(VIEWS_INPUT)
	@$(STAMP) $@ $(VIEWS_INPUT) flow/views.tcl tools/views_tools.mk

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_DIR)/lef_inputs.sha | $(VIEWS_INPUT)
	STAGE_INPUT_DB=$(VIEWS_INPUT) VIEW_OUTPUT=$@ \
	    $(call view_layout,$(@D)/lef.log)

# The driving cells would put the clock port's driver into every arc.
$(VIEWS_SDC): constraints/icf_func.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# $(call view_corner,CORNER)
define view_corner
$(VIEWS_DIR)/$(1)_inputs.sha: FORCE $(VIEWS_SDC) | $(VIEWS_INPUT) $(VIEWS_SPEF)
	@$$(STAMP) $$@ $(VIEWS_INPUT) $(VIEWS_SPEF) $(VIEWS_SDC) $$(VIEW_LIBS_$(1)) flow/views.tcl tools/views_tools.mk

$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).lib: $(VIEWS_DIR)/$(1)_inputs.sha | $(VIEWS_INPUT) $(VIEWS_SPEF)
	STAGE_INPUT_DB=$(VIEWS_INPUT) VIEW_SPEF=$(VIEWS_SPEF) VIEW_SDC=$(VIEWS_SDC) \
	    VIEW_CORNER=$(1) VIEW_LIBS="$$(VIEW_LIBS_$(1))" VIEW_OUTPUT=$$@ \
	    $$(call view_layout,$$(@D)/$(1).log)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))
