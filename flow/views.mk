# ===========================================================================
# views.mk  -  hand-off views of every revision of the routed block
# ===========================================================================

# Included by the Makefile after flow/backend.mk. The views of a revision
# are made from its final folder alone. Each LEF, extraction and Liberty
# model is written in a session of its own and rewritten only when the
# hash of its inputs changes.

include tools/views_tools.mk

VIEWS_DIR ?= build/views

# ---------------------------------------------------------------------------
# Revisions
# ---------------------------------------------------------------------------

# Revisions A3 and B3 have views at both periods, from the database of
# each. The 12-tap derivative's views are written at 8.850 ns, the period
# of its locked limits, from the database that also serves 8.511 ns. The
# 140 MHz grade's are written at 7.142 ns. The eight-macro derivative has
# views at both of its periods, from one database.
VIEWS_REVISIONS = a3 b3 t12 f140 m8 m8b

VIEWS_FINAL_a3    ?= build/a3/flow/final
VIEWS_FINAL_b3    ?= build/a3/revb/final
VIEWS_FINAL_t12   ?= $(T12)/flow/final
VIEWS_FINAL_f140  ?= $(F140)/flow/final
VIEWS_FINAL_m8    ?= $(M8)/flow/final
VIEWS_FINAL_m8b   ?= $(M8)/flow/final

VIEWS_PERIOD_a3    = 8.850
VIEWS_PERIOD_b3    = $(REVISION_B_PERIOD)
VIEWS_PERIOD_t12   = 8.850
VIEWS_PERIOD_f140  = 7.142
VIEWS_PERIOD_m8    = 8.850
VIEWS_PERIOD_m8b   = 8.511

# Setup uncertainty: 3% of 8.850 ns, and 3% of 7.142 ns for the grade
VIEWS_UNCERTAINTY_a3   = 0.2655
VIEWS_UNCERTAINTY_b3   = 0.2655
VIEWS_UNCERTAINTY_t12  = 0.2655
VIEWS_UNCERTAINTY_f140 = 0.2143
VIEWS_UNCERTAINTY_m8   = 0.2655
VIEWS_UNCERTAINTY_m8b  = 0.2655

# SRAM masters, where a revision has others than icf
VIEWS_MACROS_m8  = $(M8_MACROS)
VIEWS_MACROS_m8b = $(M8_MACROS)

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# The SRAMs have no view at -40 C, so the fast corner takes their -55 C one,
# as the layout stages do.
TYP_LIB        ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

VIEW_CELL_LIB_slow_1p08V_125C = $(SLOW_LIB)
VIEW_CELL_LIB_typ_1p20V_25C   = $(TYP_LIB)
VIEW_CELL_LIB_fast_1p32V_m40C = $(FAST_LIB)
VIEW_MACRO_CORNER_slow_1p08V_125C = slow_1p08V_125C
VIEW_MACRO_CORNER_typ_1p20V_25C   = typ_1p20V_25C
VIEW_MACRO_CORNER_fast_1p32V_m40C = fast_1p32V_m55C

# The Liberty files of a revision's corner, $(call view_libs,REVISION,CORNER)
view_libs = $(VIEW_CELL_LIB_$(2)) $(foreach m,$(or $(VIEWS_MACROS_$(1)),$(MACROS)),$(call platform_or_kit,lib/$(m)_$(VIEW_MACRO_CORNER_$(2)).lib,sg13g2_sram/lib/$(m)_$(VIEW_MACRO_CORNER_$(2)).lib))

# Extraction writes DESIGN_slow.spef (max RC), _typ.spef and _fast.spef
# (min RC) into EXTRACT_DIR.
EXTRACT_SCRIPT ?= flow/extract.tcl
EXTRACT_NAMES   = slow typ fast

# The SPEF of a corner, $(call view_spef,REVISION,CORNER)
view_spef = $(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(firstword $(subst _, ,$(2))).spef

# ---------------------------------------------------------------------------
# Constraints for the chip's timer
# ---------------------------------------------------------------------------

# Each mode's SDC is written once more for every corner, with the reference
# pins of its port budgets by name, so that a timer reads it without the
# sign-off helper. The helper picks the register nearest the mean clock
# arrival of the corners loaded, and sign-off loads one, so each corner
# gets the pins of a session of its own. Both modes give the same pins.
STANDALONE_MODES = func shift

STANDALONE_DESCRIPTION_func  = functional constraints for the chip's timer
STANDALONE_DESCRIPTION_shift = scan shift constraints for the chip's timer
STANDALONE_SOURCE_func  = constraints/icf_func.sdc, clk period $(VIEWS_PERIOD_$(1)) ns, setup uncertainty $(VIEWS_UNCERTAINTY_$(1)) ns
STANDALONE_SOURCE_shift = constraints/icf_shift.sdc

# The pins and the port times are read in OpenROAD, which sign-off runs,
# because the router's helper picks other clk pins (tools/README.rst).
VIEWS_STA_THREADS ?= 2
VIEWS_STA = openroad -no_init -threads $(VIEWS_STA_THREADS) -exit

# $(call view_sta,SCRIPT,LOG) with the view's variables set by the caller
define view_sta
	/usr/bin/time -f "wall_s %e\npeak_kb %M" -o $(basename $(2))_resources.txt \
	    $(VIEWS_STA) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# The LEF files that OpenROAD links a revision's netlist with
view_lefs = $(TECH_LEF) $(SC_LEF) $(foreach m,$(or $(VIEWS_MACROS_$(1)),$(MACROS)),$(call platform_or_kit,lef/$(m).lef,sg13g2_sram/lef/$(m).lef))

# ---------------------------------------------------------------------------
# Views of one revision
# ---------------------------------------------------------------------------

# $(call revision_views,REVISION)
define revision_views
.PHONY: views-$(1)

views-$(1): $(addprefix $(VIEWS_DIR)/$(1)/$(DESIGN_NAME),.gds .lef .v _power.v _func.sdc _shift.sdc _clock_latency.txt) \
            $(foreach mode,$(STANDALONE_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(mode)_$(corner).sdc)) \
            $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(corner).lib)
	@cat $(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_clock_latency.txt

# Layout and netlists as routed
$(addprefix $(VIEWS_DIR)/$(1)/$(DESIGN_NAME),.gds .v _power.v): $(VIEWS_DIR)/$(1)/%: $(VIEWS_FINAL_$(1))/%
	@mkdir -p $$(@D)
	cp -p $$< $$@

# The functional constraints with the revision's period and setup
# uncertainty written in, so that they no longer depend on CLK_PERIOD or
# CLK_SETUP_UNCERTAINTY in the reader's environment.
$(VIEWS_DIR)/$(1)/work/sdc_inputs.sha: FORCE
	@$$(STAMP) $$@ constraints/icf_func.sdc -- period=$(VIEWS_PERIOD_$(1)) uncertainty=$(VIEWS_UNCERTAINTY_$(1))

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_func.sdc: $(VIEWS_DIR)/$(1)/work/sdc_inputs.sha
	{ echo "# generated by flow/views.mk from constraints/icf_func.sdc, clk period $(VIEWS_PERIOD_$(1)) ns, setup uncertainty $(VIEWS_UNCERTAINTY_$(1)) ns"; \
	  sed -e '/^if {\[info exists ::env(CLK_PERIOD)\]} {$$$$/,/^}$$$$/c\set clk_period $(VIEWS_PERIOD_$(1))' \
	      -e '/^if {\[info exists ::env(CLK_SETUP_UNCERTAINTY)\]} {$$$$/,/^}$$$$/c\set clk_setup_uncertainty $(VIEWS_UNCERTAINTY_$(1))' \
	      constraints/icf_func.sdc; } > $$@
	grep -q '^set clk_period $(VIEWS_PERIOD_$(1))$$$$' $$@
	grep -q '^set clk_setup_uncertainty $(VIEWS_UNCERTAINTY_$(1))$$$$' $$@
	! grep -q 'env(CLK_PERIOD)\|env(CLK_SETUP_UNCERTAINTY)' $$@

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_shift.sdc: constraints/icf_shift.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# The driving cells would put the clock port's driver into every arc.
$(VIEWS_DIR)/$(1)/work/$(DESIGN_NAME)_func_no_drivers.sdc: $(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_func.sdc
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@

# Abstract
$(VIEWS_DIR)/$(1)/work/lef_inputs.sha: FORCE | $(VIEWS_FINAL_$(1))/$(DESIGN_NAME).odb
	@$$(STAMP) $$@ $(VIEWS_FINAL_$(1))/$(DESIGN_NAME).odb flow/views.tcl tools/views_tools.mk

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME).lef: $(VIEWS_DIR)/$(1)/work/lef_inputs.sha | $(VIEWS_FINAL_$(1))/$(DESIGN_NAME).odb
	STAGE_INPUT_DB=$(VIEWS_FINAL_$(1))/$(DESIGN_NAME).odb VIEW_OUTPUT=$$@ \
	    $$(call view_layout,flow/views.tcl,$(VIEWS_DIR)/$(1)/work/lef.log)

# Parasitics
$(VIEWS_DIR)/$(1)/work/extract_inputs.sha: FORCE | $(VIEWS_FINAL_$(1))/$(DESIGN_NAME).odb
	@$$(STAMP) $$@ $(VIEWS_FINAL_$(1))/$(DESIGN_NAME).odb $$(EXTRACT_SCRIPT) $$(RCX_RULES) tools/views_tools.mk

$(foreach name,$(EXTRACT_NAMES),$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(name).spef) &: \
        $(VIEWS_DIR)/$(1)/work/extract_inputs.sha | $(VIEWS_FINAL_$(1))/$(DESIGN_NAME).odb
	STAGE_INPUT_DB=$(VIEWS_FINAL_$(1))/$(DESIGN_NAME).odb EXTRACT_DIR=$(VIEWS_DIR)/$(1) \
	    $$(call view_layout,$$(EXTRACT_SCRIPT),$(VIEWS_DIR)/$(1)/work/extract.log)

# Clock insertion delay of every corner
$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_clock_latency.txt: \
        $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/work/$(corner)_latency.txt)
	{ printf '%-8s %-16s %9s %9s %8s %8s %8s\n' group corner period_ns pins min_ns mean_ns max_ns; \
	  cat $$^; } > $$@
endef

# $(call budget_pins,REVISION,CORNER)
define budget_pins
$(VIEWS_DIR)/$(1)/work/budget_pins_$(2).txt: $(VIEWS_DIR)/$(1)/$(DESIGN_NAME).v $(call view_spef,$(1),$(2)) \
        $(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_func.sdc $(call view_libs,$(1),$(2)) flow/budget_pins.tcl flow/view_session.tcl
	@mkdir -p $$(@D)
	VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(DESIGN_NAME).v VIEW_SPEF=$(call view_spef,$(1),$(2)) \
	    VIEW_SDC=$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_func.sdc VIEW_LIBS="$(call view_libs,$(1),$(2))" \
	    VIEW_LEFS="$(call view_lefs,$(1))" VIEW_OUTPUT=$$@ \
	    $$(call view_sta,flow/budget_pins.tcl,$$(basename $$@).log)
endef

# $(call standalone_view,REVISION,MODE,CORNER)
define standalone_view
$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(2)_$(3).sdc: $(VIEWS_DIR)/$(1)/work/budget_pins_$(3).txt \
        $(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(2).sdc scripts/standalone_sdc.py
	python3 scripts/standalone_sdc.py $(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(2).sdc $$< $$@ \
	    --description "$(STANDALONE_DESCRIPTION_$(2))" \
	    --generated "generated by flow/budget_pins.tcl and scripts/standalone_sdc.py from $(STANDALONE_SOURCE_$(2)), reference pins at $(3)"
endef

# $(call corner_view,REVISION,CORNER)
define corner_view
$(VIEWS_DIR)/$(1)/work/$(2)_inputs.sha: FORCE $(VIEWS_DIR)/$(1)/work/$(DESIGN_NAME)_func_no_drivers.sdc \
        | $(VIEWS_FINAL_$(1))/$(DESIGN_NAME).odb $(call view_spef,$(1),$(2))
	@$$(STAMP) $$@ $(VIEWS_FINAL_$(1))/$(DESIGN_NAME).odb $(call view_spef,$(1),$(2)) \
	    $(VIEWS_DIR)/$(1)/work/$(DESIGN_NAME)_func_no_drivers.sdc $$(call view_libs,$(1),$(2)) flow/views.tcl tools/views_tools.mk

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(2).lib $(VIEWS_DIR)/$(1)/work/$(2)_latency.txt &: \
        $(VIEWS_DIR)/$(1)/work/$(2)_inputs.sha | $(VIEWS_FINAL_$(1))/$(DESIGN_NAME).odb $(call view_spef,$(1),$(2))
	STAGE_INPUT_DB=$(VIEWS_FINAL_$(1))/$(DESIGN_NAME).odb VIEW_SPEF=$(call view_spef,$(1),$(2)) \
	    VIEW_SDC=$(VIEWS_DIR)/$(1)/work/$(DESIGN_NAME)_func_no_drivers.sdc VIEW_CORNER=$(2) \
	    VIEW_LIBS="$$(call view_libs,$(1),$(2))" VIEW_OUTPUT=$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(2).lib \
	    VIEW_LATENCY=$(VIEWS_DIR)/$(1)/work/$(2)_latency.txt \
	    $$(call view_layout,flow/views.tcl,$(VIEWS_DIR)/$(1)/work/$(2).log)
endef

.PHONY: views

views: $(foreach revision,$(VIEWS_REVISIONS),views-$(revision))

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call revision_views,$(revision))))
$(foreach revision,$(VIEWS_REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_view,$(revision),$(corner)))))
$(foreach revision,$(VIEWS_REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call budget_pins,$(revision),$(corner)))))
$(foreach revision,$(VIEWS_REVISIONS),$(foreach mode,$(STANDALONE_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call standalone_view,$(revision),$(mode),$(corner))))))

# ---------------------------------------------------------------------------
# Clock insertion and spread
# ---------------------------------------------------------------------------

# Limits of the clock tree section of the specification, read on each
# revision's views: clk insertion at most 2.5 ns, register arrivals within
# 0.25 ns of each other, and every SRAM clocked ahead of every register.
CLOCK_LIMITS = --insertion-max 2.5 --spread-max 0.25

.PHONY: check-clocks check-clocks-test

check-clocks: $(foreach revision,$(VIEWS_REVISIONS),$(VIEWS_DIR)/$(revision)/$(DESIGN_NAME)_clock_latency.txt)
	@test $(words $^) -eq $(words $(VIEWS_REVISIONS)) || (echo "check-clocks: expected the tables of $(words $(VIEWS_REVISIONS)) revisions, got '$^'"; exit 1)
	@set -e; for table in $^; do echo "$$table"; python3 scripts/check_clocks.py $$table $(CLOCK_LIMITS); done

# The check must refuse an SRAM clocked after a register.
check-clocks-test:
	python3 scripts/check_clocks.py --expect-fail tests/cases/clocks/late_sram.txt $(CLOCK_LIMITS)

# ---------------------------------------------------------------------------
# Constraints for the chip's timer, checked
# ---------------------------------------------------------------------------

# Every port's arrival and required times, -max and -min, rise and fall, are
# read from the hand-off netlist under the views' SDC and again under the
# standalone SDC of the same corner, in a session of their own for each mode
# and corner, as sign-off reads them. Any value more than 1 ps apart fails.
PORT_TIMES_TOLERANCE = 0.001

port_times_report = $(VIEWS_DIR)/$(1)/work/port_times/$(2)_$(3)_$(4).txt

# $(call port_times,REVISION,MODE,CORNER,CONSTRAINTS,SDC)
define port_times
$(call port_times_report,$(1),$(2),$(3),$(4)): $(VIEWS_DIR)/$(1)/$(DESIGN_NAME).v $(call view_spef,$(1),$(3)) $(5) \
        $(call view_libs,$(1),$(3)) flow/port_times.tcl flow/view_session.tcl
	@mkdir -p $$(@D)
	VIEW_NAME=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_CONSTRAINTS=$(4) VIEW_SDC=$(5) \
	    VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(DESIGN_NAME).v VIEW_SPEF=$(call view_spef,$(1),$(3)) \
	    VIEW_LIBS="$(call view_libs,$(1),$(3))" VIEW_LEFS="$(call view_lefs,$(1))" VIEW_OUTPUT=$$@ \
	    $$(call view_sta,flow/port_times.tcl,$$(basename $$@).log)
endef

$(foreach revision,$(VIEWS_REVISIONS),$(foreach mode,$(STANDALONE_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call port_times,$(revision),$(mode),$(corner),project,$(VIEWS_DIR)/$(revision)/$(DESIGN_NAME)_$(mode).sdc)) \
    $(eval $(call port_times,$(revision),$(mode),$(corner),standalone,$(VIEWS_DIR)/$(revision)/$(DESIGN_NAME)_$(mode)_$(corner).sdc)))))

# Pairs of reports, the project's constraints first
PORT_TIMES_PAIRS = $(foreach revision,$(VIEWS_REVISIONS),$(foreach mode,$(STANDALONE_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(call port_times_report,$(revision),$(mode),$(corner),project) $(call port_times_report,$(revision),$(mode),$(corner),standalone))))

# Pairs of a report under the project's constraints and the standalone SDC
# of its mode and corner, whose pins must be those that the helper picked
BUDGET_PIN_PAIRS = $(foreach revision,$(VIEWS_REVISIONS),$(foreach mode,$(STANDALONE_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(call port_times_report,$(revision),$(mode),$(corner),project) $(VIEWS_DIR)/$(revision)/$(DESIGN_NAME)_$(mode)_$(corner).sdc)))

.PHONY: check-standalone-sdc check-standalone-sdc-negative check-standalone-sdc-test check-budget-pins \
        views-timing-inputs standalone-sessions

# Each timing session takes about 40 s, mostly reading the parasitics and
# the helper's mean over every register, and make signoff would otherwise
# run the 122 of them one after another. The netlists, SDC files and
# parasitics are made first, then the sessions six at a time.
STANDALONE_JOBS ?= 6

views-timing-inputs: $(foreach revision,$(VIEWS_REVISIONS),$(VIEWS_DIR)/$(revision)/$(DESIGN_NAME).v \
    $(foreach mode,$(STANDALONE_MODES),$(VIEWS_DIR)/$(revision)/$(DESIGN_NAME)_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(revision),$(corner))))

standalone-sessions: views-timing-inputs
	$(MAKE) -j$(STANDALONE_JOBS) $(sort $(PORT_TIMES_PAIRS) $(NEGATIVE_PAIRS))

check-standalone-sdc: $(PORT_TIMES_PAIRS)
	python3 scripts/compare_port_times.py --tolerance $(PORT_TIMES_TOLERANCE) $(PORT_TIMES_PAIRS)

check-budget-pins: $(BUDGET_PIN_PAIRS)
	python3 scripts/compare_budget_pins.py $(BUDGET_PIN_PAIRS)

# The base's functional SDC of the slow and of the fast corner, each with
# the -max input delay of scan_in[0] raised by 0.1 ns, must fail at its
# own corner.
NEGATIVE_CORNERS = slow_1p08V_125C fast_1p32V_m40C

negative_sdc = $(VIEWS_DIR)/a3/work/negative/$(DESIGN_NAME)_func_$(1).sdc

# $(call negative_case,CORNER)
define negative_case
$(call negative_sdc,$(1)): $(VIEWS_DIR)/a3/$(DESIGN_NAME)_func_$(1).sdc
	@mkdir -p $$(@D)
	sed -e '/^set_input_delay .* -max .*{scan_in\[0\]}/s/ -max \[expr {\([^}]*\)}\]/ -max [expr {\1 + 0.1}]/' $$< > $$@
	test "$$$$(diff $$< $$@ | grep -c '^>')" -eq 1
	grep -q '^set_input_delay .* -max \[expr {.* + 0.1}\] \[get_ports {scan_in\[0\]}\]$$$$' $$@
endef

$(foreach corner,$(NEGATIVE_CORNERS),$(eval $(call negative_case,$(corner))) \
    $(eval $(call port_times,a3,func,$(corner),negative,$(call negative_sdc,$(corner)))))

NEGATIVE_PAIRS = $(foreach corner,$(NEGATIVE_CORNERS),\
    $(call port_times_report,a3,func,$(corner),project) $(call port_times_report,a3,func,$(corner),negative))

check-standalone-sdc-negative: $(NEGATIVE_PAIRS)
	python3 scripts/compare_port_times.py --tolerance $(PORT_TIMES_TOLERANCE) \
	    $(foreach corner,$(NEGATIVE_CORNERS),--expect-fail 'scan_in[0]@$(corner)') $(NEGATIVE_PAIRS)

# The comparers alone, on reports of a few ports
check-standalone-sdc-test:
	python3 scripts/compare_port_times.py tests/cases/standalone_sdc/project.txt tests/cases/standalone_sdc/standalone_pass.txt
	python3 scripts/compare_port_times.py --expect-fail 'in_valid@slow_1p08V_125C' \
	    tests/cases/standalone_sdc/project.txt tests/cases/standalone_sdc/standalone_fail.txt
	python3 scripts/compare_budget_pins.py tests/cases/standalone_sdc/project.txt tests/cases/standalone_sdc/pins_pass.sdc
	python3 scripts/compare_budget_pins.py --expect-fail clk \
	    tests/cases/standalone_sdc/project.txt tests/cases/standalone_sdc/pins_fail.sdc
