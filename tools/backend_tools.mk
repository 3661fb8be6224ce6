# ===========================================================================
# backend_tools.mk  -  layout command of the back-end stages
# ===========================================================================

THREADS ?= 8

BACKEND_PNR = laypnr --no-guess -threads $(THREADS) -exit

# Checks that end each stage. Timing misses before repair are reported and
# do not stop the flow. Limits are left to sign-off, because the platform's
# Liberty of the 256x48 SRAM gives A_DOUT a maximum capacitance of 6.4e-14
# pF (the kit's copy gives 0.064 pF), which no wire can meet.
BACKEND_CHECKS_detail_place = placement clocked timed
BACKEND_CHECKS_cts          = placement clocked timed
BACKEND_CHECKS_repair       = placement clocked timed setup hold
BACKEND_CHECKS_route        = placement routed route_violations antennas clocked timed setup hold
BACKEND_CHECKS_final        = placement routed route_violations antennas clocked timed setup hold

# The tree builder spends skew on setup slack unless a bound is given.
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)

# $(call backend_layout,SCRIPT,LOG,STAGE) with the stage's variables set by
# the caller. Run time and peak memory go beside the log.
define backend_layout
	LAYOUT_HOOK=tools/hooks/backend_checks.tcl BACKEND_CHECKS="$(BACKEND_CHECKS_$(3))" \
	    /usr/bin/time -f "wall_s %e\npeak_kb %M" -o $(dir $(2))resources.txt \
	    $(BACKEND_PNR) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef
