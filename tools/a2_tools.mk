# ===========================================================================
# a2_tools.mk  -  layout commands of revision A2's functional ECO
# ===========================================================================

# Checks that end each stage of the ECO
ECO_CHECKS_a2_place  = placement
ECO_CHECKS_a2_hookup = placement clocked
ECO_CHECKS_a2_repair = placement clocked

# The repair and its placed trial time A1's routed nets by estimates, as the
# patch's nets have no wires yet.
ECO_ALLOW_a2_repair = STA-9774

# $(call a2_layout,SCRIPT,LOG,STEP) with the step's variables set by the
# caller. Run time and peak memory go beside the log.
define a2_layout
	LAYOUT_HOOK=tools/hooks/backend_checks.tcl BACKEND_CHECKS="$(ECO_CHECKS_$(3))" \
	    /usr/bin/time -f "wall_s %e\npeak_kb %M" -o $(basename $(2))_resources.txt \
	    $(ECO_PNR) $(addprefix --allow ,$(ECO_ALLOW_$(3))) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef
